set design $::env(DESIGN)
set handoff $::env(READBACK_HANDOFF_DIR)
set out $::env(READBACK_DIR)
set abstract $handoff/$design.lef
set pin_table $handoff/$design.pins.tsv
foreach path [list $abstract $pin_table] {
  if {![file exists $path]} {
    error "$path is missing"
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

read_lef $::env(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
foreach vt $::env(VT_FLAVORS) {
  read_lef $::env(KIT_LEF_DIR)/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $abstract
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  error "$abstract holds no block $design"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# pin shapes and obstructions of the abstract
set shapes {}
set edges {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr shapes "[$mterm getSigType] [[$box getTechLayer] getName]"
      if {[$box yMin] == 0} {
        dict set edges [$mterm getName] south
      } elseif {[$box yMax] == $height} {
        dict set edges [$mterm getName] north
      } elseif {[$box xMin] == 0} {
        dict set edges [$mterm getName] west
      } elseif {[$box xMax] == $width} {
        dict set edges [$mterm getName] east
      }
    }
  }
}
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  dict set obstructions [$layer getRoutingLevel] [$layer getName]
}

# every pin of the pin table on its edge and layer in the abstract
set by_edge {}
set signal_pins 0
foreach line [lrange [split [string trim [read_text $pin_table]] \n] 2 end] {
  lassign [split $line \t] pin edge layer
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "$pin of the pin table is not in $abstract"
  }
  if {![dict exists $edges $pin] || [dict get $edges $pin] ne $edge} {
    error "$pin lies on the $edge edge in the pin table but not in $abstract"
  }
  set layers [lsort -unique [lmap mpin [$mterm getMPins] {lmap box [$mpin getGeometry] {[$box getTechLayer] getName}}]]
  if {$layers ne [list $layer]} {
    error "$pin is on $layer in the pin table and on $layers in $abstract"
  }
  dict lappend by_edge $edge $pin
  incr signal_pins
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr signal_pins -1
  }
}
if {$signal_pins != 0} {
  error "the pin table and $abstract differ in their signal pins"
}

# top of 400 x 260 um with the block as a macro, a net from a top pin to
# the first, middle and last pin of each edge
set chip [odb::dbChip_create $db [$db getTech]]
set top [odb::dbBlock_create $chip readback_top]
set block [odb::dbInst_create $top $master u_block]
set routed_pins {}
foreach edge {south north west east} {
  if {![dict exists $by_edge $edge]} {
    error "the pin table has no pin on the $edge edge"
  }
  set pins [dict get $by_edge $edge]
  set chosen {}
  foreach index [list 0 [expr {[llength $pins] / 2}] end] {
    if {[lindex $pins $index] ni $chosen} {
      lappend chosen [lindex $pins $index]
    }
  }
  foreach pin $chosen {
    set net [odb::dbNet_create $top $pin]
    set bterm [odb::dbBTerm_create $net $pin]
    $bterm setIoType [[$master findMTerm $pin] getIoType]
    [$block findITerm $pin] connect $net
    lappend routed_pins "$pin ($edge)"
  }
}

# the top is built in the database, not read from a netlist, so the
# design is declared linked for the floorplan commands
ord::design_created
initialize_floorplan -site asap7sc7p5t -die_area {0 0 400 260} -core_area {2.16 2.16 397.84 257.84}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
$block setLocation [expr {round(45.36 * $dbu)}] [expr {round(54 * $dbu)}]
$block setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5

set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $out/abstract_drc.rpt
set violations [drt::detailed_route_num_drvs]

# each top pin on the edge of its block pin, and each net routed
set routed 0
set nets [$top getNets]
set die [$top getDieArea]
foreach net $nets {
  set pin [$net getName]
  set box [[lindex [$net getBTerms] 0] getBBox]
  set side [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" :
    [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "none"}]
  if {$side ne [dict get $edges $pin]} {
    error "the top pin of $pin lies on the $side edge, its block pin on the [dict get $edges $pin] edge"
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

set lines [list [format "master %s class %s size %.3f x %.3f um" $design [$master getType] \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]]
lappend lines "pin shapes by use and layer: [lsort -stride 2 -index 0 $shapes]"
lappend lines "obstruction layers: [dict values [lsort -stride 2 -integer -index 0 $obstructions]]"
lappend lines "pin table and abstract agree on [llength [concat {*}[dict values $by_edge]]] signal pins"
lappend lines "nets to [join $routed_pins {, }]"
lappend lines "routed nets: $routed of [llength $nets]"
lappend lines "detailed route violations: $violations"
set file [open $out/abstract.txt w]
puts $file [join $lines \n]
close $file
if {$routed != [llength $nets] || $violations != 0} {
  error "the abstract does not route cleanly in the top ([lindex $lines end-1], [lindex $lines end])"
}
