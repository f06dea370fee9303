# share of SLVT cells in a database against the specification's limit;
# filler, decap and tap cells carry no logic and are left out

set db_file $::env(CHECK_SLVT_DB)
if {![file exists $db_file]} {
  puts "FAIL $db_file is missing"
  exit 1
}
read_db $db_file

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL no standard cells in $db_file"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set limit $::env(SLVT_MAX_PCT)
set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
puts [format "%s SLVT %d of %d cells, %.2f%%, limit %s%%" $verdict $slvt $cells $share $limit]
exit [expr {$verdict eq "pass" ? 0 : 1}]
