# CLOCK TREE
# Every cell from the clock ports to the register and macro clock pins keeps
# its master, and no clock net takes a buffer.
set clock_nets [lmap port {core_clk rx_clk axi_clk} { [$block findBTerm $port] getNet }]
set tree_cells {}
set tree_nets {}
while {[llength $clock_nets]} {
  set net [lindex $clock_nets end]
  set clock_nets [lrange $clock_nets 0 end-1]
  $net setDoNotTouch 1
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [$inst isDoNotTouch]} continue
    if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
    $inst setDoNotTouch 1
    lappend tree_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend clock_nets [$output getNet] }
    }
  }
}
puts "ECO: [llength $tree_cells] clock cells and [llength $tree_nets] clock nets held"

# SETUP BY THRESHOLD AND SIZE
# Registers may change size or threshold but are never cloned, and no buffer
# is removed, so every cell of the base keeps its name.
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 3}]
log_cmd repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -verbose

# SETUP BY BUFFERS
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  log_cmd repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning \
    -skip_buffer_removal -verbose
}

# HOLD
log_cmd repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose

foreach inst $tree_cells { $inst setDoNotTouch 0 }
foreach net $tree_nets { $net setDoNotTouch 0 }

# ALLOWANCES
# A round is held to the allowances against its own start, so that one that
# overshoots stops before routing. make check-eco counts against the base.
set added_limit [expr {int(0.03 * [dict size $before])}]
set slvt_limit 32.0
set added 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  if {![counted $inst]} continue
  incr cells
  if {![dict exists $before [$inst getName]]} { incr added }
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "ECO: %d cells added (round limit %d), SLVT %.1f%% of %d cells (limit %.0f%%)" \
  $added $added_limit $slvt_share $cells $slvt_limit]
if {$added > $added_limit || $slvt_share > $slvt_limit} {
  error "ECO round exceeds its allowance; the database is not routed"
}
report_slack "after the round's repair (global-route estimates on changed nets)"
