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

# the shapes of a wire as {layer x1 y1 x2 y2}: segments at their widths and
# extensions, every box of each via, and patches
proc wire_boxes {wire} {
  set boxes {}
  lassign $::wire_paths paths path item
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isSegment]} {
        set box [$shape getBox]
        lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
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
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      8 {
        lassign [lindex $rects 0] x1 y1 x2 y2
        set rects [lrange $rects 1 end]
        lappend boxes [list [[$decoder getLayer] getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return $boxes
}

# pins of a net that none of its wire's shapes touch on the pin's layer
proc unreached_pins {net} {
  set wire [$net getWire]
  set boxes [expr {$wire eq "NULL" ? {} : [wire_boxes $wire]}]
  set pins {}
  foreach iterm [$net getITerms] {
    set shapes [lmap geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }]
    if {![boxes_touch $shapes $boxes]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![boxes_touch $shapes $boxes]} {
      lappend pins [$bterm getName]
    }
  }
  return $pins
}

proc boxes_touch {shapes boxes} {
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    foreach box $boxes {
      lassign $box other_layer ox1 oy1 ox2 oy2
      if {$layer eq $other_layer && $ox1 <= $x2 && $x1 <= $ox2 && $oy1 <= $y2 && $y1 <= $oy2} {
        return 1
      }
    }
  }
  return 0
}

# the M1, V1 and M2 shapes of every routed signal net that lie on the tiles
# of the given areas, as a dictionary from tile to {net layer x1 y1 x2 y2}
set access_tile 2000
proc index_access_shapes {block areas} {
  set tile $::access_tile
  set tiles [dict create]
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
      for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
        dict set tiles $tx,$ty {}
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    foreach box [wire_boxes [$net getWire]] {
      lassign $box layer x1 y1 x2 y2
      if {$layer ni {M1 V1 M2}} continue
      for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
        for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
          if {[dict exists $tiles $tx,$ty]} {
            dict lappend tiles $tx,$ty [list $name {*}$box]
          }
        }
      }
    }
  }
  return $tiles
}

# the signal pins of an instance with a V1 access position that another
# net's shapes cover: a position is a via on an M2 track that crosses one
# of the pin's M1 shapes, and it is covered where another net's M1, V1 or
# M2 shape comes within the layers' spacing (18, and M2 line end to line
# end 31) of the via's M2 pad (VIA12: 28 by 18) anywhere along the shape.
# A held wire over an access point that the router takes leaves a short
# that its iterations do not clear
proc covered_pins {inst tiles tracks} {
  set tile $::access_tile
  set own {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend own [[$iterm getNet] getName]
    }
  }
  set covered {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set near {}
    for {set tx [expr {([$box xMin] - 100) / $tile}]} {$tx <= ([$box xMax] + 100) / $tile} {incr tx} {
      for {set ty [expr {([$box yMin] - 100) / $tile}]} {$ty <= ([$box yMax] + 100) / $tile} {incr ty} {
        if {[dict exists $tiles $tx,$ty]} {
          foreach shape [dict get $tiles $tx,$ty] {
            if {[lindex $shape 0] ni $own} {
              lappend near $shape
            }
          }
        }
      }
    }
    set nets {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "M1"} continue
      set x1 [expr {[$rect xMin] - 5}]
      set x2 [expr {[$rect xMax] + 5}]
      foreach y $tracks {
        if {$y - 9 >= [$rect yMax] || $y + 9 <= [$rect yMin]} continue
        foreach shape $near {
          lassign $shape net other ox1 oy1 ox2 oy2
          set gap_y [expr {max($oy1 - ($y + 9), ($y - 9) - $oy2)}]
          set gap_x [expr {max($ox1 - $x2, $x1 - $ox2)}]
          if {$gap_y < 18 && $gap_x < ($gap_y < 0 ? 31 : 18)} {
            lappend nets $net
          }
        }
      }
    }
    if {[llength $nets] > 0} {
      lappend covered [list [[$iterm getMTerm] getName] [lsort -unique $nets]]
    }
  }
  return $covered
}

# used spares that carry a marker of the detailed router's report: the
# marker's box meets the box of one of their signal pins, or lies within
# 40 of it (M2 line end to line end and the pad)
proc marker_spares {path insts} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set file [open $path]
  set text [read $file]
  close $file
  set found {}
  foreach {all x1 y1 x2 y2 layer} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $scale)}}] x1 y1 x2 y2
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {$x1 <= [$box xMax] + 40 && [$box xMin] - 40 <= $x2 && $y1 <= [$box yMax] + 40 && [$box yMin] - 40 <= $y2} {
          dict lappend found [$inst getName] "$layer marker at ([expr {$x1 / double($scale)}], [expr {$y1 / double($scale)}]) by [[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return $found
}
