# Removes every spare group whose tie cell lies in the east half of the core,
# which leaves the logic there far from any spare.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set removed 0
foreach tie [$block getInsts] {
  if {![string match spare_*_tie [$tie getName]] || [lindex [$tie getLocation] 0] < $middle} continue
  set group [string range [$tie getName] 0 end-4]
  [$block findNet ${group}_tie_low] setDoNotTouch 0
  foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "Removed $removed spare cells in the east half"
