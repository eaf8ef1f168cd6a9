# Cluster, functional mode

# Hold scan shifting off
# Read after embc_cluster.sdc. The flow leaves the enable free instead, so
# that it repairs the shift paths for hold.
set_case_analysis 0 [get_ports scan_en]
