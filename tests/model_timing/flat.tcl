# Flat timing of the routed block

set results $::env(MODEL_TIMING_RESULTS)
set out $::env(MODEL_TIMING_DIR)
source [file join [file dirname [info script]] ports.tcl]

# Read the netlist and its parasitics
foreach lef $::env(MODEL_TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(MODEL_TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $results/6_final.v
link_design bru
read_spef $results/6_final.spef

# Check that every driver of a net has parasitics
# The tree's dummy loads drive no net, so they are the only drivers that may go without.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set report [open $out/annotation.rpt]
set found {}
set listed 0
set unannotated 0
foreach line [split [read $report] \n] {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers} $line -> count]} {
    lappend found $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    incr listed
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] ne "NULL"} {
      incr unannotated
    }
  }
}
close $report
if {[llength $found] != 2 || [tcl::mathop::+ {*}$found] != $listed} {
  error "unexpected parasitic annotation report $out/annotation.rpt"
}
if {$unannotated > 0} {
  error "$unannotated drivers of nets have no parasitics (see $out/annotation.rpt)"
}
puts "model_timing: parasitics on every driven net, $listed drivers of no net without"

# Read the functional constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(MODEL_TIMING_SDC)
write_sdc -no_timestamp $out/flat.sdc

# Write the budget reference of each clock
# The constraints count each budget from the register nearest the mean clock arrival. Its late
# arrival anchors the maximum delays and its early arrival the minimum delays.
proc write_anchors {file_name references} {
  set anchors [open $file_name w]
  dict for {clock pin} $references {
    if {$pin eq ""} {
      set late 0.0
      set early 0.0
    } else {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
    }
    puts $anchors [format "set insertion(%s,late) %.3f" $clock $late]
    puts $anchors [format "set insertion(%s,early) %.3f" $clock $early]
    puts [format "model_timing: %s budget reference late %.3f early %.3f" $clock $late $early]
  }
  close $anchors
}

set references {}
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set index [lsearch -exact $words -reference_pin]
  dict set references [get_name $clock] [expr {$index < 0 ? "" : [lindex $words $index+1]}]
}
write_anchors $out/anchors_ocv.tcl $references
write_port_slacks $out/flat_ocv.rpt

# Time again without on-chip variation
# Every derate that the constraints set is set again to 1, as the written constraints list them.
set written [open $out/flat.sdc]
foreach line [split [read $written] \n] {
  if {[regsub {^(set_timing_derate .*-(early|late)) [0-9.]+} $line {\1 1.0} nominal]} {
    eval $nominal
  }
}
close $written
write_anchors $out/anchors_nominal.tcl $references
write_port_slacks $out/flat_nominal.rpt

# Write the clock latency at each reset synchronizer's first stage
# The model's setup arc from a reset port holds this latency, which the block's bound leaves out. The
# model counts it from its clock pin, so the latency is taken from the latest load of the clock port's
# net, past the delay of the port's driving cell.
set latencies [open $out/latency_nominal.rpt w]
foreach name {rst_n cfg_rst_n} {
  set ends [find_timing_paths -from [get_ports $name] -path_delay max]
  if {[llength $ends] == 0} {
    error "no setup path from $name"
  }
  set end [lindex $ends 0]
  set clock_pin [get_property $end endpoint_clock_pin]
  set clock_port [get_full_name [lindex [get_property [get_property $end endpoint_clock] sources] 0]]
  set load_arrivals [lmap pin [get_pins -of_objects [get_nets $clock_port]] {get_property $pin arrival_max_rise}]
  if {[llength $load_arrivals] == 0} {
    error "the net of clock port $clock_port has no load"
  }
  set latency [expr {[get_property $clock_pin arrival_max_rise] - [tcl::mathfunc::max {*}$load_arrivals]}]
  puts $latencies [format "latency %s %s %.3f" $name [get_full_name $clock_pin] $latency]
  puts [format "model_timing: %s first stage %s, clock latency %.3f" $name [get_full_name $clock_pin] $latency]
}
close $latencies
