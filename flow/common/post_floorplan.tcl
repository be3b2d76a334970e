# After the floorplan: scan flops, and the project's SDC carried forward
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] sdc_forward.tcl]
