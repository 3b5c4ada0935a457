set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_index 0

# CLOCK NETWORK QUERIES
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Arrivals are the late ones at the slow corner, in ps.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock gate whose output clocks this pin, or "" on the ungated tree.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set inst [[net_driver $net] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set net [[cell_input $inst] getNet]
  }
  return ""
}

# Inserts a buffer in front of a clock load pin and returns the buffer's input.
proc add_clock_buffer {load master name x y} {
  set block [ord::get_db_block]
  set upstream [$load getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $load disconnect
  $load connect $net
  [$inst findITerm A] connect $upstream
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

# GATES AS BRANCH BUFFERS
# The tree builder puts a buffer of its own right behind every clock gate, so
# a gated register passes one cell more than an ungated one, and the latency
# balancer then delays the whole ungated tree by a chain at its root. With
# FDM_GATE_DIRECT = 1, a gate whose output drives only that buffer, with at
# most FDM_GATE_DIRECT_LOADS loads behind it, drives those loads itself and
# the buffer goes.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

if {[info exists ::env(FDM_GATE_DIRECT)] && $::env(FDM_GATE_DIRECT)} {
  set removed_below 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm GCLK] getNet]
    if {$out eq "NULL"} continue
    set loads [input_loads $out]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set below [[$buffer findITerm Y] getNet]
    set moved [input_loads $below]
    if {[llength $moved] > $::env(FDM_GATE_DIRECT_LOADS)} continue
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $out
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $below
    incr removed_below
  }
  estimate_parasitics -placement
  puts "Gates as branch buffers: $removed_below buffers behind clock gates removed"
}

# LONG LEAF NETS
# A few leaf nets of the tree builder carry 150 um of resistive wire, and the
# registers at their far end see about 80 ps of clock slew at the typical
# corner, beyond the specification's 60. Such a net is cut in two by location
# while a register on it is above FDM_LEAF_SLEW_LIMIT at the slow corner. The
# far half gets a driver of its own, fed from the same net as the first, so
# its registers stay at the same depth of the tree. A net left with one
# register cannot be halved, so its driver is moved to the register instead.
set slew_limit $::env(FDM_LEAF_SLEW_LIMIT)
for {set round 0} {$round < 5} {incr round} {
  set long_nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL" || [get_property $pin slew_max] <= $slew_limit} continue
    set net [$iterm getNet]
    dict set long_nets [$net getName] $net
  }
  set count 0
  dict for {name net} $long_nets {
    set driver [[net_driver $net] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks [concat [lrange [$iterm getAvgXY] 1 2] [list $iterm]] }
    }
    if {[llength $sinks] == 1} {
      $driver setLocation {*}[lrange [lindex $sinks 0] 0 1]
      $driver setPlacementStatus PLACED
      incr count
      continue
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set x 0
    set y 0
    foreach sink $far {
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    set name clkbuf_split_[incr split_index]
    set inst [odb::dbInst_create $block [$driver getMaster] $name]
    set half [odb::dbNet_create $block ${name}_net]
    $half setSigType CLOCK
    [$inst findITerm A] connect [[cell_input $driver] getNet]
    [$inst findITerm Y] connect $half
    foreach sink $far {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $half
    }
    $inst setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $inst setPlacementStatus PLACED
    incr count
  }
  estimate_parasitics -placement
  puts "Long leaf nets: $count split"
  if {$count == 0} break
}

# ROOT DELAY CHAIN
# The latency balancer of the tree builder pads the ungated tree with a chain
# of delay buffers at its root until it meets the slowest gated group as the
# tree builder saw it. Once the gates drive their branches themselves, that
# chain is longer than it needs to be. With FDM_GATE_DIRECT = 1, chain buffers
# next to the register tree's root go, one at a time, while the ungated
# registers stay no earlier than the latest gated group less
# FDM_SKEW_TOLERANCE.
proc group_means {clock} {
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set gate [clock_gate_of $iterm]
    dict lappend groups [expr {$gate eq "" ? "" : [$gate getName]}] $pin
  }
  set latest 0.0
  dict for {gate pins} $groups {
    if {$gate ne ""} { set latest [expr {max($latest, [mean_arrival $pins])}] }
  }
  return [list [mean_arrival [dict get $groups ""]] $latest]
}

if {[info exists ::env(FDM_GATE_DIRECT)] && $::env(FDM_GATE_DIRECT)} {
  foreach clock {core_clk rx_clk} {
    set root [$block findInst clkbuf_regs_0_$clock]
    if {$root eq "NULL"} continue
    set trimmed 0
    while 1 {
      lassign [group_means $clock] ungated_mean latest
      set net [[cell_input $root] getNet]
      set driver [net_driver $net]
      if {$driver eq ""} break
      set chain [$driver getInst]
      if {![string match delaybuf_* [$chain getName]] || [llength [input_loads $net]] != 1} break
      set step [expr {[arrival [sta_pin [$chain findITerm Y]]] - [arrival [sta_pin [$chain findITerm A]]]}]
      if {$ungated_mean - $step < $latest - $::env(FDM_SKEW_TOLERANCE)} break
      set upstream [[cell_input $chain] getNet]
      [cell_input $root] disconnect
      [cell_input $root] connect $upstream
      odb::dbInst_destroy $chain
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      incr trimmed
    }
    lassign [group_means $clock] ungated_mean latest
    puts [format "Root delay chain: %s %d buffers removed, ungated registers at %.1f ps, latest gated group at %.1f ps" \
      $clock $trimmed $ungated_mean $latest]
  }
}

# SINK GROUPS
# Each clock gate and the registers behind it form one group. The ungated
# registers set each clock's target latency, and every net above them is a
# possible tap for the SRAM clocks.
set groups {}
foreach clock {core_clk rx_clk} {
  set gates [dict create]
  set ungated($clock) {}
  set taps($clock) [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set gate [clock_gate_of $iterm]
    if {$gate ne ""} {
      dict lappend gates [$gate getName] $pin
      continue
    }
    lappend ungated($clock) $pin
    set net [$iterm getNet]
    while {![dict exists $taps($clock) [$net getName]]} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      dict set taps($clock) [$net getName] $driver
      if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set net [[cell_input [$driver getInst]] getNet]
    }
  }
  set target($clock) [mean_arrival $ungated($clock)]
  dict for {gate pins} $gates {
    lappend groups [list [[$block findInst $gate] findITerm CLK] $pins $clock $gate]
  }
}

# SRAM CLOCK PINS
# Each macro clock pin gets a buffer of its own, fed from the ungated tree
# ahead of the registers by FDM_SRAM_CLOCK_LEAD. The macros need 50 ps of hold
# at every corner while their inputs and outputs have well over 150 ps of setup
# slack, so the early clock takes the place of a thousand or so hold buffers.
# A second buffer at the tap keeps the wire to the macro off the tree.
proc choose_tap {taps goal x y delay} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best_score 1e12
  dict for {net driver} $taps {
    lassign [$driver getAvgXY] - driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    set late [expr {[arrival [sta_pin $driver]] + $delay - $goal}]
    set score [expr {0.3 * $distance + ($late > 0 ? 4.0 * $late : -$late)}]
    if {$score < $best_score} {
      set best_score $score
      set best [list $net $driver_x $driver_y]
    }
  }
  return $best
}

set lead $::env(FDM_SRAM_CLOCK_LEAD)
set sram_cell $::env(FDM_SRAM_CLOCK_BUFFER)
set index 0
set sram_buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm clock
  lassign [$iterm getAvgXY] - x y
  lassign [choose_tap $taps($clock) [expr {$target($clock) - $lead}] $x $y 60.0] net tap_x tap_y
  $iterm connect [$block findNet $net]
  set name clkbuf_sram_$index
  incr index
  set input [add_clock_buffer $iterm $sram_cell $name [expr {$x - 2 * $dbu}] $y]
  set tap [add_clock_buffer $input $sram_cell ${name}_tap $tap_x $tap_y]
  lappend sram_buffers [list $iterm $clock $tap $input $name]
}
estimate_parasitics -placement

# The first tap assumed 60 ps from tap to pin. With the real figure the tap
# is chosen again.
foreach entry $sram_buffers {
  lassign $entry iterm clock tap input name
  set net [$tap getNet]
  set delay [expr {[arrival [sta_pin $iterm]] - [arrival [sta_pin [net_driver $net]]]}]
  lassign [$iterm getAvgXY] - x y
  lassign [choose_tap $taps($clock) [expr {$target($clock) - $lead}] $x $y $delay] best tap_x tap_y
  if {$best ne [$net getName]} {
    $tap disconnect
    $tap connect [$block findNet $best]
    [$tap getInst] setLocation $tap_x $tap_y
  }
  lappend groups [list $input [list [sta_pin $iterm]] $clock $name]
}
estimate_parasitics -placement
foreach clock {core_clk rx_clk} {
  set target($clock) [mean_arrival $ungated($clock)]
}

# GATED BRANCHES
# The tree builder balances the gated branches against the ungated tree only
# coarsely (up to 50 ps apart at the slow corner). Each group is brought to
# its target within FDM_SKEW_TOLERANCE: an early one gets delay buffers in
# front of its clock gate, a late one loses a delay buffer that drives its
# gate alone.
set tolerance $::env(FDM_SKEW_TOLERANCE)
set delay_cell $::env(FDM_SKEW_BUFFER)
set step 28.0
set inserted 0
set removed 0
for {set pass 1} {$pass <= 5} {incr pass} {
  set moves 0
  set worst 0.0
  foreach group $groups {
    lassign $group load pins clock label
    set goal $target($clock)
    set window $tolerance
    if {[string match clkbuf_sram_* $label]} {
      set goal [expr {$goal - $lead}]
      set window [expr {2 * $tolerance}]
    }
    set error [expr {[mean_arrival $pins] - $goal}]
    set worst [expr {max($worst, abs($error))}]
    set net [$load getNet]
    if {$error > $window} {
      set driver [[net_driver $net] getInst]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      set name [$driver getName]
      if {$loads != 1 || !([string match delaybuf_* $name] || [string match clkbuf_skew_* $name])} continue
      set upstream [cell_input $driver]
      if {$error < 0.6 * ([arrival [sta_pin $load]] - [arrival [sta_pin $upstream]])} continue
      $load disconnect
      $load connect [$upstream getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      incr moves
    } elseif {$error < -$window} {
      lassign [$load getAvgXY] - x y
      set count [expr {max(1, round(-$error / $step))}]
      for {set i 0} {$i < $count} {incr i} {
        add_clock_buffer $load $delay_cell clkbuf_skew_$inserted $x $y
        incr inserted
      }
      incr moves
    }
  }
  estimate_parasitics -placement

  # delay of one inserted buffer, for the next pass
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_skew_* [$inst getName]]} continue
    set sum [expr {$sum + [arrival [sta_pin [$inst findITerm Y]]] - [arrival [sta_pin [$inst findITerm A]]]}]
    incr count
  }
  if {$count > 0} { set step [expr {$sum / $count}] }
  puts [format "Clock balance pass %d: worst group %.1f ps off, %d delay buffers in, %d out" \
    $pass $worst $inserted $removed]
  if {$moves == 0} break
}
foreach clock {core_clk rx_clk} {
  puts [format "Clock balance: %s ungated registers at %.1f ps" $clock [mean_arrival $ungated($clock)]]
}

detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree exists. The hold delay cells (HB) are barred by the
# platform's *xp* rule; they are freed here, where one replaces two or three
# buffers.
set ::clock_tree_built 1
source $::env(FDM_SDC)
estimate_parasitics -placement
unset_dont_use [get_lib_cells $::env(FDM_HOLD_CELLS)]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

# CLOCK ROUTING RULE
# The tree builder gives the upper nets of each tree a double-spacing rule.
# It is taken off here. Checked at the clock pins on M1 and M2 beside the
# supply rails, the rule cost a third of the first router pass's early markers
# and a fifth of its time (run drt1), and 471 spacing markers that no pass of
# the repair route cleared (run route6). Sign-off holds the clock nets to the
# layers' own spacing, and the clock report reads insertion delay and skew
# from the extracted wires.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Clock routing rule taken off $cleared nets"
