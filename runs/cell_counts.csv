level,MULTS,cells,logic_cells,flops,clock_gates,srams,cell_area_um2,slvt_pct,plan,command
lane,4,33359,31522,5651,33,2,4496.0,12.7,22000,make lane-synth-mults4
lane,2,25111,23662,5154,38,2,3455.9,10.5,22000,make lane-synth-mults2
sweep,,35559,33509,5783,21,1,4560.2,11.8,21000,make sweep-synth
