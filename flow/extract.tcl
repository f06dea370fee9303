# extraction with the platform's via resistances set on the cut layers,
# which the technology LEF leaves at zero: without them the ECO stage read
# hold up to 16 ps better than the extracted sign-off
proc extract_routed {spef} {
  set tech [ord::get_db_tech]
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]]
  close $file
  if {[llength $vias] == 0} {
    utl::error FLW 44 "no via resistance in the platform's setRC.tcl"
  }
  foreach {line via kilohms} $vias {
    [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
