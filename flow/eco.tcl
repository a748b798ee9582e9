set design $::env(DESIGN)
source $::env(FLOW_DIR)/libs.tcl
read_db $::env(IN)/$design.odb
set ::clock_tree_built 1
read_mode_sdc $::env(ECO_SDC)
source $::env(FLOW_DIR)/open_gates.tcl
time_through_clock_gates
# Constraints define the clocks anew, so they are propagated after reading.
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach corner $corners {
  read_spef -corner $corner $::env(IN)/$design.spef
}

# Nets with a layer range of their own (NET_ROUTING_HOOK) get it before routing.
if {[info exists ::env(NET_ROUTING_HOOK)]} {
  source $::env(NET_ROUTING_HOOK)
}

# LANE CLOCK TRUNK BALANCE
# The trunk's two halves are balanced before routing, but the router gives their spans different layers, jogs and
# neighbours: one half has come 13 to 45 ps after the other at SS. With the routed parasitics, the earlier half's
# quad buffer and its two column buffers may take the LVT or the RVT flavour of their cells, which have the same
# footprint and pins. Each flavour step slows a half by about 12 ps at SS and less at FF, while the wire's share
# of the gap is alike at both corners, so the pair of flavours is kept that leaves the larger of the two
# corners' gaps smallest.
proc trunk_halves {corner} {
  set west {}
  set east {}
  set root_x [lindex [[[ord::get_db_block] findInst lane_clk_trunk_2_0] getLocation] 0]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rast_lane" *] -filter "lib_pin_name == clk"] {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
      error "trunk balance: no rising arrival at [get_full_name $pin] at $corner"
    }
    if {$x < $root_x} { lappend west $arrival } else { lappend east $arrival }
  }
  list [expr {[tcl::mathop::+ {*}$west] / [llength $west]}] [expr {[tcl::mathop::+ {*}$east] / [llength $east]}]
}
proc trunk_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "trunk balance: no rising arrival at $pin at $corner"
  }
  return $arrival
}
proc trunk_gap {} {
  set gaps {}
  foreach corner $::corners {
    lassign [trunk_halves $corner] west east
    lappend gaps [format "%s %.1f/%.1f" $corner $west $east]
    lappend worst [expr {abs($west - $east)}]
  }
  list [tcl::mathfunc::max {*}$worst] [join $gaps ", "]
}
if {[info exists ::env(TRUNK_BALANCE)]} {
  lassign [trunk_halves [lindex $corners 0]] west east
  set early [expr {$west < $east ? {lane_clk_trunk_1_0 {lane_clk_trunk_0_0 lane_clk_trunk_0_1}} \
    : {lane_clk_trunk_1_1 {lane_clk_trunk_0_2 lane_clk_trunk_0_3}}}]
  lassign $early quad columns
  set block [ord::get_db_block]
  set quad_cell [[[$block findInst $quad] getMaster] getName]
  set column_cell [[[$block findInst [lindex $columns 0]] getMaster] getName]
  lassign [trunk_gap] best_gap text
  set best [list $quad_cell $column_cell]
  puts [format "TRUNK BALANCE as built: %s, gap %.1f ps" $text $best_gap]
  foreach quad_flavour {_SL _L _R} {
    foreach column_flavour {_SL _L _R} {
      set quad_try [regsub {_SL$} $quad_cell $quad_flavour]
      set column_try [regsub {_SL$} $column_cell $column_flavour]
      if {$quad_try eq $quad_cell && $column_try eq $column_cell} continue
      replace_cell $quad $quad_try
      foreach column $columns { replace_cell $column $column_try }
      lassign [trunk_gap] gap text
      puts [format "TRUNK BALANCE %s %s, columns %s: %s, gap %.1f ps" $quad $quad_try $column_try $text $gap]
      if {$gap < $best_gap - 0.5} {
        set best_gap $gap
        set best [list $quad_try $column_try]
      }
    }
  }
  replace_cell $quad [lindex $best 0]
  foreach column $columns { replace_cell $column [lindex $best 1] }
  puts [format "TRUNK BALANCE kept %s %s, columns %s, gap %.1f ps" $quad [lindex $best 0] [lindex $best 1] $best_gap]
}

# ECO ROUND
# Hold is repaired on the extracted wires with a wider margin than before routing, then only the touched
# nets are routed again. A second round on the first one's extracted wires takes what routing changed.
remove_fillers
global_route -start_incremental

# LANE CLOCK TRUNK ROOT
# The halves' gap that routing leaves is mostly wire: the east spans run beside more of the channel's long
# east-west nets and carry more coupling capacitance, which slows them alike at SS and FF. A flavour step can't
# mend that at both corners, but wire can: the root buffer moves toward the later half, so that its span to that
# half's quad buffer shortens and the other lengthens by the same length. The move is sized from the gap averaged
# over both corners and from the root spans' own delays: a span's delay grows as its length squared, so one micron
# of move changes each span by twice its delay per micron, and the gap by the sum of both. The root's two nets are
# routed again in this round. The next round picks the flavours on the 1.06 GHz design and trims the move on the
# 1,200 MHz grade, which reads the gap and the move that this round writes to trunk_move.tsv.
proc trunk_mean_gap {} {
  set gaps {}
  foreach corner $::corners {
    lassign [trunk_halves $corner] west east
    lappend gaps [expr {$east - $west}]
  }
  list [expr {[tcl::mathop::+ {*}$gaps] / double([llength $gaps])}] [join [lmap g $gaps {format %.1f $g}] /]
}
# A root split in two moves as one: each quad's parent is the buffer that drives it.
proc trunk_root_parents {} {
  set block [ord::get_db_block]
  set parents {}
  foreach quad {lane_clk_trunk_1_0 lane_clk_trunk_1_1} {
    set parent [[[[$block findInst $quad] findITerm A] getNet] getFirstOutput]
    set parent [[$parent getInst] getName]
    if {[lsearch -exact $parents $parent] < 0} {
      lappend parents $parent
    }
  }
  return $parents
}
# Moves the root by shift microns, on the site grid and within a tenth of the root spans' length, takes its
# nets' wires away for routing, gives the nets their routing lengths from the moved pins (NET_ROUTING_HOOK), and
# returns the move in microns.
proc trunk_root_move {shift length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$length / 10.0}]
  set shift [expr {max(-$limit, min($limit, $shift))}]
  set site [expr {round(0.054 * $dbu)}]
  set step [expr {round($shift * $dbu / $site) * $site}]
  foreach parent [trunk_root_parents] {
    set root [$block findInst $parent]
    $root setLocation [expr {[lindex [$root getLocation] 0] + $step}] [lindex [$root getLocation] 1]
    foreach iterm [$root getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {[info exists ::env(NET_ROUTING_HOOK)]} {
    source $::env(NET_ROUTING_HOOK)
  }
  return [expr {$step / double($dbu)}]
}
proc trunk_root_spans {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans 0.0
  set length 0.0
  foreach quad {lane_clk_trunk_1_0 lane_clk_trunk_1_1} {
    set parent [[[[[$block findInst $quad] findITerm A] getNet] getFirstOutput] getInst]
    set spans [expr {$spans + [trunk_arrival $quad/A [lindex $::corners 0]] \
      - [trunk_arrival [$parent getName]/Y [lindex $::corners 0]]}]
    set length [expr {$length + abs([lindex [[$block findInst $quad] getLocation] 0] \
      - [lindex [$parent getLocation] 0]) / double($dbu)}]
  }
  list $spans $length
}
if {[info exists ::env(TRUNK_MOVE)]} {
  lassign [trunk_mean_gap] gap text
  lassign [trunk_root_spans] spans length
  set per_um [expr {2.0 * 2.0 * $spans / $length}]
  set moved [trunk_root_move [expr {$gap / $per_um}] $length]
  puts [format "TRUNK ROOT gap %s ps (mean %.1f), root spans %.1f ps over %.1f um, %.3f ps/um: move %.2f um" \
    $text $gap $spans $length $per_um $moved]
  set record [open $::env(OUT)/trunk_move.tsv w]
  puts $record [format "gap\t%.3f\nmove\t%.3f" $gap $moved]
  close $record
}

# LANE CLOCK TRUNK ROOT TRIM
# The root spans' delay per micron that sizes the first move leaves out what routing gives the moved spans anew,
# their layers, jogs and neighbours: on the 1,200 MHz grade a move of 12.0 um for a gap of 9.2 ps turned the gap
# to about -12 ps, near 1.8 ps/um where the spans' delays gave 0.764. The second round measures the gap that the first
# move left on the extracted wires and moves the root again by it, over the delay per micron that the first move
# gave: the gap before less the gap now, over that move (trunk_move.tsv of the first round). The root's two nets
# are routed again in this round.
if {[info exists ::env(TRUNK_TRIM)]} {
  set record [open $::env(IN)/trunk_move.tsv]
  set first [dict create {*}[read $record]]
  close $record
  if {![dict exists $first gap] || ![dict exists $first move] || [dict get $first move] == 0} {
    error "trunk trim: no first move in $::env(IN)/trunk_move.tsv"
  }
  lassign [trunk_mean_gap] gap text
  lassign [trunk_root_spans] spans length
  set per_um [expr {([dict get $first gap] - $gap) / [dict get $first move]}]
  if {$per_um <= 0} {
    error [format "trunk trim: the first move of %.2f um took the gap from %.1f to %.1f ps, not toward 0" \
      [dict get $first move] [dict get $first gap] $gap]
  }
  set moved [trunk_root_move [expr {$gap / $per_um}] $length]
  puts [format "TRUNK TRIM gap %s ps (mean %.1f) after a move of %.2f um from %.1f ps, %.3f ps/um: move %.2f um" \
    $text $gap [dict get $first move] [dict get $first gap] $per_um $moved]
}

# SCAN ENABLE TREE
# Both modes hold scan_en by case analysis, which repair leaves alone. Placement builds the enable's tree with the
# case analysis lifted; here it is lifted again, so that the tree is repaired on the extracted wires. A margin of
# 20% instead of 10% buffered 438 nets instead of 269, most of them functional, and broke setup by 48 ps.
if {[info exists ::env(ECO_SCAN_ENABLE)]} {
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -violators
  repair_design -slew_margin 10 -cap_margin 10
  report_check_types -max_slew -max_capacitance -violators
  set_case_analysis 1 [get_ports scan_en]
}

# FUNCTIONAL SETUP AND HOLD
# The repair's buffers lengthen some functional paths, which are recovered here on the extracted wires.
read_mode_sdc $::env(SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_last_gasp
repair_hold 3

# SHIFT HOLD
read_mode_sdc $::env(ECO_SDC)
time_through_clock_gates
set_propagated_clock [all_clocks]
repair_hold $::env(ECO_HOLD_MARGIN)

# INPUT PORTS' HOLD
# A port's hold counts from the clock of the register nearest the mean arrival, which the flow and sign-off each
# find on their own extraction, and the capturing register's branch of the tree can differ between them too. On
# the first build with the joined-input pass, sign-off read rst_n into the reset synchronizer's first stage,
# clocked 36 ps after the mean, at +10.4 ps in shift at FF. The flow had not repaired it, since the functional
# constraints' hold false path from rst_n stayed in its shift sessions (read_mode_sdc now takes it back); read
# cleanly, the flow put it at 6.8 ps, sign-off's branch to that flop 3.6 ps later than the flow's. Paths from
# input ports under ECO_PORT_HOLD_MARGIN in shift take a delay cell in place of their hold buffer, which adds no
# cell; a swap that leaves the end's functional setup under both ECO_SETUP_MARGIN and its slack before is taken
# back.
if {[info exists ::env(ECO_PORT_HOLD_MARGIN)]} {
  source $::env(FLOW_DIR)/hold_swap.tcl
  set port_margin $::env(ECO_PORT_HOLD_MARGIN)
  set paths [find_timing_paths -path_delay min -from [all_inputs] -slack_max $port_margin -group_path_count 1000 \
    -endpoint_path_count 1]
  read_mode_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set setup_before {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    dict set setup_before [get_full_name $endpoint] [get_property $endpoint slack_max]
  }
  read_mode_sdc $::env(ECO_SDC)
  time_through_clock_gates
  set_propagated_clock [all_clocks]
  set paths [find_timing_paths -path_delay min -from [all_inputs] -slack_max $port_margin -group_path_count 1000 \
    -endpoint_path_count 1]
  set swaps [swap_hold_buffers $paths $port_margin 0]
  read_mode_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set kept 0
  foreach swap $swaps {
    lassign $swap name master endpoint
    set object [get_pins -quiet $endpoint]
    if {$object eq {}} {
      set object [get_ports $endpoint]
    }
    set setup [get_property $object slack_max]
    set before [expr {[dict exists $setup_before $endpoint] ? [dict get $setup_before $endpoint] : $setup}]
    if {$setup < $::env(ECO_SETUP_MARGIN) && $setup < $before} {
      replace_cell $name $master
      puts [format "PORT HOLD %s taken back: functional setup %.1f ps (%.1f before)" $name $setup $before]
    } else {
      incr kept
    }
  }
  puts "PORT HOLD [llength $paths] ends from inputs under $port_margin ps in shift, $kept buffers swapped"
  read_mode_sdc $::env(ECO_SDC)
  time_through_clock_gates
  set_propagated_clock [all_clocks]
}

# FUNCTIONAL SETUP AFTER SHIFT HOLD
# The shift session times setup at 5 ns, so its hold buffers may land on functional paths that are short of
# time at 943 ps, as on res_tready into the resolve entries, where both modes check hold on D. Setup is
# repaired again without taking buffers out and shift hold after it, for up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  read_mode_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set setup_before [sta::worst_slack -max]
  puts "ECO ROUND $round functional setup [format %.1f $setup_before]"
  if {$setup_before >= $::env(ECO_SETUP_MARGIN) - 1} {
    break
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_last_gasp
  read_mode_sdc $::env(ECO_SDC)
  time_through_clock_gates
  set_propagated_clock [all_clocks]
  repair_hold $::env(ECO_HOLD_MARGIN)
}
detailed_placement
global_route -end_incremental
set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(OUT)/route_drc.rpt -verbose 1

# FILL
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/$design.spef
foreach corner $corners {
  read_spef -corner $corner $::env(OUT)/$design.spef
}

# REPORTS
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
read_mode_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns -max

write_db $::env(OUT)/$design.odb
write_def $::env(OUT)/$design.def
write_verilog $::env(OUT)/$design.v
