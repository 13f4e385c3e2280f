# ----------------------------------------------------------------------------
# check_clock_tree.tcl : clock insertion and skew over all sinks
# ----------------------------------------------------------------------------

source [file dirname [info script]]/check_views.tcl

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

set failures 0
foreach file [concat $::env(CHECK_DB) $::env(CHECK_SDC) $spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
if {$failures} {
  puts "check_clock_tree: $failures failures at $corner"
  exit 1
}

# One corner a session, so that no arrival mixes corners. A routed database
# is timed with its extracted parasitics.
set bare [load_views]
if {[llength $bare]} {
  fail "$spef leaves [llength $bare] loaded nets without parasitics, driven from [lrange $bare 0 4]"
  puts "check_clock_tree: $failures failures at $corner"
  exit 1
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {$spef eq ""} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# ============================================================================
# Limits in ps
# ============================================================================
set insertion_limit [dict create clk_core 350 clk_ctrl 420]
set skew_limit      80

# ============================================================================
# Arrivals
# ============================================================================
# A sink is a flop or SRAM clock pin. Clock gates are part of the tree. Each
# sink's latency is the mean of its early and late arrival, and skew is the
# spread of those latencies. Insertion is the latest late arrival.
set report [open $::env(CHECK_REPORT) w]
puts $report "parasitics: [expr {$spef eq "" ? "placement estimates" : $spef}]"
puts $report [format "%-9s %-6s %7s %7s %10s %9s %9s  %s" \
  clock corner sinks macros "insert ps" "min ps" "skew ps" result]

# The core clock also reaches the control clock's registers through its gate.
# Each sink counts for the clock nearest to it, so those go to clk_ctrl.
set control_sinks [dict create]
foreach pin [all_registers -clock_pins -clock clk_ctrl] {
  dict set control_sinks [get_full_name $pin] 1
}

foreach clock [dict keys $insertion_limit] {
  if {![get_property [get_clocks $clock] is_propagated]} {
    fail "$clock is not propagated"
  }
  set sinks  0
  set macros 0
  set late_worst  ""
  set mid_first   ""
  set mid_last    ""
  set flop_latest ""
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    if {$clock eq "clk_core" && [dict exists $control_sinks [get_full_name $pin]]} {
      continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      fail "$clock: no arrival at [get_full_name $pin]"
      continue
    }
    incr sinks
    if {[string match fakeram* $cell]} {
      incr macros
    }
    set mid [expr {($late + $early) / 2.0}]
    if {![string match fakeram* $cell] && ($flop_latest eq "" || $mid > [lindex $flop_latest 0])} {
      set flop_latest [list $mid [get_full_name $pin]]
    }
    if {$late_worst eq "" || $late > [lindex $late_worst 0]} {
      set late_worst [list $late [get_full_name $pin]]
    }
    if {$mid_first eq "" || $mid < [lindex $mid_first 0]} {
      set mid_first [list $mid [get_full_name $pin]]
    }
    if {$mid_last eq "" || $mid > [lindex $mid_last 0]} {
      set mid_last [list $mid [get_full_name $pin]]
    }
  }
  if {$sinks == 0} {
    fail "$clock reaches no sink"
    continue
  }
  set insertion [lindex $late_worst 0]
  set skew      [expr {[lindex $mid_last 0] - [lindex $mid_first 0]}]
  set result    pass
  if {$insertion > [dict get $insertion_limit $clock]} {
    fail [format "%s %s: insertion %.1f ps over %d ps at %s" $clock $corner $insertion \
      [dict get $insertion_limit $clock] [lindex $late_worst 1]]
    set result fail
  }
  if {$skew > $skew_limit} {
    fail [format "%s %s: skew %.1f ps over %d ps, %s to %s" $clock $corner $skew $skew_limit \
      [lindex $mid_first 1] [lindex $mid_last 1]]
    set result fail
  }
  puts $report [format "%-9s %-6s %7d %7d %10.1f %9.1f %9.1f  %s" $clock $corner $sinks $macros \
    $insertion [lindex $mid_first 0] $skew $result]
  puts $report "          earliest [lindex $mid_first 1], latest [lindex $mid_last 1]"
  puts $report [format "          latest flop %s at %.1f ps" [lindex $flop_latest 1] [lindex $flop_latest 0]]
}
close $report
puts [exec cat $::env(CHECK_REPORT)]

if {$failures} {
  puts "check_clock_tree: $failures failures at $corner"
  exit 1
}
puts "check_clock_tree: passed at $corner"
