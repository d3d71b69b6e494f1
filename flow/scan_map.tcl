array set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc scan_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::scan_twins($master)]} {
    return ""
  }
  set name [$inst getName]
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  return $::scan_twins($master)
}
