# Before the tree: the project's SDC carried forward past the tree step
source [file join [file dirname [info script]] sdc_forward.tcl]

# Clock wires on M5
# The platform estimates clock wires at the M2/M3 resistance, about 2.5 times
# that of M5, where the router puts the trunks.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of their registers and costs hold buffers. Their pins are taken
# off here and joined to the register tree's nearest leaf after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend ::sram_clock_pins $iterm
      puts "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] taken off [$net getName]"
      $iterm disconnect
    }
  }
}
