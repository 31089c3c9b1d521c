# Hand-off constraints of one mode and corner

set results $::env(HANDOFF_RESULTS)
set spef $::env(HANDOFF_SPEF)
set source_sdc $::env(HANDOFF_SDC)
set output $::env(HANDOFF_OUTPUT)
set corner $::env(HANDOFF_CORNER)
set arrival_script /opt/signoff/sdc.tcl
set corner_names {slow SS typ TT fast FF}

# Read the routed block
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $results/6_final.v
link_design bru
read_spef $spef
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "the session's time unit is [sta::unit_scale time] s, not 1 ps as in the constraints"
}

# Read the committed constraints with the built tree
set ::clock_tree_built 1
read_sdc $source_sdc

# Find the budget references
# The constraints keep each answer of at_mean_arrival in a variable and splice it into the port
# delays. The answer is asked for again here, on the same timing, and its register's clock arrival
# is what a number has to carry in place of the reference pin.
set input [open $source_sdc]
set lines [split [read -nonewline $input] \n]
close $input
set references {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    set words [at_mean_arrival $clock]
    if {[info exists ::$variable] && [set ::$variable] ne $words} {
      error "at_mean_arrival $clock gives $words now, but the constraints read [set ::$variable]"
    }
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      error "at_mean_arrival $clock gives no reference pin ($words): is the tree built and propagated?"
    }
    set pin [lindex $words $index+1]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict set references $variable [dict create clock $clock pin [get_full_name $pin] late $late early $early]
    puts [format "handoff_sdc: %s at %s, late %.3f early %.3f ps" $clock [get_full_name $pin] $late $early]
  }
}
if {[dict size $references] == 0} {
  error "$source_sdc calls at_mean_arrival nowhere"
}

# Write one delay command with the reference folded into its number
proc resolved_delay {indent command reference side value rest} {
  set arrival [dict get $reference [expr {$side eq "max" ? "late" : "early"}]]
  if {$command eq "set_input_delay"} {
    set delay [expr {$value + $arrival}]
  } else {
    set delay [expr {$value - $arrival}]
  }
  return [format "%s%s -clock %s -%s %.3f %s" $indent $command [dict get $reference clock] $side $delay $rest]
}

# Resolve every use of the arrival script
set names [join [dict keys $references] |]
set delay_pattern [string map [list NAMES $names] {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(NAMES)\s+(.*)$}]
set use_pattern [string map [list NAMES $names] {at_mean_arrival|mean_clock_arrival|clock_arrival|\$\{?(NAMES)\M}]
set written {}
set resolved 0
foreach line $lines {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
    if {$file ne $arrival_script} {
      error "$source_sdc sources $file, which the hand-off cannot resolve"
    }
    lappend written "# Budget references at [dict get $corner_names $corner] with propagated clocks, the registers nearest the mean"
  } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    set reference [dict get $references $variable]
    lappend written [format "# %s: %s, clock arrival %.3f ps late and %.3f ps early" $clock \
      [dict get $reference pin] [dict get $reference late] [dict get $reference early]]
  } elseif {[regexp $delay_pattern $line -> indent command variable arguments]} {
    if {![regexp {^(?:-(max|min)\s+)?(-?[0-9]+(?:\.[0-9]+)?)\s+(\S.*)$} $arguments -> side value rest]
        || [regexp {(^|\s)-} $rest]} {
      error "unresolved delay options in: $line"
    }
    set reference [dict get $references $variable]
    set sides [expr {$side eq "" ? {max min} : [list $side]}]
    foreach side $sides {
      lappend written [resolved_delay $indent $command $reference $side $value $rest]
    }
    incr resolved
  } elseif {[regexp $use_pattern $line]} {
    error "a use of the arrival script that the hand-off cannot resolve: $line"
  } else {
    lappend written $line
  }
}

# Write the file under its header
set title [lindex $lines 0]
set channel [open $output w]
puts $channel "$title, hand-off constraints at [dict get $corner_names $corner] ($corner)"
puts $channel "# Written by flow/handoff_sdc.tcl from $source_sdc on run $::env(HANDOFF_RUN)"
puts $channel "# Results $results"
puts $channel "# Netlist 6_final.v sha256 $::env(HANDOFF_NETLIST_SHA256)"
puts $channel "# Parasitics [file tail $spef] sha256 $::env(HANDOFF_SPEF_SHA256)"
puts $channel "# Set clock_tree_built to 1 before reading this file. Its port delays hold the arrival of the"
puts $channel "# propagated clocks at this corner, so with ideal clocks every port would be timed wrongly."
puts $channel ""
puts $channel [join $written \n]
close $channel
puts "handoff_sdc: $resolved delay commands resolved into $output"
