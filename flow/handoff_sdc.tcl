# CONSTRAINTS AS SIGN-OFF READS THEM
# The port budgets are written out against the reference registers that the routed layout gives them.
set platform $::env(PLATFORM_DIR)
source flow/kit_libs.tcl
foreach lib [kit_liberty_files $platform SS] {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 1
write_sdc -digits 4 $::env(OUT)
