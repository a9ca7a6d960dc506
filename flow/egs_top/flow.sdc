source flow/constraints/egs_top.func.sdc

# The flow leaves scan_en free, so that repair also sees the shift paths.
unset_case_analysis [get_ports scan_en]
