read_db $::env(METAL_TIE_BROKEN_IN)
set block [ord::get_db_block]
# bit 1's tie of the other value moved 30 um away, and bit 2's tie of the
# other value joined to its bit net as a second driver
set inst [$block findInst metal_revision_spare_1]
$inst setDoNotTouch 0
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 30000}] $y
set inst [$block findInst metal_revision_spare_2]
$inst setDoNotTouch 0
set net [$block findNet {u_regs/metal_revision\[2\]}]
$net setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $net
  }
}
write_db $::env(METAL_TIE_BROKEN_OUT)
