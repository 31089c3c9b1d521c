# Standard cells by unit
# make unit_images runs this under a virtual display (Debian package xvfb).

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# Units by instance prefix
# Synthesis is flat, so only registers, clock gates and the flow's own cells keep a hierarchical
# name. The datapath's own beat tags (stages A and M) and advance register are drawn with the rotator.
set unit_rules {
  u_store.*                       store
  u_datapath.u_crossbar.*         crossbar
  u_datapath.u_align.*            rotator
  u_datapath.u_rotate_subtract.*  rotator
  u_datapath.u_decompose.*        decomposer
  u_datapath.*                    rotator
  u_update.*                      update
  u_scheduler.*                   scheduler
  u_slot_control.*                scheduler
  u_registers.*                   register
  u_reg_cfg.*                     register
  u_reg_clk.*                     register
  u_digit_out.*                   other
  u_product_in.*                  other
  u_load_in.*                     other
  u_unload_out.*                  other
  u_rotation_in.*                 other
  u_reset_sync.*                  other
  u_cfg_reset_sync.*              other
  scan_*                          scan
  clkbuf_*                        clock
  delaybuf_*                      clock
  eco_clock*                      clock
  eco_branch*                     clock
}

# Highlight group, colour and legend of each unit
# This GUI has 16 highlight groups of fixed colours. The legend takes each colour as it is drawn
# at this scale, where a cell shows mostly its outline.
set unit_styles {
  store      0  #00ff00 "store and address generators"
  crossbar   1  #ffff00 "read crossbar"
  rotator    2  #00ffff "rotator (align, rotate-subtract)"
  decomposer 3  #ff00ff "decomposer"
  update     4  #ff0000 "update"
  scheduler  8  #ffa500 "slot scheduler, slot control"
  register   11 #20b0b0 "register port"
  scan       12 #ffc0cb "scan (port buffers, lock-up, shift hold)"
  clock      7  #6060ff "clock tree and clock gates"
  other      14 #9050d0 "other (stream ports, reset synchronizers)"
}

# Name the units of named cells
# Fill, tap and decap cells are left out, and macros join the graph without being coloured.
puts "Naming units"
set cells {}
set rule_count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ne "CORE" && $type ne "BLOCK"} {
    continue
  }
  if {$type eq "CORE"} {
    lappend cells $inst
  }
  if {[string match ICG* [$master getName]]} {
    set unit($inst) clock
    continue
  }
  set name [$inst getName]
  foreach {pattern rule_unit} $unit_rules {
    if {[string match $pattern $name]} {
      set unit($inst) $rule_unit
      dict incr rule_count $pattern
      break
    }
  }
}

# Stop on a prefix that matches nothing
foreach {pattern rule_unit} $unit_rules {
  if {![dict exists $rule_count $pattern]} {
    error "images_units: no instance matches $pattern ($rule_unit)"
  }
}
puts "  [array size unit] named cells and macros of [llength $cells] standard cells"

# Build the cell graph
# A clock net makes its driver a clock cell. Scan inputs and enables, and the scan_out ports,
# count as loads of the scan unit.
puts "Reading connections"
set clock_nets 0
foreach net [$block getNets] {
  set sig_type [$net getSigType]
  if {$sig_type eq "POWER" || $sig_type eq "GROUND"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal]} {
      lappend loads $inst [[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads scan_port SO
    }
  }
  if {$driver eq ""} {
    continue
  }
  if {$sig_type eq "CLOCK"} {
    incr clock_nets
    if {![info exists unit($driver)]} {
      set unit($driver) clock
    }
    continue
  }
  foreach {load pin} $loads {
    lappend fanout($driver) $load $pin
    lappend fanin($load) $driver {}
  }
}
puts "  $clock_nets clock nets"

# Spread units through unnamed cells, one logic level a wave
# Each cell takes the unit that most of its labelled neighbours carry. Clock cells cast no vote,
# so that the enable logic of a clock gate stays with the unit that controls it.
proc spread {graph_name label_name cells} {
  upvar $graph_name graph $label_name label
  set pending {}
  foreach cell $cells {
    if {![info exists label($cell)]} {
      lappend pending $cell
    }
  }
  set waves 0
  while {1} {
    set found {}
    set waiting {}
    foreach cell $pending {
      set votes [dict create]
      if {[info exists graph($cell)]} {
        foreach {neighbour pin} $graph($cell) {
          if {$pin eq "SI" || $pin eq "SE" || $pin eq "SO"} {
            dict incr votes scan
          } elseif {[info exists label($neighbour)] && $label($neighbour) ne "clock"} {
            dict incr votes $label($neighbour)
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend waiting $cell
        continue
      }
      set best ""
      set best_count 0
      foreach candidate [lsort [dict keys $votes]] {
        if {[dict get $votes $candidate] > $best_count} {
          set best $candidate
          set best_count [dict get $votes $candidate]
        }
      }
      lappend found $cell $best
    }
    if {[llength $found] == 0} {
      return $waves
    }
    foreach {cell best} $found {
      set label($cell) $best
    }
    set pending $waiting
    incr waves
  }
}

# Label by the cells driven, then by the drivers
# Logic normally belongs to the unit whose registers it feeds. The scheduler's issue decisions and
# the update's sums are registered only inside the store and the datapath's beat tags, so logic
# fed from the scheduler or the update that ends there is drawn in the feeding unit instead.
puts "Spreading units"
set fed_across {store/scheduler store/update rotator/scheduler}
array set loads_unit [array get unit]
array set drivers_unit [array get unit]
set waves [spread fanout loads_unit $cells]
puts "  $waves waves towards the loads"
set waves [spread fanin drivers_unit $cells]
puts "  $waves waves towards the drivers"
set unattributed {}
foreach cell $cells {
  if {[info exists unit($cell)]} {
    continue
  }
  set by_load [expr {[info exists loads_unit($cell)] ? $loads_unit($cell) : ""}]
  set by_driver [expr {[info exists drivers_unit($cell)] ? $drivers_unit($cell) : ""}]
  if {"$by_load/$by_driver" in $fed_across} {
    set unit($cell) $by_driver
  } elseif {$by_load ne ""} {
    set unit($cell) $by_load
  } elseif {$by_driver ne ""} {
    set unit($cell) $by_driver
  } else {
    lappend unattributed $cell
  }
}

# Highlight each unit
puts "Highlighting"
set unit_group [dict create]
foreach {key group colour text} $unit_styles {
  dict set unit_group $key $group
}
set unit_cells [dict create]
foreach cell $cells {
  if {[info exists unit($cell)]} {
    dict incr unit_cells $unit($cell)
    gui::highlight_inst [$cell getName] [dict get $unit_group $unit($cell)]
  }
}
foreach {key group colour text} $unit_styles {
  puts [format "  %-10s group %2d %6d cells" $key $group [expr {[dict exists $unit_cells $key] ? [dict get $unit_cells $key] : 0}]]
}
puts [format "  %-10s          %6d cells" unattributed [llength $unattributed]]

# Frame the die and show only cells and macros
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true

# Write the legend into the notch
if {![info exists ::env(BRU_RUN)] || $::env(BRU_RUN) eq ""} {
  error "images_units: BRU_RUN must name the run that built the database"
}
set x [expr {0.53 * $width}]
set y [expr {0.965 * $height}]
set step [expr {0.04 * $height}]
gui::add_label $x $y "bru, run $::env(BRU_RUN), 6_final.odb" "left center" white 16
foreach {key group colour text} $unit_styles {
  set y [expr {$y - $step}]
  gui::add_label $x $y $text "left center" $colour 16
}
if {[llength $unattributed] > 0} {
  set y [expr {$y - $step}]
  gui::add_label $x $y "grey, no unit found" "left center" #a0a0a0 16
}
set y [expr {$y - $step}]
gui::add_label $x $y "macros outlined, fill cells hidden" "left center" #a0a0a0 16

# Save the picture
save_image -area [list 0 0 $width $height] -width 1000 $::env(REPORTS_DIR)/6_final_units.png
exit
