# Writes a copy of a routed database with its first macro one site to the east and one M2 rail
# segment gone, which the frozen grid check must refuse.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    break
  }
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 54}] $y
$inst setPlacementStatus FIRM
puts "moved [$inst getName] by 0.054 um"

foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
      puts "removed M2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      odb::dbSBox_destroy $box
      break
    }
  }
  break
}
write_db $::env(CHANGED_DB)
