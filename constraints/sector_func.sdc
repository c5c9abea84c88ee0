# MODE
# Functional mode holds the scan controls low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sector_flow.sdc]
