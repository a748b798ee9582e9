# SCAN STITCH
# Flops of one chain group are ordered up and down 5.4 um columns from west to east, split into chains of
# equal length,
# and each chain ends in a lockup latch on its group's root clock, since chains may cross clock gates.
# scan_groups: list of {root_clock_port chain_indices}
set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

proc clock_root {net} {
  # Walk back through buffers, inverters and clock gates to the driving port.
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  # Free the port from the constant that the RTL drives it with.
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        set used 0
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $inst
        }
      }
    }
  }
  return $net
}

set chains_made 0
foreach group $scan_groups {
  lassign $group root chain_indices
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $root} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {int($x / 5400)}]
    set key [expr {($column % 2) ? -$y : $y}]
    lappend flops [list $column $key $inst]
  }
  # Tcl sorts are stable, so the second sort keeps the order within each column.
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set count [llength $chain_indices]
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
  set root_net [[$block findBTerm $root] getNet]

  set start 0
  foreach chain $chain_indices {
    set members [lrange $flops $start [expr {$start + $per_chain - 1}]]
    incr start $per_chain
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $members {
      set inst [lindex $entry 2]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
        $qn connect $net
      }
      set previous [$qn getNet]
    }
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $root_net
    [$latch findITerm Q] connect [port_net $block "scan_out\[$chain\]"]
    if {[llength $members] > 0} {
      set last [lindex [lindex $members end] 2]
      $latch setLocation {*}[$last getLocation]
    }
    $latch setPlacementStatus PLACED
    puts "SCAN chain $chain: [llength $members] flops, root $root"
    incr chains_made
  }
}
puts "SCAN stitched $chains_made chains"
