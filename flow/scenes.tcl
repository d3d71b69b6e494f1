# libraries of both corners
proc read_libraries {} {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
  }
}

proc read_mode {mode sdc} {
  read_sdc -mode $mode $sdc
  foreach corner {slow fast} {
    if {"${mode}_$corner" ni [lmap scene [sta::scenes] {$scene name}]} {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
}

# scan hold is repaired beside the functional mode's, because scan shifts at
# 40 ns with every clock taken from clk. Slews are held to REPAIR_MAX_SLEW,
# well inside the library's limit, because a small driver on a long wire reads
# far slower with sign-off's extraction than with the flow's estimates.
proc read_modes {} {
  read_mode func $::env(SDC_FILE)
  read_mode scan $::env(SCAN_SDC_FILE)
  foreach mode {scan func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
  }
}
