set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set out $::env(OUT)

# LIBRARIES
source flow/kit_libs.tcl
foreach lib [kit_liberty_files $platform $corner] {
  read_liberty $lib
}

# DESIGN
read_verilog $::env(LANE_NETLIST)
link_design rast_lane
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LANE_SPEF)

# CLOCK INSERTION
# The table is renamed into place once complete, so that a session that stops leaves none.
set arrivals [open $out/clock_arrivals.part w]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  puts $arrivals "[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
}
close $arrivals
file rename -force $out/clock_arrivals.part $out/clock_arrivals.tsv
