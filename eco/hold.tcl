# ----------------------------------------------------------------------------
# hold.tcl : untouched wires held as fixed shapes while an ECO routes
# ----------------------------------------------------------------------------
# The detailed router keeps the wires that it finds, but where it repairs a
# marker it rips up and routes again every net in the way, the clock nets
# too (263 and 444 untouched nets in the first two ECO runs, and an open on a
# clock net in both). Here each held net becomes a special net for the
# router's run: its wire is detached from the net and kept aside, and a copy
# of its shapes as special wires stands in for it as fixed metal. Its cell
# pins are left as they are. The router then sees only the nets to be
# routed. Release puts the kept wire back and drops the copies. Their global
# routing guides are kept aside too, since the router reads the guides of
# special nets and stops on them (DRT-0218). These procedures run in the
# ECO's scratch session, read from DEF (eco/route_scratch.tcl): on the
# ECO's own database, read from its .odb, the router crashed with held nets
# as it wrote its access points back, and its pin access alone stopped on
# them (DRT-0300).

# Held nets: a dictionary from net name to {net wire guides}
proc hold_wires {nets} {
  set held [dict create]
  set boxes 0
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getSWires]] > 0} {
      error "hold: [$net getName] already has special wires"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {[$box isVia]} {
          set point [odb::dbWirePathShape_point_get $shape]
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          set sbox [odb::dbSBox_create $swire $via [$point x] [$point y] NONE]
        } else {
          set sbox [odb::dbSBox_create $swire [$box getTechLayer] \
                      [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE]
        }
        if {$sbox eq "NULL"} {
          error "hold: cannot copy a shape of [$net getName]"
        }
        incr boxes
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                        [$box xMax] [$box yMax] [$guide isCongested]]
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    dict set held [$net getName] [list $net $wire $guides]
  }
  puts "hold: [dict size $held] nets held as fixed shapes ($boxes shapes)"
  return $held
}

proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}

# Guides for a held net given back to the router, from its own wire: each
# segment's box on its layer, and each via's box on both of its layers. The
# guides file's boxes of untouched nets do not reach their pins (DRT-0218,
# "guide is not connected to design"), since only the touched nets were
# routed globally in the ECO; the wire's own boxes connect every pin, and
# keep the net in its old corridor.
proc wire_guides {net} {
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set itr [odb::dbWirePathItr]
  set count 0
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box  [odb::dbWirePathShape_shape_get $shape]
      set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set bottom [$via getBottomLayer]
        set top    [$via getTopLayer]
        odb::dbGuide_create $net $bottom $top $rect 0
        odb::dbGuide_create $net $top $bottom $rect 0
        incr count 2
      } else {
        set layer [$box getTechLayer]
        odb::dbGuide_create $net $layer $layer $rect 0
        incr count
      }
    }
  }
  return $count
}

# A held net given back to the router: its own wire again, with guides from
# that wire, so that the router may move its wires where they stand in the
# way of the touched nets. Returns the names let go.
proc let_go {held_var names} {
  upvar 1 $held_var held
  set freed {}
  foreach name $names {
    if {![dict exists $held $name]} {
      continue
    }
    lassign [dict get $held $name] net wire guides
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    $net clearGuides
    wire_guides $net
    dict unset held $name
    lappend freed $name
  }
  return $freed
}

proc release_wires {held} {
  dict for {name record} $held {
    lassign $record net wire guides
    if {[$net getWire] ne "NULL"} {
      error "hold: the router wired held net [$net getName]"
    }
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    restore_guides $net $guides
  }
  puts "hold: [dict size $held] held nets have their own wires again"
}

# The markers of the router's last run, from its report (removed before each
# run, so that a run that writes none fails here): their count and the nets
# they name.
proc route_markers {report} {
  if {![file exists $report]} {
    error "hold: the detailed router wrote no marker report $report"
  }
  set count 0
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  close $file
  return [list $count [lsort -unique $nets]]
}

# Detailed routing with the untouched nets held, with the router's own pin
# access in each round. Where the router's markers name a held net after a
# round, that net is let go and routed with the touched ones in the next
# round (at most three rounds of a few iterations, then one of the router's
# full length). Returns the names of the nets let go.
proc route_held {held_var report_dir} {
  upvar 1 $held_var held
  set freed {}
  set round 0
  while 1 {
    incr round
    set last [expr {$round > 3}]
    set report $report_dir/7_eco_drc_round$round.rpt
    file delete $report
    set route_args [list -output_drc $report -verbose 1]
    if {!$last} {
      lappend route_args -droute_end_iter 6
    }
    detailed_route {*}$route_args
    lassign [route_markers $report] count names
    puts "hold: round $round ends with $count markers"
    if {$count == 0 || $last} {
      break
    }
    set round_freed [let_go held $names]
    puts "hold: round $round lets go of [llength $round_freed] held nets: $round_freed"
    lappend freed {*}$round_freed
    if {[llength $round_freed] == 0} {
      set round 3
    } else {
      # Without a new pin access, the next round finds the let-go nets'
      # pins outside their guides and stops (DRT-0215, DRT-0218).
      pin_access
    }
  }
  return $freed
}

# The signal pins and obstructions of the given cells, grown by a spacing
# margin, binned by layer and place: {bin_size bins}, where bins maps
# "layer,bx,by" to rectangles.
proc cell_shapes {insts margin} {
  set bin 2000
  set bins [dict create]
  foreach inst $insts {
    set rects {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    # Obstructions are in the cell's own frame: placed by its orientation
    # (standard cells stand in R0, MX, MY or R180)
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set cell   [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "hold: [$inst getName] stands in $orient"
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend rects [list [$layer getName] [expr {[$cell xMin] + $x0}] [expr {[$cell yMin] + $y0}] \
                       [expr {[$cell xMin] + $x1}] [expr {[$cell yMin] + $y1}]]
    }
    foreach entry $rects {
      lassign $entry layer x0 y0 x1 y1
      set grown [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      for {set bx [expr {[lindex $grown 0] / $bin}]} {$bx <= [lindex $grown 2] / $bin} {incr bx} {
        for {set by [expr {[lindex $grown 1] / $bin}]} {$by <= [lindex $grown 3] / $bin} {incr by} {
          dict lappend bins $layer,$bx,$by $grown
        }
      }
    }
  }
  return [list $bin $bins]
}

# The held nets whose wires lie on or beside the given cell shapes. The
# router takes held wires as fixed, and checks no fixed shape against
# another, so a held wire over a new cell's pin is never seen (run 13's second
# try: an M2 wire across an M2 pin of a new NAND3x2, a short found only by
# sign-off's LVS). Such nets are let go before the first round. A via counts
# on both of its metal layers, with its whole box.
proc nets_over_shapes {held shapes} {
  lassign $shapes bin bins
  set layers [dict create]
  foreach key [dict keys $bins] {
    dict set layers [lindex [split $key ,] 0] 1
  }
  set found {}
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set itr   [odb::dbWirePathItr]
  dict for {name record} $held {
    lassign $record net wire guides
    set hit 0
    $itr begin $wire
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          set on [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set on [list [[$box getTechLayer] getName]]
        }
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        foreach layer $on {
          if {![dict exists $layers $layer]} {
            continue
          }
          for {set bx [expr {$x0 / $bin}]} {!$hit && $bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {!$hit && $by <= $y1 / $bin} {incr by} {
              if {![dict exists $bins $layer,$bx,$by]} {
                continue
              }
              foreach rect [dict get $bins $layer,$bx,$by] {
                lassign $rect r0 s0 r1 s1
                if {$x0 < $r1 && $r0 < $x1 && $y0 < $s1 && $s0 < $y1} {
                  set hit 1
                  break
                }
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found $name
    }
  }
  return $found
}
