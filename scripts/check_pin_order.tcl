# usage: tclsh scripts/check_pin_order.tcl PIN_TABLE [INTEGRATION_NOTES]
# holds the pin table as built to the edges, layers and south order that
# the integration notes give in their section Edges and pins
if {[llength $argv] < 1} {
  puts "usage: tclsh scripts/check_pin_order.tcl PIN_TABLE \[INTEGRATION_NOTES\]"
  exit 2
}
set table_path [lindex $argv 0]
set notes_path [expr {[llength $argv] > 1 ? [lindex $argv 1] : "doc/integration.rst"}]

set faults 0
proc fault {text} {
  global faults
  if {[incr faults] <= 20} {
    puts "FAIL $text"
  }
}

proc cannot_read {text} {
  puts "FAIL $text"
  puts "pin order check: cannot run"
  exit 1
}

# pin table: pin, edge, layer, position and order along the edge
set file [open $table_path]
set header {}
set pins {}
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match #* $line]} continue
  set fields [split $line \t]
  if {$header eq ""} {
    set header $fields
    foreach column {pin edge layer position_um order} {
      if {$column ni $header} {
        cannot_read "pin table $table_path has no column $column"
      }
    }
    continue
  }
  set row {}
  foreach column $header value $fields {
    dict set row $column $value
  }
  dict set pins [dict get $row pin] $row
}
close $file
if {[dict size $pins] == 0} {
  cannot_read "pin table $table_path lists no pins"
}

# the section Edges and pins: its table rows, and the phase group rule
set file [open $notes_path]
set notes [read $file]
close $file
set lines [split $notes \n]
set start [lsearch -exact $lines "Edges and pins"]
if {$start < 0 || ![regexp {^-+$} [lindex $lines $start+1]]} {
  cannot_read "$notes_path has no section Edges and pins"
}
set section {}
for {set index [expr {$start + 2}]} {$index < [llength $lines]} {incr index} {
  if {[regexp {^[-=~]+$} [lindex $lines $index+1]] && [lindex $lines $index] ne ""} break
  lappend section [lindex $lines $index]
}
set section [join $section \n]
set rows {}
set cells {}
foreach line [split $section \n] {
  if {[regexp {^\s+\* - (.*)$} $line -> text]} {
    if {[llength $cells] > 0} {
      lappend rows $cells
    }
    set cells [list $text]
  } elseif {[regexp {^\s+- (.*)$} $line -> text] && [llength $cells] > 0} {
    lappend cells $text
  } elseif {[regexp {^\s{5,}(\S.*)$} $line -> text] && [llength $cells] > 0} {
    lset cells end "[lindex $cells end] $text"
  } elseif {[string trim $line] eq "" && [llength $cells] > 0} {
    lappend rows $cells
    set cells {}
  }
}
if {[llength $cells] > 0} {
  lappend rows $cells
}
set prose [regsub -all {\s+} $section " "]
set phase_rule {Phase group ``p`` holds lanes ``p`` and ``p+4``. For each lane the sixteen bits alternate ``in_data`` and ``out_data``, bit 0 first}
if {[string first $phase_rule $prose] < 0} {
  cannot_read "$notes_path no longer states the phase group order in the words this check expands"
}
if {![regexp {The south edge carries (\d+) pins} $prose -> south_count]} {
  cannot_read "$notes_path states no south pin count"
}

proc phase_group {group} {
  set names {}
  foreach lane [list $group [expr {$group + 4}]] {
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend names "in_data\[[expr {16 * $lane + $bit}]\]" "out_data\[[expr {16 * $lane + $bit}]\]"
    }
  }
  return $names
}

# one item of a row: a port, a bus range, a phase group or the bus channels
proc expand {item} {
  global pins
  if {[regexp {^``(\w+)``$} $item -> name]} {
    return [list $name]
  }
  if {[regexp {^``(\w+)\[(\d+)(\.\.|:)(\d+)\]``$} $item -> name first separator last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$name\[$bit\]"
    }
    return $names
  }
  if {[regexp {^phase group (\d)$} $item -> group]} {
    return [phase_group $group]
  }
  if {$item eq "AXI4-Lite channels"} {
    return [lsort -dictionary [lsearch -all -inline -glob [dict keys $pins] s_axi_*]]
  }
  cannot_read "the integration notes list \"$item\", which this check cannot expand"
}

set planned {}
foreach row $rows {
  lassign $row edge list layer
  if {$edge ni {south north east west}} continue
  set names {}
  foreach item [split $list ",;"] {
    set item [string trim [regsub -all {\s+} $item " "]]
    if {$item ne ""} {
      lappend names {*}[expand $item]
    }
  }
  dict set planned $edge names $names
  dict set planned $edge layer [lindex [split $layer ", "] 0]
}
foreach edge {south north east west} {
  if {![dict exists $planned $edge]} {
    cannot_read "the integration notes give no pins for the $edge edge"
  }
}

# the south edge in the converter wrapper's order
set expected [dict get $planned south names]
if {[llength $expected] != $south_count} {
  cannot_read "the integration notes' south list expands to [llength $expected] pins, not the $south_count that they state"
}
set built {}
dict for {name row} $pins {
  if {[dict get $row edge] eq "south"} {
    lappend built [list [dict get $row order] $name]
  }
}
set built [lmap entry [lsort -integer -index 0 $built] {lindex $entry 1}]
if {$built ne $expected} {
  for {set index 0} {$index < max([llength $built], [llength $expected])} {incr index} {
    if {[lindex $built $index] ne [lindex $expected $index]} {
      fault "south pin [expr {$index + 1}] is [lindex $built $index], the converter wrapper expects [lindex $expected $index]"
    }
  }
}

# every pin on its planned edge and layer, and no pin unplanned
set owner {}
dict for {edge plan} $planned {
  foreach name [dict get $plan names] {
    dict set owner $name $edge
    if {![dict exists $pins $name]} {
      fault "pin $name, planned on the $edge edge, is missing"
      continue
    }
    set row [dict get $pins $name]
    if {[dict get $row edge] ne $edge} {
      fault "pin $name is on the [dict get $row edge] edge, planned on the $edge edge"
    }
    if {[dict get $row layer] ne [dict get $plan layer]} {
      fault "pin $name is on [dict get $row layer], planned on [dict get $plan layer]"
    }
  }
}
dict for {name row} $pins {
  if {![dict exists $owner $name]} {
    fault "pin $name is on no edge's list in the integration notes"
  }
}

# the order column follows the position along each edge
foreach edge {south north east west} {
  set along {}
  dict for {name row} $pins {
    if {[dict get $row edge] eq $edge} {
      lappend along [list [dict get $row order] [dict get $row position_um] $name]
    }
  }
  set previous ""
  foreach entry [lsort -integer -index 0 $along] {
    lassign $entry order position name
    if {$previous ne "" && $position <= $previous} {
      fault "pin $name is number $order on the $edge edge but does not lie beyond the one before it"
    }
    set previous $position
  }
}

if {$faults > 0} {
  puts "pin order check: [expr {$faults == 1 ? "1 fault" : "$faults faults"}]"
  exit 1
}
puts "pin order check: pass, [llength $expected] south pins in the converter wrapper's order, [dict size $pins] pins on their planned edges"
