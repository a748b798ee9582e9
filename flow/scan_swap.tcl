# SCAN FLOP SWAP
# Each plain flop becomes the scan flop of the same drive and Vt; both have QN only, so polarity is kept.
# The scan inputs are tied to scan_en's net for now and are stitched after global placement.
# Synchronizer flops (scan_exclude) stay plain, so that no chain runs through a synchronizer.
if {![info exists scan_exclude]} {
  set scan_exclude {}
}
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_enable
  incr swapped
}
puts "SCAN swapped $swapped flops"
