source flow/constraints/egs_partition.func.sdc

# The flow leaves scan_en free, so that repair also sees the shift paths.
unset_case_analysis [get_ports scan_en]
