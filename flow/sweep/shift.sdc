# Scan shift mode

set core_period 10000

# Shift holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
