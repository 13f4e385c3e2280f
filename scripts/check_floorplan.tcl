# ----------------------------------------------------------------------------
# check_floorplan.tcl : holds a database to the floorplan and scan targets
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(BLOCK_SETUP)
if {![file exists $::env(CHECK_DB)]} {
  puts "FAIL database $::env(CHECK_DB) is missing"
  exit 1
}
if {[string match *.def $::env(CHECK_DB)]} {
  read_lef $tech_lef
  foreach lef [concat [cell_lefs $place_vts] $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set legalized [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
set failures 0
set checks   0

proc check {ok message} {
  global failures checks
  incr checks
  if {$ok} {
    puts "pass $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# ============================================================================
# Outline and utilization
# ============================================================================
check [expr {abs(double([$die dx]) / [$die dy] - $die_aspect) < 0.01}] \
  [format "die %.2f x %.2f um is 3:2" [um [$die dx]] [um [$die dy]]]
check [expr {abs(($core_x1 - $core_x0) / ($core_y1 - $core_y0) - $die_aspect) < 0.01}] \
  [format "core %.2f x %.2f um is 3:2" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# The floorplan records the scan-mapped cell area that sized the core. The
# starting utilization is checked against that record, because later steps
# remove the mapping buffers and add their own.
set all_area   0.0
set macro_area 0.0
set flops      0
set plain      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set all_area [expr {$all_area + $area}]
  if {[string match SDFH* [$master getName]]} {
    incr flops
  } elseif {[string match DFF* [$master getName]]} {
    incr plain
  }
}
set record [odb::dbDoubleProperty_find $block scan_cell_area_um2]
if {$record eq "NULL"} {
  check 0 "the database records the scan-mapped cell area"
} else {
  set starting [expr {100.0 * ([$record getValue] + $macro_area) / $core_area}]
  check [expr {$starting > 100.0 * $target_utilization - 1.0 && $starting <= 100.0 * $target_utilization + 0.1}] \
    [format "starting utilization %.1f%% (target %.0f%%)" $starting [expr {100.0 * $target_utilization}]]
}
set current [expr {100.0 * ($all_area + $macro_area) / $core_area}]
check [expr {$current < 75.0}] [format "utilization now %.1f%% (cells, taps and macros over the core)" $current]
check [expr {abs($macro_area - $macro_area_um2) < 1.0}] [format "macro area %.1f um2" $macro_area]

# ============================================================================
# Macros
# ============================================================================
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] == 9}] "[llength $macros] macros"
set grid [[[ord::get_db] getTech] getManufacturingGrid]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# The pin edge is found from the placed pin shapes, not from the orientation.
proc pin_side {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {abs([um [$box xMin]] - $x0) < 0.1} {
      incr west
    } elseif {abs([um [$box xMax]] - $x1) < 0.1} {
      incr east
    }
  }
  return [expr {$west > $east ? "west" : "east"}]
}

set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

foreach inst $macros {
  set name   [string map {\\ {}} [$inst getName]]
  set orient [$inst getOrient]
  lassign [box_of $inst] x0 y0 x1 y1
  lassign [$inst getLocation] x y
  check [expr {$x % $grid == 0 && $y % $grid == 0}] "$name lies on the manufacturing grid"
  check [expr {$orient in {R0 MY}}] "$name orientation $orient is R0 or MY"
  check [expr {[$inst getPlacementStatus] in {LOCKED FIRM}}] "$name is fixed"
  check [expr {$x0 >= $core_x0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y0 >= $core_y0 - 1e-6 && $y1 <= $core_y1 + 1e-6}] \
    "$name lies inside the core"

  set side [pin_side $inst]
  if {$side eq "east"} {
    set channel [list $x1 $y0 [expr {$x1 + $pin_channel_um}] $y1]
  } else {
    set channel [list [expr {$x0 - $pin_channel_um}] $y0 $x0 $y1]
  }
  lassign $channel cx0 cy0 cx1 cy1
  set clear [expr {$cx0 >= $core_x0 - 1e-6 && $cx1 <= $core_x1 + 1e-6}]
  foreach other $macros {
    if {$other ne $inst && [overlaps $channel [box_of $other]]} {
      set clear 0
    }
  }
  check $clear [format "%s pins face %s onto a clear %.0f um channel" $name $side $pin_channel_um]
  set covered 0
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$bx0 <= $cx0 + 1e-6 && $bx1 >= $cx1 - 1e-6 && $by0 <= $cy0 + 1e-6 && $by1 >= $cy1 - 1e-6} {
      set covered 1
    }
  }
  check $covered "$name channel carries a placement blockage"

  # Rows must stop at the keep-out. Cells are counted once they are legalized.
  set halo [list [expr {$x0 - $macro_halo_um + 0.01}] [expr {$y0 - $macro_halo_um + 0.01}] \
                 [expr {$x1 + $macro_halo_um - 0.01}] [expr {$y1 + $macro_halo_um - 0.01}]]
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps $halo [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]} {
      incr rows
    }
  }
  set intruders 0
  if {$legalized} {
    foreach cell [$block getInsts] {
      if {![[$cell getMaster] isBlock] && [$cell isPlaced] && [overlaps $halo [box_of $cell]]} {
        incr intruders
      }
    }
  }
  check [expr {$rows == 0 && $intruders == 0}] \
    [format "%s keep-out of %.2f um holds (%d rows, %d cells inside)" $name $macro_halo_um $rows $intruders]

  if {[regexp {^u_tok_[qkv]0\.} $name]} {
    check [expr {$orient eq "MY" && $x0 - $core_x0 < 1.0}] "$name is bank 0, MY on the west edge"
  } elseif {[regexp {^u_tok_[qkv]1\.} $name]} {
    check [expr {$orient eq "R0" && $core_x1 - $x1 < 1.0}] "$name is bank 1, R0 on the east edge"
  } elseif {[regexp {^u_(score[01]|bias)\.} $name]} {
    check [expr {$y0 - $core_y0 < 1.0 && $x0 > ($core_x1 - $core_x0) * 0.1 && $x1 < ($core_x1 - $core_x0) * 0.9}] \
      "$name sits south in the middle band"
  } else {
    check 0 "$name is a macro of no known kind"
  }
}

# ============================================================================
# Pins
# ============================================================================
set sides {
  west  {s_axis_tok_*}
  east  {m_axis_res_*}
  north {s_axil_* irq clk_ctrl_out}
  south {clk_core rst_n test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set unplaced  {}
set signal_top [lindex $signal_layers 1]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {$expected eq "" || [llength $pins] == 0} {
    lappend unplaced $name
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set actual ""
  if {[$box xMin] == [$die xMin]} { set actual west }
  if {[$box xMax] == [$die xMax]} { set actual east }
  if {[$box yMax] == [$die yMax]} { set actual north }
  if {[$box yMin] == [$die yMin]} { set actual south }
  if {$actual ne $expected || [string range $layer 1 end] > [string range $signal_top 1 end]} {
    lappend misplaced "$name ($actual, $layer)"
  }
  if {$name eq "clk_core"} {
    set middle [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
    check [expr {$expected eq "south" && $middle < 0.02}] [format "clk_core at the middle of the south edge (%.1f%% off)" [expr {100 * $middle}]]
  }
}
check [expr {[llength $unplaced] == 0}] "every signal port placed on a known side [lrange $unplaced 0 4]"
check [expr {[llength $misplaced] == 0}] "every signal port on its side and below $signal_top [lrange $misplaced 0 4]"

# ============================================================================
# Routing layers
# ============================================================================
check [expr {$signal_layers eq {M1 M7} && $supply_layers eq {M8 M9}}] \
  "flow settings: signals [join $signal_layers -], supplies [join $supply_layers -]"
set supply_pins {}
set supply_straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict incr supply_straps [[$box getTechLayer] getName]
      }
    }
  }
}
check [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq [lindex $supply_layers end]}] \
  "supply pins on [lsort -unique $supply_pins]"
check [expr {[dict exists $supply_straps M8] && [dict exists $supply_straps M9]}] "supply straps on M8 and M9"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != 12} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
      incr high_wires
      break
    }
  }
}
check [expr {$high_wires == 0}] "no signal wire above $signal_top ($high_wires nets)"

# ============================================================================
# Scan
# ============================================================================
check [expr {$plain == 0 && $flops > 0}] "$flops scan flops, $plain flops without scan"
# Repair may buffer scan_en, so each enable is traced back through buffers.
set scan_enable [[$block findBTerm scan_en] getNet]
proc from_scan_enable {net} {
  global scan_enable
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq $scan_enable} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![from_scan_enable [[$inst findITerm SE] getNet]]} {
    incr loose
  }
}
check [expr {$loose == 0}] "every scan enable driven from scan_en ($loose not)"

# A chain is followed from scan_in through each flop's QN to the next SI, also
# through buffers that repair put on the way, until it meets its scan_out.
proc chain_step {net chain depth} {
  if {$depth > 50} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      return [list end $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
      set found [chain_step [[$inst findITerm Y] getNet] $chain [expr {$depth + 1}]]
      if {$found ne {}} {
        return $found
      }
    }
  }
  return {}
}

# Placement stitches the chains, so a floorplan database is checked with
# CHECK_CHAINS=0 and has its chains traced only from placement on.
if {![info exists ::env(CHECK_CHAINS)] || $::env(CHECK_CHAINS)} {
  set lengths {}
  set visited [dict create]
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ends   0
    while {1} {
      lassign [chain_step $net $chain 0] kind object
      if {$kind eq "end"} {
        set ends 1
        break
      }
      if {$kind ne "flop" || [dict exists $visited $object]} {
        break
      }
      dict set visited $object 1
      incr length
      set net [[$object findITerm QN] getNet]
    }
    check [expr {$ends && $length > 0}] "chain $chain runs from scan_in to scan_out through $length flops"
    lappend lengths $length
  }
  check [expr {[llength $lengths] == $scan_chains}] "[llength $lengths] chains, $scan_chains set"
  if {[llength $lengths]} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check [expr {$longest - $shortest <= 1 + $longest / 100}] "chains balanced ($shortest to $longest flops)"
  }
  check [expr {[dict size $visited] == $flops}] "[dict size $visited] of $flops scan flops on a chain"
}

puts "check_floorplan: $checks checks, $failures failed"
exit [expr {$failures > 0}]
