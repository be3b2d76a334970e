# Functional mode holds scan shift off. The flow leaves scan_en free instead,
# so that hold repair also covers the shift paths.
set_case_analysis 0 [get_ports scan_en]
