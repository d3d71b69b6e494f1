# registers feeding a clock source
proc drives_clock {cell} {
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction == input"] {
      foreach next [get_pins -of_objects [$load instance] -filter "direction == output"] {
        if {[sta::is_clock $next]} {
          return 1
        }
      }
    }
  }
  return 0
}

# one line per register clock pin: clock, corner, pin, kind, early and late arrival
proc write_clock_arrivals {path corners} {
  set file [open $path w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
      set cell [$pin instance]
      set kind register
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        set kind macro
      } elseif {[string match *lgcp* [get_property $cell ref_name]]} {
        set kind gate
      } elseif {[drives_clock $cell]} {
        set kind divider
      }
      foreach corner $corners {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        if {[regexp "\\($name \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
          puts $file "$name $corner [get_full_name $pin] $kind $early $late"
        }
      }
    }
  }
  close $file
}
