read_db $::env(SPARES_BROKEN_IN)
set block [ord::get_db_block]
# ten clusters taken away, and one spare swapped to SLVT
set removed 0
foreach net [$block getNets] {
  if {[string match {spare_4[0-9]_*} [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match {spare_4[0-9]_*} [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed"
set inst [$block findInst spare_10_nand2x1_0]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_SL]
write_db $::env(SPARES_BROKEN_OUT)
