# Abstract views of a partition from its placed database, for one corner

set corner $::env(ABSTRACT_CORNER)
set name $::env(DESIGN_NAME)
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast { set libraries $::env(FAST_LIB_FILES) }
}

foreach library $libraries {
  read_liberty $library
}
read_db $::env(ABSTRACT_DB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The timing model takes the clock's source latency into every arc, so it is
# cleared here and the top's tree supplies its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $::env(ABSTRACT_OUT)/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)/$name.lef
}
