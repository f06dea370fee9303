source flow/platform.tcl
source flow/checks.tcl
source flow/extract.tcl
set out $::env(STAGE_DIR)
set design $::env(DESIGN)
set reports $out/reports

read_db $::env(BUILD_DIR)/$::env(FINAL_SOURCE)/$design.odb

# hand-off netlists: one for timing and one with supplies for layout checks
write_def $out/$design.def
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pwr.v
write_db $out/$design.odb

# parasitics at the kit's one extraction corner
extract_routed $out/$design.spef

tee -quiet -file $reports/area.txt {report_design_area}
tee -quiet -file $reports/cells.txt {report_cell_usage -verbose}
