# KIT LIBRARIES
# The kit ships two versions of the fast SIMPLE RVT library. Every stage and check reads the version that
# sign-off reads, so that the flow repairs against the same delays.
proc kit_liberty_files {platform corner} {
  set versions {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $versions $group].lib*]
      if {[llength $found] != 1} {
        error "expected one $group $vt $corner library of version [dict get $versions $group], found [llength $found]"
      }
      lappend files {*}$found
    }
  }
  return $files
}
