# Scan chain procedures

# Trace a clock pin back to its port through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 911 "[[$iterm getInst] getName] is clocked through [$inst getName] ($master), which the stitching does not trace."
    }
  }
  utl::error FLW 912 "[[$iterm getInst] getName] has no clock from a port."
}

# Name the clock gate nearest a clock pin, or "-" for a register clocked straight from the port
# Registers behind one gate sit on one subtree of the clock tree, so a link between two of them has
# little skew, while a link between two gates' subtrees needs hold buffers.
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return -
}

# Find the flip-flop that a synchronizer first stage feeds, through buffers and inverters
proc next_stage {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 913 "[$inst getName] feeds [llength $found] flip-flops, not one second stage."
  }
  return [lindex $found 0]
}

# Return the tie cell that alone drives a net, or nothing
proc tie_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [$driver getInst]
}

# Drop a new cell onto its neighbour for the legalizer to move
proc place_beside {inst reference} {
  lassign [$reference getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Walk each chain from its scan input, check it and write its report
# The chains must run from scan_in[N] to scan_out[N], change clock only through a lock-up latch, end on
# no synchronizer first stage, differ in length by one at most and hold every scan flip-flop.
proc scan_report {block chains domain first_stages flop_count report_file} {
  set lines [list [format "%-5s %6s %9s %7s  %-10s %-s" chain length crossings latches head "first flip-flop, last flip-flop"]]
  set lengths {}
  set crossings 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set changes 0
    set chain_latches 0
    set first ""
    set last ""
    while {1} {
      set next {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]])
            || ($pin eq "A" && [string match scan_in_buffer_* [$inst getName]])
            || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
            || ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]])} {
          lappend next $inst
        }
      }
      if {[llength $next] != 1} {
        utl::error FLW 917 "Chain $chain forks or stops at net [$net getName]."
      }
      set inst [lindex $next 0]
      if {[string match scan_out_buffer_* [$inst getName]]} {
        break
      } elseif {[string match scan_in_buffer_* [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
      } elseif {[string match scan_lockup_* [$inst getName]]} {
        incr chain_latches
        set net [[$inst findITerm Q] getNet]
      } else {
        set name [$inst getName]
        if {$last ne "" && [dict get $domain $name] ne [dict get $domain $last]} {
          incr changes
        }
        if {$first eq ""} {
          set first $name
        }
        set last $name
        incr length
        set net [[$inst findITerm QN] getNet]
      }
    }
    set output_port [lindex [[[$inst findITerm Y] getNet] getBTerms] 0]
    if {$output_port eq "" || [$output_port getName] ne "scan_out\[$chain\]"} {
      utl::error FLW 918 "Chain $chain does not end on scan_out\[$chain\]."
    }
    if {$changes != $chain_latches} {
      utl::error FLW 919 "Chain $chain changes clock $changes times with $chain_latches lock-up latches."
    }
    if {$last in $first_stages} {
      utl::error FLW 920 "Chain $chain ends on the synchronizer first stage $last."
    }
    lappend lengths $length
    incr crossings $changes
    lappend lines [format "%-5d %6d %9d %7d  %-10s %s, %s" $chain $length $changes $chain_latches \
      [dict get $domain $first] $first $last]
  }
  set report [open $report_file w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]

  # Hold the chains to the balance and to the number of scan flip-flops
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set stitched [tcl::mathop::+ {*}$lengths]
  if {$longest - $shortest > 1 || $stitched != $flop_count} {
    utl::error FLW 921 "The chains hold $stitched of $flop_count scan flip-flops, $shortest to $longest a chain."
  }
  return [list $stitched $shortest $longest $crossings]
}
