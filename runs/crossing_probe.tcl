# Probe for the lane write-pointer crossing entry (record of run route13):
# feeds lane 0's pointer synchronizer bit 5 from bit 5 of the binary write
# pointer (its register's QN) instead of the Gray pointer, and writes the result for a
# 'signoff run --only crossings' against each form of the entry.
#   PROBE_IN=placed.odb PROBE_OUT=bad.odb openroad -no_init -exit runs/crossing_probe.tcl
read_db $::env(PROBE_IN)
set block [ord::get_db_block]
set sync ""
foreach inst [$block getInsts] {
  if {[string first {u_lane_read.gen_lane\[0\].u_pointer_sync.stage_1\[5\]} [$inst getName]] == 0} { set sync $inst }
}
if {$sync eq ""} { error "probe: no first synchronizer stage for lane 0 bit 5" }
# The scan flop has only QN, so the binary bit leaves the register inverted.
set binary ""
foreach inst [$block getInsts] {
  if {[string first {gen_lane\[0\].u_lane_write.write_pointer\[5\]} [$inst getName]] == 0} {
    set binary [[$inst findITerm QN] getNet]
  }
}
if {$binary eq "" || $binary eq "NULL"} { error "probe: no binary write pointer bit 5 register" }
set data_pin ""
foreach iterm [$sync getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} { set data_pin $iterm }
}
if {$data_pin eq ""} { error "probe: [$sync getName] has no D pin" }
puts "probe: [$sync getName]/D from [[$data_pin getNet] getName] to [$binary getName]"
$data_pin disconnect
$data_pin connect $binary
write_db $::env(PROBE_OUT)
