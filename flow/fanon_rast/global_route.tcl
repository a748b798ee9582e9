# SCAN ENABLE TREE
# The enables are repaired once more on the global routes, with the margin of the post-route round, so that the
# ECO finds only what detailed routing changes.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports {scan_en test_mode}]
