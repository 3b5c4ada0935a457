# Moves one descriptor-queue register to the neighbouring leaf net of its
# clock, a change that the clock comparison must report.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match u_back_end.u_descriptor_queue.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set first [lindex $flops 0]
set first_net [[$first findITerm CLK] getNet]
lassign [$first getLocation] x y
set best {}
foreach other $flops {
  set net [[$other findITerm CLK] getNet]
  if {$net eq $first_net} continue
  lassign [$other getLocation] ox oy
  lappend best [list [expr {abs($ox - $x) + abs($oy - $y)}] $net]
}
set target [lindex [lsort -integer -index 0 $best] 0 1]
set pin [$first findITerm CLK]
$pin disconnect
$pin connect $target
puts "Bad input: [$first getName]/CLK moved from [$first_net getName] to [$target getName]"
