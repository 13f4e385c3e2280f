# ----------------------------------------------------------------------------
# ready_paths.tcl : result ready input paths at one corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/check_views.tcl

foreach file [concat $::env(CHECK_DB) $::env(CHECK_SDC) $spef] {
  if {![file exists $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
}
set bare [load_views]
if {[llength $bare]} {
  puts "FAIL $spef leaves [llength $bare] loaded nets without parasitics"
  exit 1
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Worst path from the port into each kind of endpoint
set ready [get_ports m_axis_res_tready]
set gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input && name == ENA"]
puts [format "%-6s %-8s %-10s %10s  %s" corner check endpoints slack_ps endpoint]
foreach {check delay} {setup max hold min} {
  foreach {kind targets} [list gates $gates all {}] {
    if {$kind eq "gates" && [llength $targets] == 0} {
      puts [format "%-6s %-8s %-10s %10s  %s" $corner $check $kind - "no clock-gate enable"]
      continue
    }
    set arguments [list -from $ready -path_delay $delay -group_path_count 1]
    if {$kind eq "gates"} {
      lappend arguments -to $targets
    }
    set paths [find_timing_paths {*}$arguments]
    if {[llength $paths] == 0} {
      puts [format "%-6s %-8s %-10s %10s  %s" $corner $check $kind - "no path"]
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%-6s %-8s %-10s %10.1f  %s" $corner $check $kind $slack $end]
  }
}
