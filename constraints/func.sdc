set scan_enable_value 0

# Scan shift is off in functional mode. The flow leaves scan_en free so that shift paths are repaired too.
set_case_analysis $scan_enable_value [get_ports scan_en]

source [file join [file dirname [info script]] adrift_ce.sdc]
