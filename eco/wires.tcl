# ----------------------------------------------------------------------------
# wires.tcl : routed wires written out by name and built again in another
#             database
# ----------------------------------------------------------------------------
# The ECO routes in a session of its own, read from DEF, and its wires are
# carried back into the ECO's database. A wire is written as the list of the
# wire decoder's operations, with layers, vias, rules and pins by name, and
# built again by the wire encoder, which gives the same wire data as the
# router wrote.

# The decoder's operations of one net's wire, as a list of lists
proc wire_ops {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  # The decoder's rectangle has no reader in Tcl: the rectangles are taken
  # from the raw wire data in the same order (operation 14, the offsets in
  # it and the three operands after it).
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1F) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                       [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set ops {}
  while 1 {
    set op [$dec next]
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        set entry [list PATH [[$dec getLayer] getName] [$dec getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        set entry [list JUNCTION [$dec getJunctionValue] [$dec getWireType]]
      } $odb::dbWireDecoder_SHORT {
        set entry [list SHORT [$dec getJunctionValue] [[$dec getLayer] getName] [$dec getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        set entry [list VWIRE [$dec getJunctionValue] [[$dec getLayer] getName] [$dec getWireType]]
      } $odb::dbWireDecoder_POINT {
        set entry [list POINT {*}[$dec getPoint] [$dec getJunctionId]]
      } $odb::dbWireDecoder_POINT_EXT {
        set entry [list POINT_EXT {*}[$dec getPoint_ext] [$dec getJunctionId]]
      } $odb::dbWireDecoder_VIA {
        set entry [list VIA [[$dec getVia] getName] [$dec getJunctionId]]
      } $odb::dbWireDecoder_TECH_VIA {
        set entry [list TECH_VIA [[$dec getTechVia] getName] [$dec getJunctionId]]
      } $odb::dbWireDecoder_RECT {
        if {[llength $rects] == 0} {
          error "wires: [$net getName] has more rectangles than its raw data"
        }
        set rects [lassign $rects rect]
        set entry [list RECT {*}$rect]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$dec getITerm]
        set entry [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        set entry [list BTERM [[$dec getBTerm] getName]]
      } $odb::dbWireDecoder_RULE {
        set rule [$dec getRule]
        set entry [list RULE [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      } $odb::dbWireDecoder_END_DECODE {
        break
      } default {
        error "wires: [$net getName] has a wire operation $op that is not known here"
      }
    lappend ops $entry
  }
  if {[llength $rects] > 0} {
    error "wires: [$net getName] has fewer rectangles than its raw data"
  }
  return $ops
}

# Each net's wire as one line: the net's name and its operations
proc write_wires {nets file_name} {
  set file [open $file_name w]
  set count 0
  foreach net $nets {
    puts $file [list [$net getName] [wire_ops $net]]
    incr count
  }
  close $file
  puts "wires: $count nets written to $file_name"
}

proc wire_layer {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "wires: no layer $name"
  }
  return $layer
}

# A path's non-default rule follows it as an operation of its own, so each
# path start is encoded with the layer rule that comes after it, if any.
proc wire_rule {block ops index} {
  set next [lindex $ops [expr {$index + 1}]]
  if {[lindex $next 0] ne "RULE"} {
    return NULL
  }
  lassign $next kind name layer_name
  set tech [[$block getDataBase] getTech]
  set rule [$block findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    set rule [$tech findNonDefaultRule $name]
  }
  if {$rule eq "NULL"} {
    error "wires: no non-default rule $name"
  }
  set layer_rule [$rule getLayerRule [wire_layer $tech $layer_name]]
  if {$layer_rule eq "NULL"} {
    error "wires: non-default rule $name has no rule on $layer_name"
  }
  return $layer_rule
}

# One net's wire built from its operations, in place of the wire it has
proc build_wire {net ops} {
  set block [$net getBlock]
  set tech  [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $ops] == 0} {
    return
  }
  set wire [odb::dbWire_create $net]
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  # junction ids of the written wire to those of the new one
  set ids [dict create]
  set index 0
  foreach entry $ops {
    set args [lassign $entry kind]
    switch -- $kind {
      PATH {
        lassign $args layer type
        set rule [wire_rule $block $ops $index]
        if {$rule eq "NULL"} {
          $enc newPath [wire_layer $tech $layer] $type
        } else {
          $enc newPath [wire_layer $tech $layer] $type $rule
        }
      }
      JUNCTION {
        lassign $args junction type
        set rule [wire_rule $block $ops $index]
        if {$rule eq "NULL"} {
          $enc newPath [dict get $ids $junction] $type
        } else {
          $enc newPath [dict get $ids $junction] $type $rule
        }
      }
      SHORT - VWIRE {
        lassign $args junction layer type
        set rule [wire_rule $block $ops $index]
        set command [expr {$kind eq "SHORT" ? "newPathShort" : "newPathVirtualWire"}]
        if {$rule eq "NULL"} {
          $enc $command [dict get $ids $junction] [wire_layer $tech $layer] $type
        } else {
          $enc $command [dict get $ids $junction] [wire_layer $tech $layer] $type $rule
        }
      }
      POINT {
        lassign $args x y id
        dict set ids $id [$enc addPoint $x $y]
      }
      POINT_EXT {
        lassign $args x y ext id
        dict set ids $id [$enc addPoint $x $y $ext]
      }
      VIA - TECH_VIA {
        lassign $args name id
        set owner [expr {$kind eq "VIA" ? $block : $tech}]
        set via [$owner findVia $name]
        if {$via eq "NULL"} {
          error "wires: no via $name ([string tolower $kind])"
        }
        dict set ids $id [$enc [expr {$kind eq "VIA" ? "addVia" : "addTechVia"}] $via]
      }
      RECT {
        $enc addRect {*}$args
      }
      ITERM {
        lassign $args inst_name mterm_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $mterm_name] eq "NULL"} {
          error "wires: no pin $inst_name/$mterm_name"
        }
        $enc addITerm [$inst findITerm $mterm_name]
      }
      BTERM {
        set bterm [$block findBTerm [lindex $args 0]]
        if {$bterm eq "NULL"} {
          error "wires: no port [lindex $args 0]"
        }
        $enc addBTerm $bterm
      }
      RULE {
      }
      default {
        error "wires: operation $kind is not known here"
      }
    }
    incr index
  }
  $enc end
}

# Wires read from a file written by write_wires, each built on the net of the
# same name. Returns the names of the nets given wires.
proc read_wires {file_name} {
  set block [ord::get_db_block]
  set file [open $file_name]
  set names {}
  while {[gets $file line] >= 0} {
    lassign $line name ops
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "wires: no net $name"
    }
    build_wire $net $ops
    lappend names $name
  }
  close $file
  puts "wires: [llength $names] nets given wires from $file_name"
  return $names
}
