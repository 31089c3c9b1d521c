# Final report hook

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the power grid analysis (PSM-0021). The values are
# those of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Keep the obstructions that the database reserves itself
# The final report deletes every routing obstruction before it writes the DEF, and the database
# refuses to delete those that it made itself (ODB-1111), which stopped the first finish stage. The
# wrapper leaves those in place and deletes the rest as before.
if {[info commands ::bru_obstruction_destroy] eq ""} {
  rename ::odb::dbObstruction_destroy ::bru_obstruction_destroy
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::bru_obstruction_destroy $obstruction
  }
}
