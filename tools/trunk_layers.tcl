# LANE CLOCK TRUNK ROUTING
# The router's own per-net layer range and lengths, which global and detailed routing keep to. On the 1,200 MHz
# grade the trunk's spaced nets otherwise took 40 to 73 um of M4 beside the root and the east column buffers;
# held to M6 and M7 alone, the root's east span still stepped between M6 tracks over 16 M7 jogs where the channel
# is crowded and came 6.9 ps after the west span at SS. The nets of a level in TRUNK_MATCH_LEVELS are routed to
# one length, that of the longest, and a net with a length bound is routed first and gives way last; each may be
# TRUNK_LENGTH_SLACK percent longer than its pins' bounding box. The root level is left out of the matching, since
# the root's move after routing corrects its spans by length, and each of its nets is bounded by its own pins' box:
# bounded by the longer span's box, the shorter span came 15 um longer than its own box after the root's second
# move (release 1.6.2's netlist of the 1,200 MHz grade), and the halves 7.5 ps apart at SS, 5.6 ps at FF, where the
# move had sized them for none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach level {0 1 2} {
  set names {}
  set lengths {}
  foreach net [$block getNets] {
    if {![string match lane_clk_net_${level}_* [$net getName]]} continue
    lappend names [$net getName]
    set box [odb::Rect]
    $box mergeInit
    foreach iterm [$net getITerms] {
      $box merge [$iterm getBBox]
    }
    lappend lengths [expr {([$box dx] + [$box dy]) / double($dbu)}]
  }
  if {[llength $names] == 0} {
    error "trunk routing: no trunk nets at level $level"
  }
  set scale [expr {1.0 + $::env(TRUNK_LENGTH_SLACK) / 100.0}]
  # Sourced again after a move, the bounds replace those asked before.
  set_net_routing -reset [get_nets $names]
  if {$level in $::env(TRUNK_MATCH_LEVELS)} {
    set bound [expr {[tcl::mathfunc::max {*}$lengths] * $scale}]
    set_net_routing -layers $::env(TRUNK_LAYERS) -max_length [format %.1f $bound] -match_length 2 [get_nets $names]
    puts [format "TRUNK ROUTING level %d: %s held to %s, at most %.1f um, one length within 2 um" $level \
      [join $names] $::env(TRUNK_LAYERS) $bound]
  } else {
    set bounds {}
    foreach name $names length $lengths {
      set bound [expr {$length * $scale}]
      set_net_routing -layers $::env(TRUNK_LAYERS) -max_length [format %.1f $bound] [get_nets $name]
      lappend bounds [format "%s at most %.1f um" $name $bound]
    }
    puts [format "TRUNK ROUTING level %d: held to %s, %s" $level $::env(TRUNK_LAYERS) [join $bounds ", "]]
  }
  incr count [llength $names]
}
if {$count != 7 && $count != 8} {
  error "trunk routing: $count trunk nets found, 7 or 8 expected"
}
