# Timing model of the block in a one-cell top

set results $::env(MODEL_TIMING_RESULTS)
set corner $::env(MODEL_TIMING_CORNER)
set out $::env(MODEL_TIMING_DIR)
set view $::env(MODEL_TIMING_VIEW)
set here [file dirname [info script]]
source $here/ports.tcl

# Read the kit's cells for the drivers, then the model
foreach lib $::env(MODEL_TIMING_LIBS) {
  read_liberty $lib
}
read_liberty $results/bru_$corner.lib

# Write a top with the block's ports, each wired to the same pin of one instance
# The model lists the supplies as plain inputs without arcs. They are left out, as in the netlist.
set pins {}
foreach pin [get_lib_pins */bru/*] {
  if {[get_name $pin] ni {VDD VSS} && ![$pin is_pwr_gnd]} {
    lappend pins $pin
  }
}
set widths [dict create]
set directions [dict create]
foreach pin $pins {
  set name [get_name $pin]
  set width 0
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> name bit]} {
    set width [expr {$bit + 1}]
  }
  if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
    dict set widths $name $width
  }
  dict set directions $name [get_property $pin direction]
}
set netlist [open $out/top_$view.v w]
puts $netlist "module bru_top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $netlist "  [dict get $directions $name] $range$name;"
}
set connections {}
foreach name [dict keys $widths] {
  lappend connections ".$name\($name\)"
}
puts $netlist "  bru u_bru ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $out/top_$view.v
link_design bru_top
puts "model_timing: bru_$corner.lib with [llength $pins] signal pins in a one-cell top"

# Read the top's constraints with the block's insertion delay
source $out/anchors_$view.tcl
read_sdc $here/top.sdc
if {$view eq "nominal"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}
write_sdc -no_timestamp $out/model_$view.sdc
write_port_slacks $out/model_$view.rpt
