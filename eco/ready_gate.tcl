# ----------------------------------------------------------------------------
# ready_gate.tcl : result ready input out of the gate enables
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/lib/views.tcl
source $::env(BACKEND_SETUP)
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Start timing
# ============================================================================
foreach corner {ss ff} {
  read_spef -corner $corner $::env(STAGE_SPEF)
}
set ready_pins [get_pins -quiet {u_out.u_head_gate.u_icg*/ENA u_out.u_spare_gate.u_icg*/ENA}]
report_checks -from [get_ports m_axis_res_tready] -path_delay max -corner ss -format end -group_path_count 20
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Netlist lookups
# ============================================================================
proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# The inverted output of a register, whichever pin the flop has
proc register_inverted {name} {
  set inst [inst_named $name]
  if {[$inst findITerm QN] ne "NULL" && [[$inst findITerm QN] getNet] ne "NULL"} {
    return [pin_net $inst QN]
  }
  error "eco: $name has no inverted output"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# New cells start at a point and are legalised later among locked cells.
set new_cells {}
proc add_cell {master name point} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: cannot create $name"
  }
  $cell setLocation [lindex $point 0] [lindex $point 1]
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc center_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ============================================================================
# Record of the start netlist
# ============================================================================
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

set_routing_layers -signal M2-[lindex $signal_layers 1] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ============================================================================
# Gate enables from registers
# ============================================================================
set head_gates  {}
set spare_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_out.u_head_gate.u_icg*} $name]} {
    lappend head_gates $inst
  } elseif {[string match {u_out.u_spare_gate.u_icg*} $name]} {
    lappend spare_gates $inst
  }
}
if {[llength $head_gates] == 0 || [llength $spare_gates] == 0} {
  error "eco: head or spare clock gates not found"
}

set spare_valid_n   [register_inverted u_out.spare_valid_q_reg]
set tokens_full_n   [register_inverted u_out.tokens_full_q_reg]
set abort_pending_n [register_inverted u_out.abort_pending_q_reg]
set head_valid_n    [register_inverted u_out.head_valid_q_reg]

# rst_link is the reset register's output, and its buffers and inverters
# also carry the result link's tvalid path, which an added load slows (37 ps
# at SS in run 11). The register's inverted output gets a buffer of its own
# beside the register instead.
set head_center [center_of $head_gates]
set reset_register [inst_named u_clkrst.rst_q_reg]
set link_n [add_net u_out.eco_link_reset_n]
set cell [add_cell BUFx2_ASAP7_75t_L u_out.eco_link_reset_buf [inst_center $reset_register]]
connect $cell A [register_inverted u_clkrst.rst_q_reg]
connect $cell Y $link_n

# Old enable nets, whose drivers may become dead
set head_enables  {}
set spare_enables {}
foreach gate $head_gates {
  set net [pin_net $gate ENA]
  if {[lsearch -exact $head_enables $net] < 0} {
    lappend head_enables $net
  }
}
foreach gate $spare_gates {
  set net [pin_net $gate ENA]
  if {[lsearch -exact $spare_enables $net] < 0} {
    lappend spare_enables $net
  }
}

set spare_center [center_of $spare_gates]
set both_center  [center_of [concat $head_gates $spare_gates]]

# tokens_full_q | abort_pending_q, inverted. The gate stands beside its two
# registers, which lie about 80 um west of the clock gates: placed among the
# gates (run 13's first try), the register's inverted output reached it at
# 321 ps of slew against 320.
set drain_idle [add_net u_out.eco_drain_idle]
set cell [add_cell AND2x4_ASAP7_75t_L u_out.eco_drain_idle_and \
            [center_of [list [inst_named u_out.tokens_full_q_reg] [inst_named u_out.abort_pending_q_reg]]]]
connect $cell A $tokens_full_n
connect $cell B $abort_pending_n
connect $cell Y $drain_idle

set head_open [add_net u_out.eco_head_open]
set cell [add_cell NAND3x2_ASAP7_75t_L u_out.eco_head_open_nand $head_center]
connect $cell A $spare_valid_n
connect $cell B $drain_idle
connect $cell C $link_n
connect $cell Y $head_open

set spare_wait [add_net u_out.eco_spare_wait]
set cell [add_cell NOR2x1_ASAP7_75t_L u_out.eco_spare_wait_nor $spare_center]
connect $cell A $head_valid_n
connect $cell B $drain_idle
connect $cell Y $spare_wait

set spare_open [add_net u_out.eco_spare_open]
set cell [add_cell AND2x4_ASAP7_75t_L u_out.eco_spare_open_and $spare_center]
connect $cell A $spare_valid_n
connect $cell B $spare_wait
connect $cell Y $spare_open

foreach gate $head_gates {
  [$gate findITerm ENA] disconnect
  connect $gate ENA $head_open
}
foreach gate $spare_gates {
  [$gate findITerm ENA] disconnect
  connect $gate ENA $spare_open
}

# ============================================================================
# Ready input in the head register's data path
# ============================================================================
# Each head bit loads its old data input when the old enable is high and keeps
# its value otherwise. The old enable reaches each leaf group of the head
# registers through a buffer and an inverter of its own.
set head_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_out\.head_q\\?\[(\d+)\\?\]_reg$} [$inst getName] -> bit]} {
    lappend head_registers [list $bit $inst]
  }
}
set head_registers [lsort -integer -index 0 $head_registers]
puts "eco: [llength $head_registers] head registers"

# Each head register's clock gate, back through the clock buffers
proc clock_gate_of {register} {
  set net [pin_net $register CLK]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "eco: no clock gate above [$register getName]"
    }
    set inst [$driver getInst]
    if {[string match {ICG*} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
}

set groups [dict create]
foreach entry $head_registers {
  set register [lindex $entry 1]
  dict lappend groups [[clock_gate_of $register] getName] $register
}

# The old enable drives a buffer and an inverter at the middle of each head
# gate's registers, directly where they lie near its driver and otherwise
# through a trunk buffer at the middle of the far groups. The head registers
# are clocked about 55 ps before the mean arrival, which leaves under 200 ps
# after the old enable's driver at SS, so the select tree and the keep gates
# are SLVT. A trunk beside the driver (run 12) left the far groups' inputs at
# 510 ps of slew and the head registers 115 ps short at SS.
set source      [lindex $head_enables 0]
set source_at   [inst_center [[net_driver $source] getInst]]
set trunk_reach 40000
set far_points  {}
foreach {gate_name registers} $groups {
  set point [center_of $registers]
  if {[distance $point $source_at] > $trunk_reach} {
    lappend far_points $point
  }
}
if {[llength $far_points] > 0} {
  set x 0
  set y 0
  foreach point $far_points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  # The old enable's driver (an AO221x2) drove the 110 um wire to the trunk
  # buffer itself in run 13's first try, which took 178 ps from the driver's
  # input to the trunk's output and left the head registers 4.1 ps short at
  # SS. A strong buffer beside the driver takes the long wire.
  set feed  [add_net u_out.eco_head_load_feed]
  set cell  [add_cell BUFx12f_ASAP7_75t_SL u_out.eco_head_load_feed_buf $source_at]
  connect $cell A $source
  connect $cell Y $feed
  set trunk [add_net u_out.eco_head_load_trunk]
  set cell  [add_cell BUFx16f_ASAP7_75t_SL u_out.eco_head_load_trunk_buf \
               [list [expr {$x / [llength $far_points]}] [expr {$y / [llength $far_points]}]]]
  connect $cell A $feed
  connect $cell Y $trunk
}

set group_index 0
set bit_selects [dict create]
foreach {gate_name registers} $groups {
  set point [center_of $registers]
  set input [expr {[distance $point $source_at] > $trunk_reach ? $trunk : $source}]
  set load      [add_net u_out.eco_head_load_$group_index]
  set hold      [add_net u_out.eco_head_hold_$group_index]
  set buffer    [add_cell BUFx6f_ASAP7_75t_SL u_out.eco_head_load_buf_$group_index $point]
  set inverter  [add_cell INVx5_ASAP7_75t_SL u_out.eco_head_hold_inv_$group_index $point]
  connect $buffer A $input
  connect $buffer Y $load
  connect $inverter A $input
  connect $inverter Y $hold
  foreach register $registers {
    dict set bit_selects [$register getName] [list $load $hold]
  }
  incr group_index
}
puts "eco: $group_index head gates feed the head registers"

foreach entry $head_registers {
  lassign $entry bit register
  lassign [dict get $bit_selects [$register getName]] load hold
  set data_in  [pin_net $register D]
  set inverted [pin_net $register QN]

  # The true value is the output of an inverter on QN where one exists
  set value NULL
  foreach iterm [$inverted getITerms] {
    if {![$iterm isOutputSignal] && [string match {INV*} [[[$iterm getInst] getMaster] getName]]} {
      set value [pin_net [$iterm getInst] Y]
      break
    }
  }
  set point [inst_center $register]
  if {$value eq "NULL"} {
    set value [add_net u_out.eco_head_value_$bit]
    set cell  [add_cell INVx1_ASAP7_75t_L u_out.eco_head_value_inv_$bit $point]
    connect $cell A $inverted
    connect $cell Y $value
  }

  set next [add_net u_out.eco_head_next_$bit]
  set cell [add_cell AO22x1_ASAP7_75t_SL u_out.eco_head_keep_$bit $point]
  [$register findITerm D] disconnect
  connect $cell A1 $load
  connect $cell A2 $data_in
  connect $cell B1 $hold
  connect $cell B2 $value
  connect $cell Y $next
  connect $register D $next
}

# ============================================================================
# Dead enable logic
# ============================================================================
# Cells whose outputs no longer drive anything are removed, back along the old
# enable cones.
set removed {}
set check [concat $head_enables $spare_enables]
while {[llength $check] > 0} {
  set check [lassign $check net]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  set loads  [expr {[llength [$net getITerms]] - ($driver ne "NULL")}]
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend check [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] dead cells removed: [lsort $removed]"

# ============================================================================
# Legalisation among locked cells
# ============================================================================
# Fill and decaps beside each new cell make its room, and the gaps are filled
# again before routing. The rest of the fill stays, so that the kept wires
# meet the cells they were routed against.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added $inst
  }
}
set window_x 1000
set window_y 300
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0} {
    dict lappend fill_rows [[$inst getBBox] yMin] $inst
  }
}
set fill_removed {}
foreach cell $added {
  lassign [inst_center $cell] cx cy
  dict for {row fills} $fill_rows {
    if {abs($row - $cy) > $window_y} {
      continue
    }
    set kept {}
    foreach inst $fills {
      set box [$inst getBBox]
      if {[$box xMax] > $cx - $window_x && [$box xMin] < $cx + $window_x} {
        lappend fill_removed [$inst getName]
        odb::dbInst_destroy $inst
      } else {
        lappend kept $inst
      }
    }
    dict set fill_rows $row $kept
  }
}
puts "eco: [llength $fill_removed] fill and decap cells removed"

# Only the cells locked here are placed again afterwards: the macros stand
# LOCKED in the start database, and run 13 set them PLACED with the rest,
# which the floorplan check on the ECO's products found.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "eco: start cells resized or moved: [lsort $moved]"
}

# ============================================================================
# Routing of the touched nets
# ============================================================================
# A net is routed again when its pins changed or one of its cells moved or
# changed; every other net keeps its wires.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $cell} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set touched_file [open $report_dir/7_eco.touched.txt w]
foreach net $touched {
  puts $touched_file [$net getName]
}
close $touched_file
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $touched] nets routed again"

global_route -end_incremental -congestion_report_file $report_dir/7_eco.congestion.rpt
filler_placement -prefix ECO_FILL_ $filler_cells
check_placement -verbose
global_connect

# Every cell that the ECO placed, fill among them, for the routing stage
set added_file [open $report_dir/7_eco.added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    puts $added_file [$inst getName]
  }
}
close $added_file

# The touched nets are routed in a session of its own from DEF, with every
# other net held as fixed metal (eco/route_scratch.tcl), and their wires are
# built into this database afterwards (eco/finish.tcl).
write_db $::env(BUILD_DIR)/7_eco_placed.odb
write_def $::env(BUILD_DIR)/7_eco_placed.def
write_guides $::env(BUILD_DIR)/7_eco_placed.guides
