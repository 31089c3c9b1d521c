# Stage reports

# Report the worst setup and hold path into each pipeline stage
proc bru_report_stages {} {
  set stages [list \
    "update" [get_cells {u_update.*}] \
    "write-back" [get_cells {u_store.gen_macro*.write_data_q*}] \
    "macro inputs" [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "direction == input"] \
    "crossbar" [get_cells {u_datapath.u_crossbar.x_* u_datapath.u_crossbar.held_*}] \
    "align" [get_cells {u_datapath.u_align.l_*}] \
    "stage R" [get_cells {u_datapath.u_rotate_subtract.r_*}] \
    "decomposer" [get_cells {u_datapath.u_decompose.d_*}] \
    "digit port" [concat [get_cells {u_digit_out.*}] [get_ports {dig_*}]]]
  foreach {name targets} $stages {
    puts "bru: stage $name"
    report_checks -path_delay max -to $targets -group_path_count 1 -format end
    report_checks -path_delay min -to $targets -group_path_count 1 -format end
  }
}

# Count the standard cells and the SLVT share
proc bru_report_cells {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] != "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "bru: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
}
