# one decoder, encoder and path iterator for all wires: deleting them from
# Tcl corrupted the heap
set wire_decoder [odb::dbWireDecoder]
set wire_encoder [odb::dbWireEncoder]
set wire_paths [list [odb::dbWirePathItr] [odb::dbWirePath] [odb::dbWirePathShape]]

# a wire's patches, in the order of the wire's data; the decoder gives no
# access to their offsets
proc wire_rects {wire} {
  set rects {}
  set size [$wire length]
  for {set index 0} {$index < $size} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  return $rects
}

# a wire as text lines, with names for layers, vias, rules and pins, and
# points numbered in order, so that two databases compare line by line
proc wire_text {wire} {
  set lines {}
  set rects [wire_rects $wire]
  set numbers [dict create]
  set count 0
  set decoder $::wire_decoder
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 - 1 {
        set line [expr {$opcode == 0 ? "path" : "junction [dict get $numbers [$decoder getJunctionValue]]"}]
        lappend line [[$decoder getLayer] getName] [$decoder getWireType]
        if {[$decoder peek] == 11} {
          $decoder next
          lappend line [[[$decoder getRule] getNonDefaultRule] getName]
        }
        lappend lines $line
      }
      4 {
        dict set numbers [$decoder getJunctionId] $count
        incr count
        lappend lines [list point {*}[$decoder getPoint]]
      }
      5 {
        dict set numbers [$decoder getJunctionId] $count
        incr count
        lappend lines [list point {*}[$decoder getPoint_ext]]
      }
      6 - 7 {
        dict set numbers [$decoder getJunctionId] $count
        incr count
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend lines [list [expr {$opcode == 6 ? "via" : "techvia"}] [$via getName]]
      }
      8 {
        lappend lines [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend lines [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend lines [list bterm [[$decoder getBTerm] getName]]
      }
      12 {
        break
      }
      default {
        utl::error FLW 90 "wire of [[$wire getNet] getName]: opcode $opcode is not handled"
      }
    }
  }
  return $lines
}

# the shapes of a block via, for a copy in another block
proc via_text {via} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $boxes]
}

# a wire built from wire_text lines on a net without a wire
proc wire_build {net lines vias} {
  set block [$net getBlock]
  set tech [$block getTech]
  set wire [odb::dbWire_create $net]
  set encoder $::wire_encoder
  $encoder begin $wire
  set numbers {}
  foreach line $lines {
    set words [lassign $line kind]
    switch $kind {
      path - junction {
        if {$kind eq "junction"} {
          set words [lassign $words number]
        }
        lassign $words layer_name type rule_name
        set layer [$tech findLayer $layer_name]
        set start [expr {$kind eq "path" ? $layer : [lindex $numbers $number]}]
        if {$rule_name eq ""} {
          $encoder newPath $start $type
        } else {
          $encoder newPath $start $type [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
        }
      }
      point {
        lappend numbers [$encoder addPoint {*}$words]
      }
      techvia {
        lappend numbers [$encoder addTechVia [$tech findVia [lindex $words 0]]]
      }
      via {
        set name [lindex $words 0]
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          set via [odb::dbVia_create $block $name]
          foreach box [dict get $vias $name] {
            lassign $box layer_name x1 y1 x2 y2
            odb::dbBox_create $via [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
          }
        } elseif {[via_text $via] ne [dict get $vias $name]} {
          utl::error FLW 91 "via $name has other shapes in the routed copy"
        }
        lappend numbers [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}$words
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $words 0]] findITerm [lindex $words 1]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $words 0]]
      }
    }
  }
  $encoder end
  return $wire
}

# a routed net made special with the same shapes, so that the detailed
# router takes them as fixed
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]

    # segments at their widths and extensions
    lassign $::wire_paths paths path item
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isSegment]} {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }

    # vias and patches at the point before them
    set rects [wire_rects $wire]
    set decoder $::wire_decoder
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
      switch $opcode {
        4 {
          lassign [$decoder getPoint] x y
        }
        5 {
          lassign [$decoder getPoint_ext] x y
        }
        6 {
          odb::dbSBox_create $swire [$decoder getVia] $x $y NONE
        }
        7 {
          odb::dbSBox_create $swire [$decoder getTechVia] $x $y NONE
        }
        8 {
          lassign [lindex $rects 0] x1 y1 x2 y2
          set rects [lrange $rects 1 end]
          odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
}
