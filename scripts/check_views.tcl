# ----------------------------------------------------------------------------
# check_views.tcl : one corner's views and parasitics for a check
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(BLOCK_SETUP)
source $::env(BACKEND_SETUP)
set corner [string toupper $::env(CHECK_CORNER)]
set spef   [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

# Reads the corner's Liberty, the database and the SPEF, if one is given, and
# returns the loaded nets that the SPEF leaves without parasitics. Unloaded
# nets, such as the dummy loads of the clock tree, have none.
proc load_views {} {
  global corner spef place_vts macro_libs
  foreach lib [concat [cell_libs $corner $place_vts] $macro_libs] {
    read_liberty $lib
  }
  read_db $::env(CHECK_DB)
  set bare {}
  if {$spef eq ""} {
    return $bare
  }
  read_spef $spef
  with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
    if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend bare $name
    }
  }
  return $bare
}
