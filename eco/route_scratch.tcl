# ----------------------------------------------------------------------------
# route_scratch.tcl : the ECO's detailed routing, in a session of its own
# ----------------------------------------------------------------------------
# The router rewires neighbours and clock trunks where it repairs a marker,
# and keeps no wire of a net marked FIXED or dont_touch. So the ECO routes in
# a scratch session read from the ECO stage's DEF, in which every net that
# the change did not touch is held as special wiring, and only the wires of
# the routed nets go back into the ECO's database (eco/wires.tcl). Run from
# the ECO stage's database instead of a DEF, the same holding made the
# router crash as it wrote its access points back.
#
# In:  SCRATCH_DEF     the ECO's placed and globally routed block as DEF
#      SCRATCH_GUIDES  its global routing guides
#      TOUCHED_FILE    the nets to route, one name a line
#      ADDED_FILE      the cells that the ECO placed, fill among them
# Out: WIRES_FILE      the routed nets' wires (touched and let go)
#      RELEASED_FILE   the held nets that the router was let route again
#      REPORT_DIR      the router's marker reports

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(BLOCK_SETUP)
source $::env(BACKEND_SETUP)
source eco/hold.tcl
source eco/wires.tcl
set_thread_count $::env(NUM_THREADS)

read_lef $tech_lef
foreach lef [concat [cell_lefs $place_vts] $macro_lefs] {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)
read_guides $::env(SCRATCH_GUIDES)
set block [ord::get_db_block]

set touched [dict create]
set file [open $::env(TOUCHED_FILE)]
foreach name [split [string trim [read $file]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "scratch: no net $name in $::env(SCRATCH_DEF)"
  }
  dict set touched $name 1
}
close $file
puts "scratch: [dict size $touched] nets to route"

set untouched {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    lappend untouched $net
  }
}
set held [hold_wires $untouched]

# Held nets whose wires lie on the new cells' pins or obstructions, or
# nearer to them than M2's minimum spacing (18 nm), are let go before the
# first round. A margin of 40 nm, which reaches the next track, took in 89.
set added {}
set file [open $::env(ADDED_FILE)]
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scratch: no cell $name in $::env(SCRATCH_DEF)"
  }
  lappend added $inst
}
close $file
set blocking [nets_over_shapes $held [cell_shapes $added 18]]
set freed [let_go held $blocking]
puts "scratch: [llength $added] new cells, [llength $freed] held nets over them let go: $freed"

set_routing_layers -signal M2-[lindex $signal_layers 1] -clock [join $clock_layers -]
lappend freed {*}[route_held held $::env(REPORT_DIR)]

# The routed nets' wires, read before the held nets get theirs back
set routed {}
foreach name [concat [dict keys $touched] $freed] {
  lappend routed [$block findNet $name]
}
write_wires $routed $::env(WIRES_FILE)
set file [open $::env(RELEASED_FILE) w]
foreach name $freed {
  puts $file $name
}
close $file
release_wires $held
