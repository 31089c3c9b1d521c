# Canonical database order

set flow_dir [file dirname [file normalize [info script]]]
set stage_db [file join $::env(RESULTS_DIR) $::env(BRU_CANONICAL_DB)]
set work [file join $::env(OBJECTS_DIR) canonical]
file mkdir $work
set ordered_def [file join $work ordered.def]
set libraries_file [file join $work libraries.txt]
set new_db [file join $work canonical.odb]

# Write the stage's database as DEF in name order
exec openroad -python -exit -no_splash [file join $flow_dir canonical.py] sort $stage_db $ordered_def $libraries_file >@ stdout 2>@ stderr

# Read the libraries in the stage's order, then the sorted DEF
set lefs [dict create]
set additional_lefs [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]
foreach lef [concat $::env(SC_LEF) $additional_lefs] {
  dict set lefs [file rootname [file tail $lef]] $lef
}
read_lef $::env(TECH_LEF)
set stream [open $libraries_file]
foreach library [split [string trim [read $stream]] \n] {
  if {![dict exists $lefs $library]} {
    utl::error FLW 930 "No LEF file for the library $library."
  }
  read_lef [dict get $lefs $library]
}
close $stream
read_def $ordered_def
write_db $new_db

# Compare and replace the stage's database
exec openroad -python -exit -no_splash [file join $flow_dir canonical.py] finish $stage_db $new_db >@ stdout 2>@ stderr
file rename -force $new_db $stage_db
file delete $ordered_def $libraries_file
