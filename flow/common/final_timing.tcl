# Final timing, with the extracted parasitics read into each corner
# The stock report reads the SPEF once, which leaves the fast corner's hold a
# few ps off sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] timing_summary.tcl]
timing_summary 6_final
