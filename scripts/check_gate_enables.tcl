# ----------------------------------------------------------------------------
# check_gate_enables.tcl : input port paths into clock-gate enables
# ----------------------------------------------------------------------------

source [file dirname [info script]]/check_views.tcl

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc stop {} {
  global failures corner
  puts "check_gate_enables: $failures failures at $corner"
  exit 1
}

# Unconstrained and untimed paths order before any slack, so they are listed first.
proc by_slack {a b} {
  set a_timed [string is double -strict $a]
  set b_timed [string is double -strict $b]
  if {$a_timed != $b_timed} {
    return [expr {$a_timed - $b_timed}]
  }
  if {!$a_timed} {
    return [string compare $a $b]
  }
  return [expr {$a < $b ? -1 : $a > $b}]
}

proc shown {slack} {
  return [expr {[string is double -strict $slack] ? [format %.1f $slack] : $slack}]
}

set failures 0
if {$corner ni {SS TT FF}} {
  fail "corner $corner is none of SS, TT and FF"
}
foreach file [concat $::env(CHECK_DB) $::env(CHECK_SDC) $spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
if {$failures} {
  stop
}

# One corner a session
set bare [load_views]
if {[llength $bare]} {
  fail "$spef leaves [llength $bare] loaded nets without parasitics, driven from [lrange $bare 0 4]"
  stop
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {$spef eq ""} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
foreach clock {clk_core clk_ctrl} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    fail "$clock is not propagated"
  }
}

# ============================================================================
# Clock gates
# ============================================================================
# The timer has no property for an integrated clock gate, so the Liberty text
# of every loaded library is searched for the gating function and the pin
# marked as its enable.
set enable_port [dict create]
foreach library [get_libs *] {
  set file   [get_property $library filename]
  set handle [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $handle
  }
  set text [read $handle]
  close $handle
  set at [string first clock_gating_integrated_cell $text]
  if {$at < 0} {
    continue
  }
  set headers [regexp -all -inline -indices {\mcell\s*\(\s*"?\w+"?\s*\)} $text]
  for {} {$at >= 0} {set at [string first clock_gating_integrated_cell $text [expr {$at + 1}]]} {
    set start ""
    set end   [string length $text]
    foreach header $headers {
      if {[lindex $header 0] < $at} {
        set start [lindex $header 0]
      } else {
        set end [lindex $header 0]
        break
      }
    }
    if {$start eq ""} {
      fail "$file: a clock-gating function outside any cell at character $at"
      continue
    }
    set block [string range $text $start $end]
    if {![regexp {\mcell\s*\(\s*"?(\w+)"?\s*\)} $block -> cell]
        || ![regexp -indices {clock_gate_enable_pin\s*:\s*true} $block marker]} {
      fail "$file: the clock-gating cell at character $start has no readable name or enable pin"
      continue
    }
    set pins [regexp -all -inline {\mpin\s*\(\s*"?(\w+)"?\s*\)} [string range $block 0 [lindex $marker 0]]]
    if {[llength $pins] == 0} {
      fail "$file: $cell marks an enable outside any pin"
      continue
    }
    dict set enable_port $cell [lindex $pins end]
  }
}
if {[dict size $enable_port] == 0} {
  fail "no loaded Liberty cell is an integrated clock gate"
  stop
}

foreach instance [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  if {![dict exists $enable_port [get_property $instance ref_name]]} {
    fail "[get_full_name $instance] is a [get_property $instance ref_name], which its Liberty does not mark as a clock gate"
  }
}

set gates    {}
set enables  {}
set group_of [dict create]
foreach master [dict keys $enable_port] {
  foreach instance [get_cells -quiet -filter "ref_name == $master" *] {
    set pin [get_pins -quiet [get_full_name $instance]/[dict get $enable_port $master]]
    if {$pin eq ""} {
      fail "[get_full_name $instance] has no pin [dict get $enable_port $master]"
      continue
    }
    lappend gates $instance
    lappend enables $pin
    dict set group_of [get_full_name $pin] [regsub {\.u_icg[^.]*$} [get_full_name $instance] ""]
  }
}
if {[llength $gates] == 0} {
  fail "$::env(CHECK_DB) holds no clock gate"
  stop
}

set forbidden [expr {[info exists ::env(CHECK_FORBIDDEN_PORTS)] ? $::env(CHECK_FORBIDDEN_PORTS) : "m_axis_res_tready"}]
set forbidden_ports [dict create]
if {[llength $forbidden] == 0} {
  fail "no forbidden port is given"
}
foreach pattern $forbidden {
  set matched [get_ports -quiet $pattern]
  if {$matched eq ""} {
    fail "forbidden port $pattern matches no port"
  }
  foreach port $matched {
    dict set forbidden_ports [get_full_name $port] 1
  }
}

# ============================================================================
# Paths from each input port
# ============================================================================
# Unconstrained paths are searched too, so that a port without an input delay
# still shows, marked unconstrained. The timer drops a false path even then,
# so the fanout over all arcs adds every enable that it does not reach, behind
# a false path, a case constant or a disabled arc, marked untimed.
set inputs  [all_inputs -no_clocks]
set reached [dict create]
foreach port $inputs {
  set slacks [dict create]
  foreach path [find_timing_paths -from $port -to $enables -path_delay max -unconstrained \
                  -group_path_count [llength $enables] -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[$path is_unconstrained]} {
      if {![dict exists $slacks $pin]} {
        dict set slacks $pin unconstrained
      }
      continue
    }
    set slack [get_property $path slack]
    set known [expr {[dict exists $slacks $pin] ? [dict get $slacks $pin] : ""}]
    if {![string is double -strict $known] || $slack < $known} {
      dict set slacks $pin $slack
    }
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs all] {
    set name [get_full_name $pin]
    if {[dict exists $group_of $name] && ![dict exists $slacks $name]} {
      dict set slacks $name untimed
    }
  }
  if {[dict size $slacks]} {
    dict set reached [get_full_name $port] $slacks
  }
}

# ============================================================================
# Report
# ============================================================================
# Each port's worst enable, and each gate group's worst path
set port_worst  [dict create]
set group_worst [dict create]
set group_ports [dict create]
set untimed     {}
set timed       0
dict for {port slacks} $reached {
  dict for {pin slack} $slacks {
    set group [dict get $group_of $pin]
    dict lappend group_ports $group $port
    if {[string is double -strict $slack]} {
      incr timed
    } else {
      lappend untimed [list $port $pin $slack]
    }
    if {![dict exists $port_worst $port] || [by_slack $slack [lindex [dict get $port_worst $port] 0]] < 0} {
      dict set port_worst $port [list $slack $pin]
    }
    if {![dict exists $group_worst $group] || [by_slack $slack [lindex [dict get $group_worst $group] 0]] < 0} {
      dict set group_worst $group [list $slack $port $pin]
    }
  }
}

set report [open $::env(CHECK_REPORT) w]
puts $report "corner $corner, database $::env(CHECK_DB)"
puts $report "parasitics [expr {$spef eq "" ? "placement estimates" : $spef}], constraints $::env(CHECK_SDC)"
puts $report "[llength $gates] clock gates in [llength [lsort -unique [dict values $group_of]]] groups,\
  [llength $inputs] input ports, forbidden [join $forbidden {, }]"

puts $report ""
puts $report [format "%-26s %8s %6s %13s  %s" port enables timed "slack ps" "worst enable"]
set order [lsort -command by_slack -index 1 [lsort -index 0 [lmap {port worst} $port_worst {list $port [lindex $worst 0]}]]]
foreach entry $order {
  set port   [lindex $entry 0]
  set slacks [dict get $reached $port]
  set count  0
  foreach slack [dict values $slacks] {
    incr count [string is double -strict $slack]
  }
  lassign [dict get $port_worst $port] slack pin
  puts $report [format "%-26s %8d %6d %13s  %s" $port [dict size $slacks] $count [shown $slack] $pin]
}

puts $report ""
puts $report [format "%-40s %6s %13s  %-26s %s" "gate group" ports "slack ps" "worst port" "worst enable"]
set order [lsort -command by_slack -index 1 [lsort -index 0 [lmap {group worst} $group_worst {list $group [lindex $worst 0]}]]]
foreach entry $order {
  set group [lindex $entry 0]
  lassign [dict get $group_worst $group] slack port pin
  puts $report [format "%-40s %6d %13s  %-26s %s" $group [llength [lsort -unique [dict get $group_ports $group]]] \
    [shown $slack] $port $pin]
}

if {[llength $untimed]} {
  puts $report ""
  puts $report [format "%-26s %-14s %s" port path enable]
  foreach entry [lsort -index 0 [lsort -index 1 $untimed]] {
    lassign $entry port pin slack
    puts $report [format "%-26s %-14s %s" $port $slack $pin]
  }
}
close $report
puts [exec cat $::env(CHECK_REPORT)]

# ============================================================================
# Verdict
# ============================================================================
foreach port [lsort [dict keys $forbidden_ports]] {
  if {[dict exists $reached $port]} {
    lassign [dict get $port_worst $port] slack pin
    set detail [expr {[string is double -strict $slack] ? "slack [shown $slack] ps" : $slack}]
    fail "$port reaches [dict size [dict get $reached $port]] clock-gate enables at $corner, worst $pin ($detail)"
  }
}
if {$timed == 0} {
  fail "no timed path from an input port reaches a clock-gate enable"
}
if {$failures} {
  stop
}
set pins [dict create]
dict for {port slacks} $reached {
  set pins [dict merge $pins $slacks]
}
puts "PASS [dict size $reached] input ports reach [dict size $pins] of [llength $enables] clock-gate enables at $corner,\
  none from [join $forbidden {, }]"
