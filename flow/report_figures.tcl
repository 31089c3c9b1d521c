# Final-run figures

# Draw the congestion heat map of a routed copy
# The main session starts this one under a virtual display, because under the GUI the exit status
# of a script is always 0.
if {[info exists ::env(BRU_FIGURES_IMAGE)]} {
  read_db $::env(BRU_FIGURES_ROUTED)
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $::env(BRU_FIGURES_REGION) -width 1200 $::env(BRU_FIGURES_IMAGE)
  exit
}
set script [file normalize [info script]]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the database and the functional constraints
set database $::env(BRU_FIGURES_DB)
puts "figures: reading $database"
read_db $database
set ::clock_tree_built 1
read_sdc $::env(BRU_FLOW)/constraints/bru_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set output [expr {[info exists ::env(BRU_FIGURES_DIR)] ? $::env(BRU_FIGURES_DIR) : $::env(REPORTS_DIR)}]
file mkdir $output

set failures {}
set results {}

proc verdict {name passed text} {
  global failures
  if {$passed} {
    puts "figures: PASS $name: $text"
  } else {
    puts "figures: FAIL $name: $text"
    lappend failures $name
  }
}

proc json_list {items} {
  return "\[[join $items {, }]\]"
}

proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "\"$key\": $value"
  }
  return "{[join $fields {, }]}"
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Count the standard cells and the SLVT share
# Fill and decap are CORE SPACER in the ASAP7 LEF, taps CORE WELLTAP, so both classes are left out.
set cells 0
set slvt 0
set tie_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {![$inst isPlaced]} {
    continue
  }
  incr cells
  if {[string match CORE_TIE* $type]} {
    incr tie_cells
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_limit 32.0
if {$cells == 0} {
  verdict slvt_share 0 "no placed standard cell"
  set slvt_pct null
} else {
  set slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]
  verdict slvt_share [expr {$slvt_pct <= $slvt_limit}] \
    "$slvt of $cells placed cells are SLVT ($slvt_pct%, limit $slvt_limit%)"
}
dict set results slvt [json_object [list cells $cells slvt_cells $slvt tie_cells $tie_cells \
  slvt_pct $slvt_pct limit_pct $slvt_limit]]

# Route globally with the flow's layers and adjustments
# The congestion and the wire parasitics both come from this route, so the region figures and the
# stage slacks describe the same wires. Clock nets are routed too once the tree exists.
source $::env(BRU_FLOW)/pre_global_route.tcl
set congestion_markers $output/congestion_markers.rpt
puts "figures: global route"
global_route -allow_congestion -congestion_report_file $congestion_markers

# Read the extracted parasitics, or estimate them from the global route
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics [json_string "spef $spef"]
} else {
  estimate_parasitics -global_routing
  set parasitics [json_string "global route estimate"]
}
dict set results parasitics $parasitics

# Measure the clock arrival at every register and macro clock pin
# The late arrival of the clock's rising edge is read at each corner, through the clock gates.
# The specification states no skew or insertion target, so these figures carry no bar.
set clock_figures {}
foreach clock_name {clk cfg_clk} {
  set clock_sinks [all_registers -clock $clock_name -clock_pins]
  set sink_names [lmap pin $clock_sinks {get_full_name $pin}]

  # Add the macro clock pins that this clock reaches
  set macro_pins 0
  foreach macro [get_cells -quiet -filter "ref_name == fakeram_256x128" *] {
    foreach pin [get_pins -of_objects $macro] {
      if {![get_property $pin is_clock]
          || $clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
      }
      incr macro_pins
      if {[get_full_name $pin] ni $sink_names} {
        lappend clock_sinks $pin
      }
    }
  }
  if {[llength $clock_sinks] == 0} {
    verdict "clock_$clock_name" 0 "no register clock pin reached by $clock_name"
    continue
  }

  # Look for a buffer or inverter driving the sinks
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $clock_sinks] -filter "direction == output"]
  set tree_cells 0
  foreach driver $drivers {
    set library_cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
    if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      incr tree_cells
    }
  }

  set corners {}
  foreach scene [get_scenes] {
    set arrivals {}
    set missing 0
    foreach pin $clock_sinks {
      sta::redirect_string_begin
      report_arrival -scene $scene -digits 3 $pin
      set text [sta::redirect_string_end]
      if {[regexp "\\($clock_name \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late] \
          || [regexp "\\($clock_name \\^\\) r ---:--- f \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
        lappend arrivals $late
      } else {
        incr missing
      }
    }
    if {[llength $arrivals] == 0 || $missing > 0} {
      verdict "clock_${clock_name}_$scene" 0 "$missing of [llength $clock_sinks] clock pins have no arrival"
      continue
    }
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$most - $least}]
    puts [format "figures: clock %s %s: %d pins (%d macros), insertion min %.1f max %.1f mean %.1f ps, skew %.1f ps" \
      $clock_name $scene [llength $arrivals] $macro_pins $least $most $mean $skew]
    lappend corners $scene [json_object [list pins [llength $arrivals] \
      min_ps [format %.1f $least] max_ps [format %.1f $most] mean_ps [format %.1f $mean] \
      skew_ps [format %.1f $skew]]]
  }

  if {$tree_cells == 0} {
    verdict "clock_tree_$clock_name" 0 \
      "no clock tree: no buffer or inverter drives the [llength $clock_sinks] clock pins of $clock_name"
  } else {
    puts "figures: REPORT clock $clock_name: $tree_cells tree drivers at the sinks, no target in the specification"
  }
  lappend clock_figures $clock_name [json_object [list macro_pins $macro_pins tree_drivers $tree_cells target null \
    corners [json_object $corners]]]
}
dict set results clocks [json_object $clock_figures]

# Report the worst setup slack of each rotator stage, slow corner
# The patterns are the stage registers of the RTL. A pattern that matches nothing fails its stage.
set stages {
  X {u_datapath.u_crossbar.x_* u_datapath.u_crossbar.held_plain_q*}
  L {u_datapath.u_align.l_*}
  R {u_datapath.u_rotate_subtract.r_*}
  D {u_datapath.u_decompose.d_*}
  O {u_digit_out.port_data* u_digit_out.entry_q* u_digit_out.valid_q*}
}
set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
set stage_figures {}
foreach {stage patterns} $stages {
  set members {}
  set unmatched {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $registers $pattern]
    if {[llength $matched] == 0} {
      lappend unmatched $pattern
    }
    lappend members {*}$matched
  }
  if {[llength $unmatched] > 0} {
    verdict "stage_$stage" 0 "[join $unmatched {, }] match no register"
    continue
  }
  set paths [find_timing_paths -path_delay max -scenes slow -to [get_cells $members] -group_path_count 1]
  if {[llength $paths] == 0} {
    verdict "stage_$stage" 0 "no timed path to its [llength $members] registers"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  verdict "stage_$stage" [expr {$slack >= 0}] [format "worst setup slack %.1f ps at %s from %s (%d registers)" \
    $slack $endpoint $startpoint [llength $members]]
  lappend stage_figures $stage [json_object [list registers [llength $members] \
    slack_ps [format %.1f $slack] endpoint [json_string $endpoint] startpoint [json_string $startpoint]]]
}
dict set results stages [json_object $stage_figures]

# Bound the crossbar, align, rotate-subtract and decompose registers
# Their logic carries no unit name in the flat netlist, so the registers of each unit set the region.
set region_patterns {u_datapath.u_crossbar.* u_datapath.u_align.* u_datapath.u_rotate_subtract.* \
  u_datapath.u_decompose.*}
set x_low 1e18
set y_low 1e18
set x_high -1e18
set y_high -1e18
set region_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $region_patterns {
    if {[string match $pattern $name]} {
      set box [$inst getBBox]
      set x_low [expr {min($x_low, [$box xMin])}]
      set y_low [expr {min($y_low, [$box yMin])}]
      set x_high [expr {max($x_high, [$box xMax])}]
      set y_high [expr {max($y_high, [$box yMax])}]
      incr region_cells
      break
    }
  }
}

# Sum capacity, usage and overflow per layer inside the region
set grid [$block getGCellGrid]
if {$region_cells == 0} {
  verdict congestion 0 "no cell of the rotator and crossbar units found"
} elseif {$grid eq "NULL"} {
  verdict congestion 0 "the global router left no gcell grid"
} else {
  set region [list [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_low] \
    [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $y_high]]
  puts [format "figures: region of %d cells, (%.2f %.2f) to (%.2f %.2f) um" $region_cells {*}$region]
  set column_low [$grid getXIdx $x_low]
  set column_high [$grid getXIdx [expr {$x_high - 1}]]
  set row_low [$grid getYIdx $y_low]
  set row_high [$grid getYIdx [expr {$y_high - 1}]]
  set layer_figures {}
  set total_overflow 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set capacity 0
    set usage 0
    set overflow 0
    set overflow_cells 0
    set peak 0.0
    for {set column $column_low} {$column <= $column_high} {incr column} {
      for {set row $row_low} {$row <= $row_high} {incr row} {
        set cell_capacity [$grid getCapacity $layer $column $row]
        set cell_usage [$grid getUsage $layer $column $row]
        set capacity [expr {$capacity + $cell_capacity}]
        set usage [expr {$usage + $cell_usage}]
        if {$cell_usage > $cell_capacity} {
          set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
          incr overflow_cells
        }
        if {$cell_capacity > 0} {
          set peak [expr {max($peak, 100.0 * $cell_usage / $cell_capacity)}]
        }
      }
    }
    if {$capacity == 0} {
      continue
    }
    set used_pct [expr {100.0 * $usage / $capacity}]
    puts [format "figures: %s usage %.1f%% (peak gcell %.1f%%), overflow %g in %d gcells" \
      [$layer getName] $used_pct $peak $overflow $overflow_cells]
    set total_overflow [expr {$total_overflow + $overflow}]
    lappend layer_figures [$layer getName] [json_object [list usage_pct [format %.2f $used_pct] \
      peak_pct [format %.1f $peak] overflow $overflow overflow_gcells $overflow_cells]]
  }
  verdict congestion [expr {$total_overflow == 0}] \
    [format "overflow %g over the rotator and crossbar region (target 0)" $total_overflow]

  # Save the heat map of the region
  set image $output/congestion_rotator.png
  set routed $output/figures_route.odb
  file delete $image
  write_db $routed
  set ::env(BRU_FIGURES_IMAGE) $image
  set ::env(BRU_FIGURES_ROUTED) $routed
  set ::env(BRU_FIGURES_REGION) $region
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  puts "figures: drawing the heat map"
  catch {exec xvfb-run -a -s "-screen 0 1400x1400x24" $openroad -gui -exit -no_init -threads 1 -no_splash \
    $script >@ stdout 2>@ stderr}
  unset ::env(BRU_FIGURES_IMAGE)
  if {[file exists $image]} {
    puts "figures: heat map $image"
  } else {
    verdict congestion_image 0 "no heat map written (xvfb-run and the OpenROAD GUI are needed)"
    set image ""
  }
  if {![file exists $congestion_markers]} {
    set congestion_markers ""
  }
  dict set results congestion [json_object [list region_um [json_list $region] cells $region_cells \
    gcells [json_list [list $column_low $row_low $column_high $row_high]] overflow $total_overflow \
    layers [json_object $layer_figures] image [json_string $image] markers [json_string $congestion_markers]]]
}

# Write the figures
dict set results database [json_string $database]
dict set results failures [json_list [lmap name $failures {json_string $name}]]
set json $output/figures.json
set channel [open $json w]
puts $channel [json_object $results]
close $channel
puts "figures: wrote $json"

if {[llength $failures] > 0} {
  puts "figures: [llength $failures] failed: [join $failures {, }]"
  exit 1
}
puts "figures: all passed"
exit 0
