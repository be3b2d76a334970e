# Sweep floorplan: stack SRAM in the north-east corner, its pins (west edge) toward the logic

source [file join [file dirname [info script]] ../common/floorplan.tcl]

# Synthesis hands on its SDC through write_sdc, which drops the derates and
# drivers, so the project's own SDC is read again before the floorplan's repair.
read_sdc $::env(LOMAMI_SDC)

# Stack SRAM
lassign [core_edges] core_left core_bottom core_right core_top
set sram_width 16.72
set sram_height 84.0
place_macro -macro_name [[find_sram *u_stack*] getName] -orientation R0 -exact \
  -location [list [expr {$core_right - $sram_width}] [expr {$core_top - $sram_height}]]
