set design $::env(DESIGN)
source $::env(FLOW_DIR)/libs.tcl
read_db $::env(IN)/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
# Constraints define the clocks anew, so they are propagated after reading.
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# LANE CLOCK TRUNK
# The tree builder hangs the sixteen lanes' clock pins on the top's tree with fan-outs of two, three and four at one
# level and branch points that zig-zag along the channel, so the lanes' pins came out up to 30 ps apart and
# neighbouring lanes up to 16.9 ps apart after routing, against the 10 ps that the specification allows (clock
# distribution, hierarchy). The pins stand on one line in the channel between the two rows, one pair a column at
# the lane pitch. This stage takes them off that tree and drives them from a binary trunk of its own, with a
# buffer at the midpoint of each pair of columns, each quad and the whole, so that every pin sees the same cells
# and the same wire lengths at every corner. The trunk taps the clock port's net, the earliest point of the clock
# in the top. The lanes' pins then no longer match the tree builder's estimate for them (at the slow corner about
# 70 ps earlier), so the paths to and from the lanes are repaired again below.
# The trunk's seven buffers are SLVT. The spans are long and their edges slow (190 ps at the quad buffers' inputs at
# SS), and the LVT cells put the lanes' pins 264 to 274 ps after the port, over the 245 ps budget. A larger LVT
# cell is no faster here, since its input loads the resistive span before it.
set trunk_cell BUFx12f_ASAP7_75t_SL
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc lane_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "lane clock: no rising arrival at [get_full_name $pin] ($scene): $text"
  }
  return $late
}

proc report_lane_clock {title pins} {
  global corners
  foreach scene $corners {
    set arrivals {}
    foreach pin $pins {
      set arrival [lane_arrival $pin $scene]
      lappend arrivals $arrival
      puts [format "LANE CLOCK %s %s %s %.1f" $title $scene [get_full_name $pin] $arrival]
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "LANE CLOCK %s %s min %.1f max %.1f spread %.1f mean %.1f" $title $scene \
      [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] $mean]
    set ::lane_mean($title,$scene) $mean
  }
}

proc place_buffer {master name x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net's name differs from its driver's: with one name for both, the parasitics' name map holds it twice, and
# sign-off annotated none of the trunk's nets.
proc new_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

set lane_cells [get_cells -filter "ref_name == rast_lane" *]
if {[llength $lane_cells] != 16} {
  error "lane clock: [llength $lane_cells] lanes found, 16 expected"
}
set lane_pins [get_pins -of_objects $lane_cells -filter "lib_pin_name == clk"]
report_lane_clock tree $lane_pins

# The pins by column: each column's pair shares an x.
set columns [dict create]
set pin_y {}
foreach cell $lane_cells {
  set iterm [[sta::sta_to_db_inst $cell] findITerm clk]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend columns $x $iterm
}
if {[dict size $columns] != 8} {
  error "lane clock: [dict size $columns] columns of clock pins found, 8 expected"
}
set trunk_y [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]

# The tree builder's branches that served only the lanes go.
set old_nets {}
foreach iterms [dict values $columns] {
  foreach iterm $iterms {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
}
set removed 0
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[lsearch -exact [$block getNets] $net] < 0} { continue }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} { continue }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "LANE CLOCK removed $removed buffers of the tree builder"

# The trunk: a buffer at the midpoint of each pair of columns, driving both columns' pins, and a buffer at the
# midpoint of each pair of those, up to the root.
set level {}
foreach x [lsort -integer [dict keys $columns]] {
  lappend level [list [expr {$x / double($dbu)}] [dict get $columns $x]]
}
# With TRUNK_SPLIT_ROOT, the top level is two buffers side by side at the middle, one for each half, so that each
# half's root span is a net of its own and takes a route and a length of its own.
set last [expr {[info exists ::env(TRUNK_SPLIT_ROOT)] ? 2 : 1}]
set depth 0
while {[llength $level] > $last} {
  set upper {}
  set index 0
  foreach {left right} $level {
    set x [expr {([lindex $left 0] + [lindex $right 0]) / 2.0}]
    set inst [place_buffer $trunk_cell lane_clk_trunk_${depth}_$index $x $trunk_y]
    set net [new_clock_net lane_clk_net_${depth}_$index]
    [$inst findITerm Y] connect $net
    foreach child [list $left $right] {
      if {$depth == 0} {
        foreach iterm [lindex $child 1] { $iterm connect $net }
      } else {
        [[lindex $child 1] findITerm A] connect $net
      }
    }
    lappend upper [list $x $inst]
    incr index
  }
  set level $upper
  incr depth
}
# TRUNK_ROOT_CELL gives the split root's two buffers a cell of their own, the same on both halves, which delays
# every lane's clock pin alike and leaves the halves' balance as it was. On the 1,200 MHz grade's layout of release
# 1.6.3 the top's own tree reached its latest flops (the colour table) 461.2 ps after the port at SS and the
# lanes' earliest flops 356.0 ps, 105.2 ps of skew through the hierarchy against the 100 ps allowed, with the
# lanes' clock pins 202.7 to 205.6 ps after the port, 39 ps inside their 245 ps. RVT roots delay the pins by
# 23.6 ps at SS and 7.8 ps at FF on that layout, LVT roots by 8.4 and 2.4 ps.
set root_cell [expr {[info exists ::env(TRUNK_ROOT_CELL)] ? $::env(TRUNK_ROOT_CELL) : $trunk_cell}]
if {$root_cell ne $trunk_cell && $last != 2} {
  error "lane clock: TRUNK_ROOT_CELL is for a split root (TRUNK_SPLIT_ROOT)"
}
if {$last == 2} {
  set middle [expr {([lindex $level 0 0] + [lindex $level 1 0]) / 2.0}]
  set roots {}
  foreach child $level index {0 1} offset {-3.0 3.0} {
    set inst [place_buffer $root_cell lane_clk_trunk_${depth}_$index [expr {$middle + $offset}] $trunk_y]
    set net [new_clock_net lane_clk_net_${depth}_$index]
    [$inst findITerm Y] connect $net
    [[lindex $child 1] findITerm A] connect $net
    lappend roots $inst
  }
  set level [list [list $middle [lindex $roots 0]] [list $middle [lindex $roots 1]]]
}
set root [lindex $level 0 1]
set root_x [lindex $level 0 0]

# TRUNK SPACING
# Where TRUNK_NDR is given (the create_ndr options), the trunk's seven nets take a non-default rule of their own.
# On the 1,200 MHz grade's routed top the halves differed by the channel's long east-west nets beside them: at
# equal length the root's east span took 70.8 ps at SS against the west span's 50.4, and the east quad span
# carried 30.3 fF of coupling against the west's 16.0. The extraction rules know one width a layer, so a wider
# trunk reads no faster; a wider spacing keeps the neighbours a track away on both halves alike.
if {[info exists ::env(TRUNK_NDR)]} {
  create_ndr -name LANE_TRUNK {*}$::env(TRUNK_NDR)
  foreach net [$block getNets] {
    if {[string match lane_clk_net_* [$net getName]]} {
      assign_ndr -ndr LANE_TRUNK -net [$net getName]
    }
  }
  puts "LANE CLOCK trunk nets take the rule LANE_TRUNK: $::env(TRUNK_NDR)"
}

# The tap: the clock port's own net, beside the tree's first buffer.
set tap [[$block findBTerm clk] getNet]
foreach entry $level {
  [[lindex $entry 1] findITerm A] connect $tap
}
global_connect
detailed_placement
estimate_parasitics -placement
report_lane_clock trunk $lane_pins

# REPAIR
repair_timing -setup -setup_margin 5
repair_hold 5
detailed_placement
check_placement -verbose

# CHECKS
estimate_parasitics -placement
puts "CHECK SETUP BEGIN"
check_setup -verbose
puts "CHECK SETUP END"

# REPORTS
report_lane_clock repaired $lane_pins
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $corners {
  puts "CORNER $corner"
  report_checks -path_delay min_max -corner $corner -format summary
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT)/$design.odb
write_def $::env(OUT)/$design.def
