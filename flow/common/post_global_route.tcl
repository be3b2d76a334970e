# Global routing report
source [file join [file dirname [info script]] timing_summary.tcl]
timing_summary 5_1_grt
