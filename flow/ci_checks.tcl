# Placement checks for CI

set failures 0
proc verdict {name failed detail} {
  global failures
  if {$failed} {
    incr failures
    puts "FAIL $name: $detail"
  } else {
    puts "PASS $name: $detail"
  }
}

# Load the placed design
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set mode $::env(BRU_MODE)
set sdc $::env(BRU_FLOW)/constraints/bru_$mode.sdc

# Read the constraints
# Any warning fails, above all a query that matches nothing (STA-0349, 0363, 0366 and 0471).
tee -variable sdc_log -quiet [list read_sdc $sdc]
set lines [regexp -all -inline -line {^\[WARNING STA-.*$} $sdc_log]
verdict "$mode constraints match" [expr {[llength $lines] > 0}] "[llength $lines] warnings while reading [file tail $sdc] [lrange $lines 0 2]"

# Check that every endpoint is constrained
# report_checks -unconstrained also lists the clock pins behind each clock gate, so check_setup
# is the judge. In shift OpenSTA passes no edge through a clock gate whose test enable is held
# at 1, which leaves the registers behind the gates and their fan-out untimed. The check there
# is left to the early sign-off run, which times them.
set checks {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
if {$mode eq "func"} {
  lappend checks -no_clock -unconstrained_endpoints
}
tee -variable setup_log -quiet [list check_setup -verbose {*}$checks]
set problems [regexp -all -inline -line {^Warning:.*$} $setup_log]
verdict "$mode check_setup" [expr {[llength $problems] > 0}] "[llength $problems] warnings [lrange $problems 0 2]"

if {$mode ne "func"} {
  puts "$failures failed"
  exit [expr {$failures > 0}]
}

# Check the legality of the placement
set failed [catch { check_placement -verbose } message]
verdict "legal placement" $failed "check_placement [expr {$failed ? $message : {clean}}]"

# Check that every macro is legal
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$macro getName] outside the die"
  }
  if {$x % $grid || $y % $grid} {
    lappend illegal "[$macro getName] off the grid"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$macro getName] is [$macro getPlacementStatus]"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend illegal "[$macro getName] overlaps [$other getName]"
    }
  }
}
verdict "legal macros" [expr {[llength $illegal] > 0}] "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 2]"

# Check that every supply pin is connected and both grids are whole
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr {[llength $loose] > 0}] "[llength $loose] unconnected [lrange $loose 0 2]"
foreach net {VDD VSS} {
  set failed [catch { tee -variable grid_log -quiet [list check_power_grid -net $net] } message]
  set whole [regexp {PSM-0040} $grid_log]
  verdict "grid $net" [expr {$failed || !$whole}] "check_power_grid [expr {$whole ? {connected} : $message}]"
}

puts "$failures failed"
exit [expr {$failures > 0}]
