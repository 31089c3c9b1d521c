# Port slack report

# Write each port's direction, kind, worst setup and hold slack and its arrivals, one line a port
# A port is a clock, a constant under case analysis, unconnected, or timed. Slack and arrival are
# in the session's time unit, and "none" stands for a check or an arrival that no path reaches. The
# arrivals are the late rise, late fall, early rise and early fall at the port's pin.
proc write_port_slacks {file_name} {
  # Update the timing first, because OpenSTA crashes on a pin's arrival asked for before that
  sta::worst_slack_cmd max

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set names {}
  foreach port [concat [all_inputs] [all_outputs]] {
    lappend names [get_full_name $port]
  }

  set out [open $file_name w]
  set timed 0
  foreach name [lsort -dictionary -unique $names] {
    set port [get_ports $name]
    set direction [get_property $port direction]
    set setup -
    set hold -
    set arrivals {- - - -}
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name]]
    if {$name in $clock_ports} {
      set kind clock
    } elseif {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
      set kind constant
    } elseif {[llength $loads] == 0} {
      set kind unconnected
    } else {
      set kind timed
      set setup [format_time [get_property $port slack_max]]
      set hold [format_time [get_property $port slack_min]]
      set pin [sta::get_port_pin $port]
      set arrivals {}
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        lappend arrivals [format_time [get_property $pin $property]]
      }
      incr timed
    }
    puts $out "port $name $direction $kind $setup $hold [join $arrivals]"
  }
  close $out
  puts "model_timing: [llength $names] ports, $timed timed, in $file_name"
}

proc format_time {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}
