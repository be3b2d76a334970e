# Lane floorplan: bank SRAMs in the corner that faces the tile's centre

source [file join [file dirname [info script]] ../common/floorplan.tcl]

# Synthesis hands on its SDC through write_sdc, which drops the derates and
# drivers, so the project's own SDC is read again before the floorplan's repair.
read_sdc $::env(LOMAMI_SDC)

# Bank SRAMs
# The abstract is drawn as lane 0 (R0), whose inner corner is north-east, and
# the other lanes are mirrored copies of it. The x SRAM, which the crossbar
# reads, sits flush in that corner with the b SRAM beside it. Both keep their
# pins (west edge) toward the logic, and x's pins face a 12 um channel. The
# channel holds the bank port's registers and the hold buffers of x's inputs;
# at 10 um, with the request registers in it too, hold repair at global
# routing left 56 cells there that the legalizer could not place.
lassign [core_edges] core_left core_bottom core_right core_top
set sram_width 16.72
set sram_height 84.0
set channel 12.0
set x_left [expr {$core_right - $sram_width}]
set b_left [expr {$x_left - $channel - $sram_width}]
set sram_bottom [expr {$core_top - $sram_height}]
place_macro -macro_name [[find_sram *u_bank_x*] getName] -orientation R0 -exact -location [list $x_left $sram_bottom]
place_macro -macro_name [[find_sram *u_bank_b*] getName] -orientation R0 -exact -location [list $b_left $sram_bottom]
