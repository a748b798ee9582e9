source $::env(FLOW_DIR)/libs.tcl
read_db $::env(IN)/$::env(DESIGN).odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# WORST PATH OF EACH ENDPOINT
report_checks -path_delay max -group_path_count $::env(PATHS) -endpoint_path_count 1 -format summary \
  > $::env(OUT)/paths_max.txt
report_worst_slack -max
report_tns
