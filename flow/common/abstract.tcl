# Abstract views of a routed partition, one corner a session

set corner $::env(ABSTRACT_CORNER)
set name $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  typical {
    if {[info exists ::env(TYPICAL_LIB_FILES)]} {
      set libraries $::env(TYPICAL_LIB_FILES)
    } else {
      set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    }
  }
  fast { set libraries $::env(FAST_LIB_FILES) }
}
foreach library $libraries {
  read_liberty $library
}

read_db $results/6_final.odb
read_spef $results/6_final.spef
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

# Clock-to-output and setup in the view carry the routed tree's latency,
# which the top's tree allows for.
write_timing_model -library_name ${name}_$corner $::env(ABSTRACT_OUT)/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)/$name.lef
}
