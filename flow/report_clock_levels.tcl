# Clock insertion by level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
suppress_message STA 1010

set database $::env(BRU_CLOCK_DATABASE)
set spef [expr {[info exists ::env(BRU_CLOCK_SPEF)] ? $::env(BRU_CLOCK_SPEF) : ""}]
set output $::env(BRU_CLOCK_DIR)
set clock_name clk
set started [clock seconds]

# Check the session
if {[llength $::env(CORNERS)] != 1} {
  error "clock_levels: one corner a session, CORNERS is '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set constraints $::env(BRU_FLOW)/constraints/bru_func.sdc
foreach input [concat [list $database $constraints] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file exists $input]} {
    error "clock_levels: $input missing"
  }
}
file mkdir $output
set stem [file rootname [file tail $database]]

# Read the database, the functional constraints and the parasitics
puts "clock_levels: $stem at $corner, reading $database"
read_db $database
set ::clock_tree_built 1
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  # Rebuild the global route from the guides in the database
  source $::env(BRU_FLOW)/pre_global_route.tcl
  source $::env(BRU_FLOW)/global_route_restore.tcl
  set segments $output/clock_levels_${stem}_$corner.segments
  if {[bru_write_guide_segments $segments] == 0} {
    error "clock_levels: $database holds no global-route guides and no SPEF was given"
  }
  read_global_route_segments $segments
  estimate_parasitics -global_routing
  set parasitics "global route estimate, routes rebuilt from the database guides"
}
puts "clock_levels: parasitics $parasitics"

# Refuse clock nets without parasitics
# An unannotated clock net is timed as a bare pin load, which would make its level look free. The
# tree's dummy loads drive nothing and are listed as unannotated, so only drivers with loads count.
set block [ord::get_db_block]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  set term [sta::sta_to_db_pin [sta::find_pin $driver]]
  set net [expr {$term eq "NULL" || $term eq "" ? "NULL" : [$term getNet]}]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 1} {
    lappend unannotated [$net getName]
  }
}
if {[llength $unannotated] > 0} {
  error "clock_levels: [llength $unannotated] clock nets have no parasitics, first [lindex $unannotated 0]"
}

# Name a database object as the timer does
proc sta_name {name} {
  return [string map {\\ ""} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Walk up from a clock net to the port, returning the tree cells from the port down
set chain_of_net {}
proc chain {net} {
  global chain_of_net clock_name
  set key [$net getName]
  if {[dict exists $chain_of_net $key]} {
    return [dict get $chain_of_net $key]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $clock_name] < 0} {
      error "clock_levels: clock net [$net getName] has no driver"
    }
    set cells {}
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {![regexp {^(BUF|HB|ICG)} $master] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clock_levels: [$inst getName] ($master) on the clock path is not a buffer or clock gate"
    }
    set cells [concat [chain [$input getNet]] [list $inst]]
  }
  dict set chain_of_net $key $cells
  return $cells
}

# Read the arrival of the rising clock edge at a pin, late and early
set arrival_of {}
proc arrival {name} {
  global arrival_of
  if {![dict exists $arrival_of $name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "clock_levels: no pin $name"
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {abs($late) > 1e6 || abs($early) > 1e6} {
      error "clock_levels: $name has no clock arrival"
    }
    dict set arrival_of $name [list $late $early]
  }
  return [dict get $arrival_of $name]
}

proc late {name} {
  return [lindex [arrival $name] 0]
}

proc pin_names {inst} {
  set name [sta_name [$inst getName]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [list $name/CLK $name/GCLK]
  }
  return [list $name/A $name/Y]
}

proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match delaybuf_* [$inst getName]]} {
    return delay
  }
  return buffer
}

# Split each register's insertion into its parts
# Each cell's part runs from its input to the input of the next cell, so it holds the wire that
# the cell drives. The last buffer's output wire is the leaf wire.
set parts {port above delay gate under leaf}
set rows {}
set macros 0
set sink_pins {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {[[[$term getInst] getMaster] isBlock]} {
    incr macros
    continue
  }
  set name [get_full_name $pin]
  set cells [chain [$term getNet]]
  if {[llength $cells] == 0} {
    error "clock_levels: $name is clocked straight from the port"
  }
  set gated [expr {"gate" in [lmap cell $cells {kind $cell}]}]
  set last_gate -1
  set index 0
  foreach cell $cells {
    if {[kind $cell] eq "gate"} {
      set last_gate $index
    }
    incr index
  }
  set split [dict create port [late [lindex [pin_names [lindex $cells 0]] 0]] above 0.0 delay 0.0 gate 0.0 under 0.0 leaf 0.0]
  set levels [dict create above 0 delay 0 gate 0 under 0]
  for {set index 0} {$index < [llength $cells]} {incr index} {
    set cell [lindex $cells $index]
    lassign [pin_names $cell] input cell_output
    if {$index + 1 < [llength $cells]} {
      set part [expr {[late [lindex [pin_names [lindex $cells [expr {$index + 1}]]] 0]] - [late $input]}]
    } else {
      set part [expr {[late $cell_output] - [late $input]}]
      dict set split leaf [expr {[late $name] - [late $cell_output]}]
    }
    set group [kind $cell]
    if {$group eq "buffer"} {
      set group [expr {$gated && $index < $last_gate ? "above" : "under"}]
    }
    dict set split $group [expr {[dict get $split $group] + $part}]
    dict incr levels $group
  }
  set gate [expr {$gated ? [sta_name [[lindex $cells $last_gate] getName]] : "ungated"}]
  lappend rows [list $name $gate [late $name] $split $levels $cells]
  dict lappend sink_pins $gate $term
}
puts "clock_levels: [llength $rows] register clock pins of $clock_name split, $macros macro clock pins left out"

# Check that the parts add up to the insertion
foreach row $rows {
  lassign $row name gate total split
  set sum [tcl::mathop::+ {*}[lmap part $parts {dict get $split $part}]]
  if {abs($sum - $total) > 0.01} {
    error "clock_levels: the parts of $name add up to $sum ps, not $total"
  }
}

proc stats {values} {
  if {[llength $values] == 0} {
    return [list 0 0 0]
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc cell_text {values} {
  lassign [stats $values] mean least most
  return [format "%5.1f %5.1f %5.1f" $mean $least $most]
}

set lines [list "Clock $clock_name insertion at $corner, late rising edge in ps ($parasitics)" \
  "Database $database, constraints $constraints with propagated clocks" ""]

# Tabulate the parts for the gated and ungated branches
lappend lines "Parts of the insertion, mean min max in ps"
lappend lines [format "%-8s %6s  %-17s %-17s %-17s %-17s %-17s %-17s %-17s" branch sinks \
  "port to root" "tree above gate" "delay buffers" "clock gate" "under gate/root" "leaf wire" total]
foreach class {gated ungated} {
  set members [lmap row $rows {expr {([lindex $row 1] eq "ungated") == ($class eq "ungated") ? $row : [continue]}}]
  set fields [list [format "%-8s %6d " $class [llength $members]]]
  foreach part $parts {
    lappend fields [cell_text [lmap row $members {dict get [lindex $row 3] $part}]]
  }
  lappend fields [cell_text [lmap row $members {lindex $row 2}]]
  lappend lines [join $fields "  "]
}
lappend lines ""
lappend lines "Buffer levels on the path, mean min max"
lappend lines [format "%-8s  %-17s %-17s %-17s %-17s" branch "tree above gate" "delay buffers" "clock gates" "under gate/root"]
foreach class {gated ungated} {
  set members [lmap row $rows {expr {([lindex $row 1] eq "ungated") == ($class eq "ungated") ? $row : [continue]}}]
  set fields [list [format "%-8s" $class]]
  foreach group {above delay gate under} {
    lappend fields [cell_text [lmap row $members {dict get [lindex $row 4] $group}]]
  }
  lappend lines [join $fields "  "]
}

# Tabulate each branch with its root against the centre of its registers
lappend lines ""
lappend lines "Branches, means in ps; cells counts the buffers and gates on the path, offset is the distance from the gate (or the ungated root) to the centroid of its registers and span the width plus height of their box, in um"
lappend lines [format "%-44s %5s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s" branch sinks port above delay gate under leaf total cells offset span]
set dbu [$block getDbUnitsPerMicron]
foreach gate [lsort [dict keys $sink_pins]] {
  set members [lmap row $rows {expr {[lindex $row 1] eq $gate ? $row : [continue]}}]
  set terms [dict get $sink_pins $gate]
  set x 0.0
  set y 0.0
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [$term getAvgXY] found tx ty
    set x [expr {$x + $tx / double([llength $terms])}]
    set y [expr {$y + $ty / double([llength $terms])}]
    lappend xs $tx
    lappend ys $ty
  }
  if {$gate eq "ungated"} {
    set root ""
    foreach cell [lindex $members 0 5] {
      if {[kind $cell] eq "buffer"} {
        set root $cell
        break
      }
    }
  } else {
    set root [lindex [lmap cell [lindex $members 0 5] {expr {[sta_name [$cell getName]] eq $gate ? $cell : [continue]}}] 0]
  }
  lassign [centre $root] rx ry
  set offset [expr {(abs($rx - $x) + abs($ry - $y)) / $dbu}]
  set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / $dbu}]
  set fields [list [format "%-44s %5d" $gate [llength $members]]]
  foreach part $parts {
    lappend fields [format %6.1f [lindex [stats [lmap row $members {dict get [lindex $row 3] $part}]] 0]]
  }
  lappend fields [format %6.1f [lindex [stats [lmap row $members {lindex $row 2}]] 0]]
  lappend fields [format %6.1f [lindex [stats [lmap row $members {tcl::mathop::+ {*}[dict values [lindex $row 4]]}]] 0]]
  lappend fields [format "%6.1f %6.1f" $offset $span]
  lappend lines [join $fields " "]
}

# Tabulate what each level of the tree buys
# Levels are counted from the port for the gates' own tree and the ungated branch, and from the
# gate for the gated branches. A level's delay runs from its input to its loads' inputs.
proc level_table {title cells_by_level} {
  global dbu
  set lines [list "" $title [format "%5s %6s %-26s %7s %9s %8s %9s %9s" level cells kinds fanout "fanout 1" delay centroid farthest]]
  foreach level [lsort -integer [dict keys $cells_by_level]] {
    set cells [lsort -unique [dict get $cells_by_level $level]]
    set kinds {}
    set fanouts {}
    set single 0
    set delays {}
    set offsets {}
    set farthest {}
    foreach cell $cells {
      dict incr kinds [kind $cell]
      lassign [pin_names $cell] input cell_output
      set net [[$cell findITerm [expr {[kind $cell] eq "gate" ? "GCLK" : "Y"}]] getNet]
      set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      lappend fanouts [llength $loads]
      if {[llength $loads] == 1} {
        incr single
      }
      lassign [centre $cell] cx cy
      set x 0.0
      set y 0.0
      set far 0.0
      set arrivals {}
      foreach term $loads {
        lassign [$term getAvgXY] found tx ty
        set x [expr {$x + $tx / double([llength $loads])}]
        set y [expr {$y + $ty / double([llength $loads])}]
        set far [expr {max($far, abs($tx - $cx) + abs($ty - $cy))}]
        lappend arrivals [late [sta_name "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
      }
      lappend delays [expr {[lindex [stats $arrivals] 0] - [late $input]}]
      lappend offsets [expr {(abs($x - $cx) + abs($y - $cy)) / $dbu}]
      lappend farthest [expr {$far / $dbu}]
    }
    set kind_text [join [lmap {name number} $kinds {string cat $number " " $name}] ", "]
    lappend lines [format "%5d %6d %-26s %7.1f %9d %8.1f %9.1f %9.1f" $level [llength $cells] $kind_text \
      [lindex [stats $fanouts] 0] $single [lindex [stats $delays] 0] [lindex [stats $offsets] 0] [lindex [stats $farthest] 0]]
  }
  return $lines
}

set above_levels {}
set under_levels {}
set ungated_levels {}
foreach row $rows {
  lassign $row name gate total split levels cells
  set level 0
  set below 0
  foreach cell $cells {
    incr level
    if {$gate eq "ungated"} {
      dict lappend ungated_levels $level $cell
    } elseif {$below} {
      dict lappend under_levels $below $cell
      incr below
    } else {
      dict lappend above_levels $level $cell
      if {[sta_name [$cell getName]] eq $gate} {
        set below 1
      }
    }
  }
}
lappend lines "" "Levels: delay is the mean from a cell's input to its loads' inputs (ps); centroid is the mean distance from a cell to the centroid of its loads, farthest the mean distance to its farthest load (um)"
lappend lines {*}[level_table "Gated branches, from the port to the clock gate" $above_levels]
lappend lines {*}[level_table "Gated branches, under the clock gate" $under_levels]
lappend lines {*}[level_table "Ungated branch, from the port" $ungated_levels]

# Split the hold paths between registers into their shared and unshared clock paths
# The shared part ends at the output of the last cell common to both paths, where the check's clock
# reconvergence credit stops. The 5% derates act on the rest: the early derate on the launch side and
# the late one on the capture side, so half the late to early spread of each unshared part is the
# pessimism that it adds to the check.
puts "clock_levels: timing the hold paths between registers of $clock_name"
set register_pins [all_registers -clock $clock_name -clock_pins]
set data_pins [all_registers -clock $clock_name -data_pins]
set paths [find_timing_paths -from $register_pins -to $data_pins -path_delay min \
  -group_path_count [expr {2 * [llength $data_pins]}] -endpoint_path_count 1]
if {[llength $paths] == 0} {
  error "clock_levels: no hold path between registers of $clock_name"
}
set shared {}
set unshared {}
set pessimism {}
set relation_figures {}
set skipped [dict create exception 0 "no clock pin" 0]
set macro_skew {}

# Name the branch of a clock path: its last gate, or for an ungated path the cell under the port
proc branch {cells} {
  set gates [lmap cell $cells {expr {[kind $cell] eq "gate" ? $cell : [continue]}}]
  if {[llength $gates] > 0} {
    return [lindex $gates end]
  }
  return "ungated [lindex $cells 0]"
}

proc nominal {name} {
  lassign [arrival $name] late early
  return [expr {($late + $early) / 2.0}]
}

proc spread {name} {
  lassign [arrival $name] late early
  return [expr {$late - $early}]
}

# Find the clock pin of a register or macro, the input on a clock net
proc clock_pin_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return $term
    }
  }
  return ""
}

# Copy each path's ends out first, because a later timer query can free the path objects
set ends {}
foreach path $paths {
  if {[$path is_path_delay]} {
    dict incr skipped exception
    continue
  }
  lappend ends [list [sta::sta_to_db_pin [get_property $path startpoint]] [sta::sta_to_db_pin [get_property $path endpoint]]]
}
foreach end $ends {
  lassign $end start_term end_term
  set launch_inst [$start_term getInst]
  set capture_inst [$end_term getInst]
  set into_macro [[$capture_inst getMaster] isBlock]
  set out_of_macro [[$launch_inst getMaster] isBlock]
  set launch_term [clock_pin_of $launch_inst]
  set capture_term [clock_pin_of $capture_inst]
  if {$launch_term eq "" || $capture_term eq ""} {
    dict incr skipped "no clock pin"
    continue
  }
  set launch_pin [sta_name "[$launch_inst getName]/[[$launch_term getMTerm] getName]"]
  set capture_pin [sta_name "[$capture_inst getName]/[[$capture_term getMTerm] getName]"]
  set launch_cells [chain [$launch_term getNet]]
  set capture_cells [chain [$capture_term getNet]]
  set common 0
  while {$common < [llength $launch_cells] && $common < [llength $capture_cells]
         && [lindex $launch_cells $common] eq [lindex $capture_cells $common]} {
    incr common
  }
  # Paths between the ungated branch and a gate share only the port
  if {$common == 0} {
    set point $clock_name
  } else {
    set point [lindex [pin_names [lindex $launch_cells [expr {$common - 1}]]] 1]
  }
  if {$launch_pin eq $capture_pin} {
    set point $launch_pin
  }
  if {$into_macro} {
    set relation "into a macro"
  } elseif {$out_of_macro} {
    set relation "out of a macro"
  } elseif {$common == [llength $launch_cells] && $common == [llength $capture_cells]} {
    set relation "same leaf"
  } else {
    set relation [expr {[branch $launch_cells] eq [branch $capture_cells] ? "same gate" : "different gates"}]
  }
  set common_part [nominal $point]
  set launch_part [expr {[nominal $launch_pin] - $common_part}]
  set capture_part [expr {[nominal $capture_pin] - $common_part}]
  set cost [expr {([spread $launch_pin] - [spread $point]) / 2.0 + ([spread $capture_pin] - [spread $point]) / 2.0}]
  dict lappend relation_figures $relation [list $common_part [expr {$launch_part + $capture_part}] $cost]
  if {$into_macro} {
    dict lappend macro_skew [sta_name [$capture_inst getName]] [expr {$capture_part - $launch_part}]
  }
  if {$into_macro || $out_of_macro} {
    continue
  }
  lappend shared $common_part
  lappend unshared [expr {$launch_part + $capture_part}]
  lappend pessimism $cost
}
set skipped_text [join [lmap {reason number} $skipped {string cat $number " " $reason}] ", "]
puts "clock_levels: [llength $shared] hold paths split, skipped: $skipped_text"

proc histogram {values step top} {
  set counts {}
  foreach value $values {
    set bin [expr {min(int(floor($value / $step)), int($top / $step))}]
    dict incr counts $bin
  }
  set lines {}
  foreach bin [lsort -integer [dict keys $counts]] {
    set low [expr {$bin * $step}]
    set label [expr {$low >= $top ? [format ">= %d" $low] : [format "%d..%d" $low [expr {$low + $step}]]}]
    lappend lines [format "  %-10s %6d" $label [dict get $counts $bin]]
  }
  return $lines
}

lappend lines "" "Hold paths between registers of $clock_name: [llength $shared], and [llength [concat {*}[dict values $macro_skew]]] into macros (the worst path to each endpoint; skipped: $skipped_text)"
lappend lines "Shared and unshared clock path, nominal ps (mean of late and early), and the derate's hold pessimism on the unshared part"
lappend lines [format "%-16s %6s %-17s %-17s %-17s" relation paths "shared" "unshared" "pessimism"]
foreach relation {"same leaf" "same gate" "different gates" "into a macro" "out of a macro"} {
  if {![dict exists $relation_figures $relation]} {
    continue
  }
  set entries [dict get $relation_figures $relation]
  lappend lines [format "%-16s %6d %s %s %s" $relation [llength $entries] [cell_text [lmap entry $entries {lindex $entry 0}]] \
    [cell_text [lmap entry $entries {lindex $entry 1}]] [cell_text [lmap entry $entries {lindex $entry 2}]]]
}
lappend lines [format "%-16s %6d %s %s %s" "all registers" [llength $shared] [cell_text $shared] [cell_text $unshared] [cell_text $pessimism]]

# Tabulate the macro clock pins against the registers that feed them
lappend lines "" "Macro clock pins: late arrival, the net that the macro's own buffer hangs on, and the capture less launch clock arrival (nominal) of the hold paths into the macro, mean min max in ps"
foreach macro [lsort [dict keys $macro_skew]] {
  set term [clock_pin_of [$block findInst [string map {[ \\[ ] \\]} $macro]]]
  set cells [chain [$term getNet]]
  set parent [[[[lindex $cells end] findITerm A] getNet] getName]
  lappend lines [format "%-36s %6.1f  %-22s %5d paths  %s" $macro [late [sta_name "$macro/[[$term getMTerm] getName]"]] \
    [sta_name $parent] [llength [dict get $macro_skew $macro]] [cell_text [dict get $macro_skew $macro]]]
}
lappend lines "" "Shared part, paths by 50 ps bins" {*}[histogram $shared 50 450]
lappend lines "" "Unshared part (launch plus capture), paths by 50 ps bins" {*}[histogram $unshared 50 500]
lappend lines "" "Pessimism on the unshared part, paths by 5 ps bins" {*}[histogram $pessimism 5 40]

# Write the tables
set report $output/clock_levels_${stem}_$corner.txt
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "clock_levels: wrote $report, [expr {[clock seconds] - $started}] s"
exit 0
