# Before the tree: the project's SDC carried forward past the tree step
source [file join [file dirname [info script]] sdc_forward.tcl]
