set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set out $::env(OUT)
set lane_master rast_lane

# LIBRARIES
source flow/kit_libs.tcl
foreach lib [kit_liberty_files $platform $corner] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(LANE_VIEW)

# DESIGN
read_verilog $::env(TOP_NETLIST)
link_design fanon_rast
set ::clock_tree_built 1
read_sdc $::env(SDC)

# PORT BUDGET REFERENCES
# The SDC counts its port budgets from the mean clock arrival at the registers, which it resolves to a reference
# register as it is read. Timed with the lanes' views, as at sign-off, that mean is over the top's registers; a
# flat session would take the lanes' registers into it and pick another register, about 15 ps later. Each
# reference that the SDC sets is written here, by the reference pin's name, for the flat session of the same
# mode and corner to use.
set sdc_source [open $::env(SDC)]
set sdc_text [read $sdc_source]
close $sdc_source
set references [open $out/references.part w]
set reference_count 0
foreach {line name} [regexp -all -inline -line {^\s*set\s+(\S+)\s+\[at_mean_arrival\s} $sdc_text] {
  set value {}
  foreach {option argument} [set ::$name] {
    if {$option eq "-reference_pin"} {
      set argument [get_full_name $argument]
    }
    lappend value $option $argument
  }
  puts $references "$name\t$value"
  incr reference_count
}
close $references
if {$reference_count == 0} {
  error "no port budget reference (at_mean_arrival) in $::env(SDC)"
}
file rename -force $out/references.part $out/references.tsv
source flow/open_gates.tcl
time_through_clock_gates
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

set lanes [get_cells -filter "ref_name == $lane_master" *]
if {[llength $lanes] == 0} {
  error "no $lane_master instance in $::env(TOP_NETLIST)"
}
if {[llength [get_lib_cells -quiet */$lane_master]] == 0} {
  error "$lane_master is not timed by its view"
}

# LANE PORT SLACK
set pins [open $out/lane_pins.tsv w]
foreach lane $lanes {
  foreach port [get_pins -of_objects $lane] {
    puts $pins "[get_full_name $port]\t[get_property $port direction]\t1\t[get_property $port slack_max]\t[get_property $port slack_min]"
  }
}
close $pins

# FIGURES
set figures [open $out/figures.tsv w]
puts $figures "lanes\t[llength $lanes]"
puts $figures "setup_wns\t[sta::format_time [sta::worst_slack_cmd max] 3]"
puts $figures "hold_wns\t[sta::format_time [sta::worst_slack_cmd min] 3]"
close $figures
