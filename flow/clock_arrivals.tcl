# one line per register clock pin: clock, corner, pin, kind, early and late arrival
proc write_clock_arrivals {path corners} {
  set file [open $path w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
      set cell [$pin instance]
      set kind register
      if {[get_property $cell is_macro]} {
        set kind macro
      } elseif {[string match *lgcp* [get_property $cell ref_name]]} {
        set kind gate
      } else {
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          if {[sta::is_clock $out]} {
            set kind divider
          }
        }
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
