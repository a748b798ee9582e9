set design fanon_rast
source $::env(FLOW_DIR)/libs.tcl
read_db $::env(IN)/$design.odb
set ::clock_tree_built 1
read_mode_sdc $::env(SDC)
source $::env(FLOW_DIR)/open_gates.tcl
time_through_clock_gates
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set used {}

# NETLIST ACCESS
# Registers go by their RTL name, the start of the cell name once its escapes are taken out.
proc find_one {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal revision: $prefix matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {pattern pin} {
  set net [[[find_one $pattern] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal revision: $pattern/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  return {}
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Spares and their tie nets are kept from repair; the mark is lifted for the edit and put back.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  touch $net
}

# SPARE CELLS
# A spare is free while every input is on its cluster's tie-low net and its output is open. The nearest free
# spare of a kind is taken, by the distance from its cluster to the point given.
proc spare_free {inst} {
  regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${cluster}_low"} { return 0 }
    }
  }
  return 1
}

proc take {kind x y} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_c\[0-9\]+_${kind}(_\[0-9\])?\$" $name]} continue
    if {[dict exists $::used $name] || ![spare_free $inst]} continue
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal revision: no free spare $kind"
  }
  return $best
}

# A gate of the patch: a spare of the kind nearest to the point (or to the mean of its inputs' drivers), its
# inputs on the nets given, its output on a new net named for its role.
proc gate {role kind pins {at {}}} {
  if {$at eq {}} {
    set xs {}
    set ys {}
    foreach {pin net} $pins {
      lassign [driver_xy $net] x y
      lappend xs $x
      lappend ys $y
    }
    set at [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set inst [take $kind {*}$at]
  foreach {pin net} $pins {
    reconnect [$inst findITerm $pin] $net
  }
  set out [odb::dbNet_create [ord::get_db_block] "metal_$role"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $out
    }
  }
  touch $out
  dict set ::used [$inst getName] [list $role [[$inst getMaster] getName] [$out getName]]
  return $out
}

# A chain of repeaters from a net to a point, one every step along x and then along y, taken from the clusters.
proc repeat {role net kinds} {
  set index 0
  foreach {kind x y} $kinds {
    set net [gate ${role}_$index $kind [list A $net] [list $x $y]]
    incr index
  }
  return $net
}

# SCAN
# A new scanned flop goes into the chain link nearest to it: its scan input takes the link's net and the next
# flop's scan input takes its output, with the scan enable of that next flop.
proc join_chain {flop} {
  lassign [centre $flop] fx fy
  set best ""
  set best_cost 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set si [$inst findITerm SI]
    set link [$si getNet]
    if {$link eq "NULL" || [[$inst findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} continue
    set from [driver_xy $link]
    if {$from eq {}} continue
    lassign [centre $inst] bx by
    lassign $from ax ay
    set cost [expr {abs($ax - $fx) + abs($ay - $fy) + abs($bx - $fx) + abs($by - $fy) - abs($ax - $bx) - abs($ay - $by)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "metal revision: no chain link on the clock of [$flop getName]"
  }
  set next_si [$best findITerm SI]
  set link [$next_si getNet]
  reconnect [$flop findITerm SI] $link
  reconnect [$flop findITerm SE] [[$best findITerm SE] getNet]
  reconnect $next_si [[$flop findITerm QN] getNet]
  puts [format "METAL scan: %s joins the chain ahead of %s (%.1f um more wire)" [$flop getName] [$best getName] $best_cost]
}

# A flop of the patch: its data from the net given, its output (QN, the complement) on a new net.
proc flop {role pins at} {
  set inst [take flop {*}$at]
  foreach {pin net} $pins {
    reconnect [$inst findITerm $pin] $net
  }
  set out [odb::dbNet_create [ord::get_db_block] "metal_$role"]
  [$inst findITerm QN] connect $out
  touch $out
  dict set ::used [$inst getName] [list $role [[$inst getMaster] getName] [$out getName]]
  return $inst
}


# The true value of a register whose cell gives only QN: an inverter already on it, or a spare one.
proc positive {role net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return [gate $role inv1 [list A $net]]
}

# The leaf net of a clock whose sinks lie nearest to a cell.
proc nearest_leaf {clock inst} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "clknet_leaf_*_$clock" [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [centre [$iterm getInst]] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# REGISTERS OF THE REVISION
# The revision's synthesis must add exactly the registers that the patch below builds, and remove none.
proc register_sources {file} {
  set sources {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources [lindex [split $line \t] 0]
  }
  close $handle
  return [lsort -unique $sources]
}
set base_registers [register_sources $::env(BASE_REGISTERS)]
set revision_registers [register_sources $::env(REVISION_REGISTERS)]
set added {}
foreach name $revision_registers {
  if {[lsearch -sorted -exact $base_registers $name] < 0} { lappend added $name }
}
set removed {}
foreach name $base_registers {
  if {[lsearch -sorted -exact $revision_registers $name] < 0} { lappend removed $name }
}
set patched [lsort {u_ingress.stream_tile_open u_status.work_seen u_status.slice_busy u_regs.idle_sync.capture_stage
  u_regs.idle_sync.settle_stage u_status.clear_delay[1] u_status.clear_delay[2] u_status.clear_delay[3]
  u_status.clear_delay[4] u_status.clear_delay[5] u_status.clear_delay[6] u_status.clear_delay[7]}]
puts "METAL registers added by the revision: $added; removed: [expr {$removed eq {} ? "none" : $removed}]"
if {$added ne $patched || $removed ne {}} {
  error "metal revision: the revision's registers differ from the patch's ($patched)"
}

global_route -start_incremental

# INPUTS OF THE CHANGE
set main_valid_n [pin_net {u_ingress.main_valid$} QN]
set skid_valid_n [pin_net {u_ingress.skid_valid$} QN]
set expect_second_n [pin_net {u_ingress.expect_second$} QN]
set count0_n [pin_net {u_ingress.count[0]$} QN]
set count1_n [pin_net {u_ingress.count[1]$} QN]
set beat_first_n [pin_net {u_ingress.main_beat[182]$} QN]
set beat_last_n [pin_net {u_ingress.main_beat[183]$} QN]
set held0 [pin_net {u_dispatch.credit[0]$} QN]
set held1 [pin_net {u_dispatch.credit[1]$} QN]
set index0_n [pin_net {u_regs.data_index[0]$} QN]
set index1_n [pin_net {u_regs.data_index[1]$} QN]
set index2_n [pin_net {u_regs.data_index[2]$} QN]

# The synchronized compute reset, active low, on the branch of its tree nearest to the ingress.
set reset_root [[[[find_one {u_reset_sync.release_sync.settle_stage$} ] findITerm QN] getNet] getName]
set reset_n ""
set reset_distance 0
set queue [list [list [pin_net {u_reset_sync.release_sync.settle_stage$} QN] 1]]
set seen {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net active_high
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|OA222)} $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] $active_high]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] [expr {!$active_high}]]
    }
  }
  if {!$active_high} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [centre [$iterm getInst]] x y
      set distance [expr {abs($x - 56) + abs($y - 78)}]
      if {$reset_n eq "" || $distance < $reset_distance} {
        set reset_n $net
        set reset_distance $distance
      }
    }
  }
}
puts "METAL compute reset from [$reset_n getName], a sink [format %.1f $reset_distance] um from the ingress"

# OPEN TILE (u_ingress.stream_tile_open)
# push = main_valid & expect_second & ~beat_first & ~count[1]; open <= rst_n & (push ? ~beat_last : open)
set open_flop [flop open {} {56 78}]
set open_n [[$open_flop findITerm QN] getNet]
set pair_n [gate pair_n nand2 [list A [positive main_valid $main_valid_n] B [positive expect_second $expect_second_n]]]
set late [gate late nand2 [list A $beat_first_n B $count1_n]]
set push [gate push nor2 [list A $pair_n B $late]]
set load_n [gate load_n nand2 [list A $push B $beat_last_n]]
set keep [gate keep nor2 [list A $push B $open_n]]
set keep_n [gate keep_n inv1 [list A $keep]]
set reset [gate reset inv1 [list A $reset_n]]
set open_d [gate open_d aoi21 [list A1 $load_n A2 $keep_n B $reset]]
reconnect [$open_flop findITerm D] $open_d

# WORK HELD (u_status.work_seen, u_status.slice_busy)
# Any of main_valid, skid_valid, expect_second, count, the open tile or a credit out. The first register stands by
# the ingress, the second in the middle of the channel, so that the wire to the register block is split in two.
set ingress {62 78}
set beats [gate beats nand2 [list A $main_valid_n B $skid_valid_n] $ingress]
set pairs [gate pairs nand2 [list A $expect_second_n B $count0_n] $ingress]
set queue_open [gate queue_open nand2 [list A $count1_n B $open_n] $ingress]
set ingress_free [gate ingress_free nor2 [list A $beats B $pairs] $ingress]
set credits_free [gate credits_free nor2 [list A $held0 B $held1]]
set free [gate free nand2 [list A $ingress_free B $credits_free] $ingress]
set idle [gate idle nor2 [list A $free B $queue_open] $ingress]
set work [gate work inv1 [list A $idle] $ingress]
set seen_flop [flop work_seen [list D $work] {56 78}]
set relay [gate relay inv4 [list A [[$seen_flop findITerm QN] getNet]] {56 78}]
set relay [repeat relay_west $relay {buf4 119 78 buf4 184 78 buf4 249 78 buf4 313 78 buf4 378 78 buf4 443 78}]
set busy_flop [flop busy [list D $relay] {486 78}]
join_chain $open_flop
join_chain $seen_flop
join_chain $busy_flop

# CROSSING (u_regs.idle_sync)
# The busy register's complement crosses to the register block; one inversion on the way gives the capture stage
# the true value. Both stages are spares moved onto the nearest hclk leaf, since every spare flop hangs on clk.
set crossing [gate crossing inv4 [list A [[$busy_flop findITerm QN] getNet]] {500 78}]
set crossing [repeat crossing_east $crossing {buf4 551 78 buf4 616 78 buf4 681 78 buf4 745 78 buf4 810 78 \
  buf4 875 78 buf4 938 78 buf4 938 117}]
set capture [flop capture [list D $crossing] {938 137}]
reconnect [$capture findITerm CLK] [nearest_leaf hclk [find_one {u_regs.data_index[0]$}]]
set capture_n [[$capture findITerm QN] getNet]
set settle_d [gate settle_d inv1 [list A $capture_n]]
set settle [flop settle [list D $settle_d] {938 137}]
reconnect [$settle findITerm CLK] [[$capture findITerm CLK] getNet]
set idle_seen [[$settle findITerm QN] getNet]

# READ DATA
# STATUS bit 3 is the synchronized idle at address 3, and ID reads metal revision 2 at address 0 (bit 1 set; the
# first revision set bit 0). Each is ORed into the read data ahead of its port buffer.
proc port_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "metal revision: no buffer on $port"
}

set status_pin [port_input {ahb_hrdata[3]}]
set status_old [$status_pin getNet]
set index01 [gate index01 nor2 [list A $index0_n B $index1_n]]
set idle_low_n [gate idle_low_n nand2 [list A $index2_n B $idle_seen]]
set idle_low [gate idle_low inv1 [list A $idle_low_n]]
set status_n [gate status_n aoi21 [list A1 $index01 A2 $idle_low B $status_old]]
reconnect $status_pin [gate status inv1 [list A $status_n]]

set id_pin [port_input {ahb_hrdata[1]}]
set id_old [$id_pin getNet]
set index_low_n [gate index_low_n nand2 [list A $index0_n B $index1_n]]
set index_low [gate index_low inv1 [list A $index_low_n]]
set id_n [gate id_n aoi21 [list A1 $index_low A2 $index2_n B $id_old]]
reconnect $id_pin [gate id inv1 [list A $id_n]]

# SECOND REVISION
# TILES around a compute reset: a last beat counts only where the rst_n port let res_tvalid show it, the tile
# count is cleared eight edges after the in-reset level is launched, and TILES reads 0 while the register side
# sees the compute side in reset.

# Nets of a tree from a net through buffers, and through inverters where asked, each with its polarity against
# the root (1 inverted).
proc tree_nets {root through inverters} {
  set found [dict create]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] [list $net $inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp "^($through)" $master]} {
        lappend queue [list [[[$iterm getInst] findITerm Y] getNet] $inverted]
      } elseif {$inverters && [regexp {^(INV|CKINV)} $master]} {
        lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

# The net of a tree, of the polarity given, with a sink nearest to a cell.
proc nearest_branch {tree inverted inst} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  dict for {name entry} $tree {
    lassign $entry net polarity
    if {$polarity != $inverted} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [centre [$iterm getInst]] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  puts [format "METAL branch %s, a sink %.1f um from %s" [$best getName] $best_distance [$inst getName]]
  return $best
}

# COUNTED BEAT (u_resolve.tile_resolved)
# The register's data is ANDed with the rst_n port, taken from the port's buffer tree.
set counted [find_one {u_resolve.tile_resolved$}]
set counted_at [centre $counted]
set port_tree [tree_nets [[[ord::get_db_block] findBTerm rst_n] getNet] {BUF|HB} 0]
set port_open [nearest_branch $port_tree 0 $counted]
set counted_n [gate counted_n nand2 [list A [[$counted findITerm D] getNet] B $port_open] $counted_at]
reconnect [$counted findITerm D] [gate counted inv1 [list A $counted_n] $counted_at]

# COUNT CLEAR (u_status.clear_delay)
# Seven stages behind compute_in_reset, each loading ones while the synchronized reset is asserted.
# The settle stage's QN is high in reset. Its tree passes the test-mode bypass (OA222).
set reset_tree [tree_nets [pin_net {u_reset_sync.release_sync.settle_stage$} QN] {BUF|HB|OA222} 1]
set in_reset [find_one {u_status.compute_in_reset$}]
set status_at [centre $in_reset]
set running [nearest_branch $reset_tree 1 $in_reset]
set stage_n [[$in_reset findITerm QN] getNet]
set clear_flops {}
for {set stage 1} {$stage < 8} {incr stage} {
  set stage_d [gate clear_d$stage nor2 [list A $running B $stage_n] $status_at]
  set stage_flop [flop clear$stage [list D $stage_d] $status_at]
  lappend clear_flops $stage_flop
  set stage_n [[$stage_flop findITerm QN] getNet]
}
set clear_n [gate clear_n buf4 [list A $stage_n] $status_at]
set clear [gate clear inv4 [list A $stage_n] $status_at]
foreach stage_flop $clear_flops {
  join_chain $stage_flop
}

# The count registers' logic takes the clear where it took the synchronized reset. A gate that also serves other
# logic is copied onto a spare of its kind for the count.
set count_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_status\.tile_count(_gray)?\[[0-9]+\]\$} [string map {\\ ""} [$inst getName]]]} {
    lappend count_flops $inst
  }
}
if {[llength $count_flops] != 32} {
  error "metal revision: [llength $count_flops] tile count registers, not 32"
}
set cone [dict create]
set reset_pins {}
set queue {}
foreach inst $count_flops {
  dict set cone [$inst getName] $inst
  lappend queue [[$inst findITerm D] getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $reset_tree [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set input_net [$input getNet]
      if {[dict exists $reset_tree [$input_net getName]]} {
        lappend reset_pins [list $input [expr {![lindex [dict get $reset_tree [$input_net getName]] 1]}]]
      } else {
        lappend queue $input_net
      }
    }
  }
}
proc unbuffered {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc cone_loads {net cone} {
  set inside {}
  set outside {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $cone [[$iterm getInst] getName]]} {
      lappend inside $iterm
    } else {
      lappend outside $iterm
    }
  }
  return [list $inside $outside]
}
foreach entry $reset_pins {
  lassign $entry iterm asserted_high
  set inst [$iterm getInst]
  set replacement [expr {$asserted_high ? $clear : $clear_n}]
  set out [[$inst findITerm Y] getNet]
  lassign [cone_loads $out $cone] inside outside
  if {$outside eq {}} {
    puts "METAL count clear: [$inst getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName]"
    reconnect $iterm $replacement
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(NAND2|NOR2)} $master -> kind]} {
    error "metal revision: [$inst getName] ($master) serves the count and other logic"
  }
  # The copy stands at the last of the buffers that carried the gate's output to the count registers. Those
  # buffers carry the gate's other input instead, so that the clear stays by the count and no buffer is left
  # without a load.
  set chain {}
  set tail $inside
  while {[llength $tail] == 1} {
    set buffer [[lindex $tail 0] getInst]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} break
    lassign [cone_loads [[$buffer findITerm Y] getNet] $cone] next_inside next_outside
    if {$next_outside ne {}} break
    lappend chain $buffer
    set tail $next_inside
  }
  set other {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && $input ne $iterm} { lappend other $input }
  }
  if {[llength $chain] < 2 || [llength $other] != 1} {
    error "metal revision: [$inst getName] reaches the count through [llength $chain] buffers"
  }
  set head [lindex $chain 0]
  set last [lindex $chain end]
  reconnect [$head findITerm A] [[lindex $other 0] getNet]
  set pins [list [[$iterm getMTerm] getName] $replacement [[[lindex $other 0] getMTerm] getName] \
    [[$last findITerm A] getNet]]
  set copy [gate count_[$inst getName] [string tolower $kind] $pins [centre $last]]
  reconnect [$last findITerm A] $copy
  puts "METAL count clear: [$inst getName] copied beside [$last getName], its buffers from [$head getName] carry\
    [[[lindex $other 0] getNet] getName]"
}

# TILES WHILE IN RESET
# The in-reset level's settle stage gives ~in_reset. Where a tile bit's read term is an OR group of an OA cell
# with the TILES select, the select takes in_reset too; any other tile bit is masked at its own pin.
set settled_n [pin_net {u_regs.status_sync.settle_stage[17]$} QN]
set select_terms [dict create]
set own_terms {}
for {set bit 0} {$bit < 16} {incr bit} {
  set tile_n [pin_net "u_regs.tiles_binary\[$bit\]\$" QN]
  set term ""
  foreach iterm [$tile_n getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      if {$term ne ""} { error "metal revision: TILES bit $bit has two read terms" }
      set term $iterm
    }
  }
  set inst [$term getInst]
  set group [string index [[$term getMTerm] getName] 0]
  set others {}
  if {[string match OA* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$iterm ne $term && [$iterm isInputSignal] && [string index $pin 0] eq $group} {
        lappend others [list $iterm [$iterm getNet]]
      }
    }
  }
  lappend own_terms [list $bit $term $others]
}
# The mask goes into the net that the most tile terms share in their OR group (the select or the address bit).
set counts [dict create]
foreach entry $own_terms {
  foreach other [lindex $entry 2] {
    dict incr counts [[lindex $other 1] getName]
  }
}
set select ""
dict for {name count} $counts {
  if {$select eq "" || $count > [dict get $counts $select]} { set select $name }
}
set select_net [[ord::get_db_block] findNet $select]
puts "METAL TILES mask on $select, in the OR group of [dict get $counts $select] of 16 read terms"
set index_none [gate index_none inv1 [list A $select_net]]
set masked [gate masked nand2 [list A $index_none B $settled_n]]
set masked [gate masked_drive buf4 [list A $masked]]
set moved 0
foreach entry $own_terms {
  lassign $entry bit term others
  set shared ""
  foreach other $others {
    if {[[lindex $other 1] getName] eq $select} { set shared [lindex $other 0] }
  }
  if {$shared ne ""} {
    reconnect $shared $masked
    incr moved
  } else {
    set tile [positive tile$bit [$term getNet]]
    reconnect $term [gate tile_masked$bit nand2 [list A $tile B $settled_n]]
    puts "METAL TILES bit $bit masked at its own term ([[$term getInst] getName])"
  }
}
puts "METAL TILES masked through $select at $moved read terms"

# USED SPARES
set report [open $::env(OUT)/used_spares.tsv w]
puts $report "cell\tcluster\tmaster\trole\toutput"
foreach name [lsort [dict keys $used]] {
  lassign [dict get $used $name] role master out
  regexp {^(spare_c[0-9]+)_} $name -> cluster
  puts $report "$name\t$cluster\t$master\t$role\t$out"
}
close $report
puts "METAL [dict size $used] spares used, [dict size $touched] nets routed again"

# ROUTING
# Only the touched nets lose their wires: new nets, nets that gained or lost a pin, the clusters' tie nets and
# the clock leaves that the crossing's flops left and joined.
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set report [open $::env(OUT)/nets_routed.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report
global_route -end_incremental
set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(OUT)/route_drc.rpt -verbose 1

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/$design.spef
foreach corner $corners {
  read_spef -corner $corner $::env(OUT)/$design.spef
}

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns -max
foreach {from to} [list [$open_flop getName] [$seen_flop getName] [$seen_flop getName] [$busy_flop getName] \
  [$busy_flop getName] [$capture getName] [$capture getName] [$settle getName]] {
  report_checks -from [get_cells $from] -to [get_cells $to] -format full_clock_expanded -digits 1
}
report_checks -to [get_cells [list [$open_flop getName] [$seen_flop getName]]] -path_delay max -group_path_count 4 -digits 1
report_checks -from [get_cells [list [$open_flop getName] [$settle getName]]] -path_delay max -group_path_count 4 -digits 1
report_checks -to [get_ports {ahb_hrdata[0] ahb_hrdata[3]}] -path_delay max -digits 1
report_checks -through [get_nets {metal_*}] -path_delay min -group_path_count 6 -digits 1
report_checks -from [get_ports rst_n] -to [get_cells [$counted getName]] -path_delay max -digits 1
report_checks -from [get_cells [lindex $clear_flops end]] -path_delay max -group_path_count 4 -digits 1
report_checks -through [get_nets {metal_masked_drive metal_tile_masked*}] -path_delay max -group_path_count 4 -digits 1

# Shift: hold on the new chain links, and the worst hold of the mode.
read_mode_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
report_checks -to [get_pins -of_objects [get_cells [list [$open_flop getName] [$seen_flop getName] [$busy_flop getName]]] \
  -filter "name == SI"] -path_delay min -digits 1
report_checks -from [get_cells [list [$open_flop getName] [$seen_flop getName] [$busy_flop getName]]] -path_delay min \
  -group_path_count 3 -digits 1
report_worst_slack -min
read_mode_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_db $::env(OUT)/$design.odb
write_def $::env(OUT)/$design.def
write_verilog $::env(OUT)/$design.v
