source flow/platform.tcl
source flow/checks.tcl
set out $::env(STAGE_DIR)
set design $::env(DESIGN)

read_kit_lefs
read_verilog $::env(BUILD_DIR)/synth/$design.v
link_design $design
read_flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline: twice as wide as tall at the starting utilization; the core height
# leaves the banks' 84 um, which is no multiple of a row, flush with the north edge
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set bank [[ord::get_db] findMaster fakeram_256x128]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set regfile_width [expr {double([$regfile getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile getHeight]) / $dbu}]

set core_target [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set bank_remainder [expr {$bank_height - $row_height * floor($bank_height / $row_height)}]
set rows [expr {round((sqrt($core_target / $::env(DIE_ASPECT)) - $bank_remainder) / $row_height)}]
set core_height [expr {$rows * $row_height + $bank_remainder}]
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$::env(DIE_ASPECT) * $die_height}]

# the core's east edge lies where a bank's width ends on the site grid
set bank_sites [expr {floor($bank_width / $site_width)}]
set bank_rest [expr {$bank_width - $bank_sites * $site_width}]
set core_sites [expr {floor(($die_width - 2 * $margin_x - $bank_rest) / $site_width)}]
set core_width [expr {$core_sites * $site_width + $bank_rest}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
# rows fill whole sites; the core keeps the bank's fraction of a site and of a row
$block setCoreArea [odb::new_Rect [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}] \
  [expr {round(($margin_x + $core_width) * $dbu)}] [expr {round(($margin_y + $core_height) * $dbu)}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# banks by index, west to east, against the north edge; in each pair the west
# bank is mirrored, so that both pin edges face the channel between them
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]]
if {[llength $banks] != 8} {
  utl::error FLW 10 "expected 8 banks, found [llength $banks]"
}
# a macro's pins on M4 must lie on the M4 tracks, which meet the row grid
# every eighth row: the macro moves by rows in the given direction (1 up,
# -1 down) to the nearest row that puts them there, or the router finds no
# track through the pins
proc track_aligned_y {master y direction} {
  global block dbu row_height
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set pin_y ""
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$pin_y eq "" && [[$box getTechLayer] getName] eq "M4"} {
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set row [expr {round($row_height * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  for {set rows 0} {$rows < 16} {incr rows} {
    set candidate [expr {$y_dbu + $direction * $rows * $row}]
    if {($candidate + $pin_y - $origin) % $step == 0} {
      return [expr {double($candidate) / $dbu}]
    }
  }
  utl::error FLW 12 "no row puts [$master getName]'s M4 pins on the tracks"
}

set channel $::env(PAIR_CHANNEL)
set bank_y [track_aligned_y $bank [expr {$core_top - $bank_height}] -1]

set x $core_left
set west_group {}
foreach pair {0 1} {
  lappend west_group $x MY
  set x [snap_up [expr {$x + $bank_width + $channel}] $core_left $site_width]
  lappend west_group $x R0
  set x [snap_up [expr {$x + $bank_width}] $core_left $site_width]
}
set west_group_right $x

set x [expr {$core_right - $bank_width}]
set east_group {}
foreach pair {0 1} {
  set east_group [linsert $east_group 0 $x R0]
  set x [snap_down [expr {$x - $channel - $bank_width}] $core_left $site_width]
  set east_group [linsert $east_group 0 $x MY]
  set x [snap_down [expr {$x - $bank_width}] $core_left $site_width]
}
set east_group_left [expr {$x + $bank_width}]

foreach name $banks {x orientation} [concat $west_group $east_group] {
  place_macro -macro_name $name -location [list $x $bank_y] -orientation $orientation -exact
}

# register files side by side in the south-west corner, upright, each with
# its pin edge facing east into its own channel, raised over the pin escape
set regfiles [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [$inst getName] : [continue]}
}]]
if {[llength $regfiles] != 3} {
  utl::error FLW 11 "expected 3 register files, found [llength $regfiles]"
}
set x $core_left
set regfile_y [track_aligned_y $regfile [expr {$core_bottom + $::env(REGFILE_RAISE)}] 1]
foreach name $regfiles {
  place_macro -macro_name $name -location [list $x $regfile_y] -orientation MY -exact
  set x [snap_up [expr {$x + $regfile_width + $::env(REGFILE_CHANNEL)}] $core_left $site_width]
}

# keep-outs: the halo is recorded on each macro and cut from the rows
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  }
}
check_macros

# rows, end caps and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

source flow/spares.tcl

# south edge in the converter wrapper's order, west to east
set south [list obs_valid]
for {set bit 0} {$bit < 48} {incr bit} {
  lappend south "obs_data\[$bit\]"
}
lappend south orx_clk
proc phase_group {phase} {
  set pins {}
  foreach lane [list $phase [expr {$phase + 4}]] {
    for {set bit 0} {$bit < 16} {incr bit} {
      set index [expr {16 * $lane + $bit}]
      lappend pins "in_data\[$index\]" "out_data\[$index\]"
    }
  }
  return $pins
}
lappend south {*}[phase_group 0] {*}[phase_group 1]
lappend south in_valid clk_f1 clk_f2 out_valid
lappend south {*}[phase_group 2] {*}[phase_group 3]

# register bus and its clock and resets on the north edge, between the bank groups
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set north {}
foreach pattern {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} {
  lappend north {*}[lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
}
lappend north irq axi_aclk rst_core_n rst_axi_n

# observation reset on the west edge, test ports on the east edge
set west [list rst_orx_n]
set east [list test_mode scan_en]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend east "scan_in\[$bit\]" "scan_out\[$bit\]"
}

set placed [concat $south $north $west $east]
foreach port $ports {
  if {[lsearch -exact $placed $port] < 0} {
    utl::error FLW 12 "port $port has no side"
  }
}
if {[llength $placed] != [llength $ports] || [llength [lsort -unique $placed]] != [llength $placed]} {
  utl::error FLW 13 "pin lists and ports disagree"
}

# pins on the track grid; a pitch of whole tracks, centred on its span
proc track_origin {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$direction eq "x"} {
    return [expr {double([lindex [$grid getGridX] 0]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }
  return [expr {double([lindex [$grid getGridY] 0]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc track_pitch {layer} {
  return [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc place_row {pins layer side low high max_tracks} {
  global die_width die_height
  set pitch [track_pitch $layer]
  set count [llength $pins]
  set tracks $max_tracks
  if {$count > 1} {
    set tracks [expr {min($max_tracks, int(floor(($high - $low) / ($count - 1) / $pitch)))}]
  }
  set spacing [expr {$tracks * $pitch}]
  set direction [expr {$side in {south north} ? "x" : "y"}]
  set origin [track_origin $layer $direction]
  set start [snap_down [expr {($low + $high - ($count - 1) * $spacing) / 2}] $origin $pitch]
  set depth 0.192
  set width 0.024
  foreach pin $pins {
    switch $side {
      south { place_pin -pin_name $pin -layer $layer -location [list $start [expr {$depth / 2}]] -pin_size [list $width $depth] }
      north { place_pin -pin_name $pin -layer $layer -location [list $start [expr {$die_height - $depth / 2}]] -pin_size [list $width $depth] }
      west { place_pin -pin_name $pin -layer $layer -location [list [expr {$depth / 2}] $start] -pin_size [list $depth $width] }
      east { place_pin -pin_name $pin -layer $layer -location [list [expr {$die_width - $depth / 2}] $start] -pin_size [list $depth $width] }
    }
    set start [expr {$start + $spacing}]
  }
  return $spacing
}

set south_pitch [place_row $south $::env(SOUTH_PIN_LAYER) south $core_left $core_right $::env(SOUTH_PIN_PITCH_TRACKS)]
set north_pitch [place_row $north $::env(NORTH_PIN_LAYER) north $west_group_right $east_group_left $::env(NORTH_PIN_PITCH_TRACKS)]
set side_tracks [expr {int(round($::env(SIDE_PIN_PITCH) / [track_pitch $::env(SIDE_PIN_LAYER)]))}]
place_row $west $::env(SIDE_PIN_LAYER) west $core_bottom [expr {$core_bottom + $::env(REGFILE_RAISE)}] $side_tracks
place_row $east $::env(SIDE_PIN_LAYER) east $core_bottom $bank_y $side_tracks

# reports
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set report [open $out/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "core %.3f x %.3f um at (%.3f %.3f)" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $core_left $core_bottom]
puts $report [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $report [format "utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "south pitch %.3f um, north pitch %.3f um" $south_pitch $north_pitch]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-40s %-8s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
close $report

source flow/units.tcl
report_unit_cells $out/reports/cells_by_unit.txt

write_db $out/$design.odb
