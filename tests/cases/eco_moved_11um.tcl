# Edits the ECO database for scripts/check_eco.tcl, which must then fail:
#   make check-eco ECO_EDIT=tests/cases/eco_moved_11um.tcl
# One NAND2 in the west half of the core moves 11 um east, 1 um past the
# limit, and keeps its row and orientation.
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set step [expr {11 * [$block getDbUnitsPerMicron]}]

foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[string match NAND2* [[$inst getMaster] getName]] && $x < $centre} break
}
$inst setLocation [expr {$x + $step}] $y
puts "EDIT: [$inst getName] moved 11 um east"
