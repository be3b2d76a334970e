# write_sdc drops set_timing_derate and set_driving_cell, so a stage hands the
# project's own SDC to the next one instead; once the tree is built the copy
# first raises clock_tree_built, so that port budgets follow the tree.
proc orfs_write_sdc {output_file} {
  set source [open $::env(LOMAMI_SDC)]
  set text [read $source]
  close $source
  set out [open $output_file w]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts $out "set ::clock_tree_built 1"
  }
  puts -nonewline $out $text
  close $out
}
