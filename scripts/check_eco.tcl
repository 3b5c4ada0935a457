# Run as 'openroad -exit scripts/check_eco.tcl' with ECO_BASE_ODB and ECO_ODB
# naming the two databases. ECO_EDIT may name a script that edits the ECO
# database in memory first, for the cases in tests/cases/.
foreach name {ECO_BASE_ODB ECO_ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "ECO CHECK FAILED: no readable database in $name"
    exit 1
  }
}
set move_limit_um [expr {[info exists ::env(ECO_MOVE_LIMIT_UM)] ? $::env(ECO_MOVE_LIMIT_UM) : 10.0}]
set added_limit_pct [expr {[info exists ::env(ECO_ADDED_PCT)] ? $::env(ECO_ADDED_PCT) : 3.0}]
set moved_limit_pct [expr {[info exists ::env(ECO_MOVED_PCT)] ? $::env(ECO_MOVED_PCT) : 5.0}]
set clock_ports [expr {[info exists ::env(ECO_CLOCKS)] ? $::env(ECO_CLOCKS) : {core_clk rx_clk axi_clk}}]
set supply_nets {VDD VSS}

# Taps, fill and decaps carry no logic; fill and decaps are removed and
# inserted again around every edit, so they are left out of every count.
proc counted {inst} {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} { return 0 }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc missing {names others} {
  set known {}
  foreach name $others { dict set known $name 1 }
  return [lmap name $names { expr {[dict exists $known $name] ? [continue] : $name} }]
}

proc place {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y [$inst getOrient]]
}

# Every cell on a clock net from the clock ports to the register and macro
# clock pins: buffers, inverters, clock gates and the tree's dummy loads.
proc clock_cells {block ports} {
  set found {}
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no clock port $port"
    }
    lappend nets [$bterm getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      if {[dict exists $found $name] || [$master isBlock]} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
      lassign [place $inst] x y orientation
      set units [$block getDbUnitsPerMicron]
      dict set found $name [format "%s at %.3f %.3f %s" [$master getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] $orientation]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

proc supply_shapes {block net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no supply net $net_name" }
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lappend shapes "via [$via getName] [$box getViaXY]"
      } else {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
      }
    }
  }
  return [lsort $shapes]
}

# name: {master x y orientation} of the counted cells, the registers,
# the clock cells and the supply shapes of one database
proc snapshot {block ports supplies} {
  set cells {}
  set registers {}
  foreach inst [$block getInsts] {
    if {![counted $inst]} continue
    set master [$inst getMaster]
    dict set cells [$inst getName] [list [$master getName] {*}[place $inst]]
    if {[$master isSequential]} { lappend registers [$inst getName] }
  }
  set shapes {}
  foreach net $supplies { dict set shapes $net [supply_shapes $block $net] }
  return [dict create cells $cells registers [lsort $registers] \
    clock [clock_cells $block $ports] supply $shapes]
}

# LOAD
# The base goes into a database of its own; the ECO database is the main one,
# so that an edit script works on it as on any other.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_ODB)
set base_block [[$base_db getChip] getBlock]
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
if {[info exists ::env(ECO_EDIT)] && $::env(ECO_EDIT) ne ""} {
  source $::env(ECO_EDIT)
}
set units [$block getDbUnitsPerMicron]

if {[catch {
  set before [snapshot $base_block $clock_ports $supply_nets]
  set after [snapshot $block $clock_ports $supply_nets]
} message]} {
  puts "ECO CHECK FAILED: $message"
  exit 1
}
set old [dict get $before cells]
set new [dict get $after cells]
set base_count [dict size $old]
if {$base_count == 0} {
  puts "ECO CHECK FAILED: the base database holds no cell"
  exit 1
}

# CELLS
set added 0
set removed 0
set resized 0
set moved 0
set largest 0.0
set largest_name ""
set far {}
dict for {name now} $new {
  if {![dict exists $old $name]} {
    incr added
    continue
  }
  lassign [dict get $old $name] master x y orientation
  lassign $now new_master new_x new_y new_orientation
  if {$master ne $new_master} { incr resized }
  if {[list $x $y $orientation] eq [list $new_x $new_y $new_orientation]} continue
  incr moved
  set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $units}]
  if {$distance > $largest} {
    set largest $distance
    set largest_name $name
  }
  if {$distance > $move_limit_um} { lappend far [format "%s (%.2f um)" $name $distance] }
}
dict for {name was} $old {
  if {![dict exists $new $name]} { incr removed }
}

# REGISTERS
set old_registers [dict get $before registers]
set new_registers [dict get $after registers]
set registers_gone [missing $old_registers $new_registers]
set registers_new [missing $new_registers $old_registers]

# CLOCK CELLS
set old_clock [dict get $before clock]
set new_clock [dict get $after clock]
set clock_changes {}
foreach name [lsort -unique [concat [dict keys $old_clock] [dict keys $new_clock]]] {
  if {![dict exists $new_clock $name]} {
    lappend clock_changes "$name removed"
  } elseif {![dict exists $old_clock $name]} {
    lappend clock_changes "$name added"
  } elseif {[dict get $old_clock $name] ne [dict get $new_clock $name]} {
    lappend clock_changes "$name was [dict get $old_clock $name], is [dict get $new_clock $name]"
  }
}

# SUPPLY SHAPES
set supply_changes {}
foreach net $supply_nets {
  set was [dict get $before supply $net]
  set now [dict get $after supply $net]
  if {$was ne $now} {
    set gone [llength [missing $was $now]]
    set fresh [llength [missing $now $was]]
    lappend supply_changes "$net: $gone shapes gone, $fresh new"
  }
}

# FIGURES
set added_limit [expr {int(floor($base_count * $added_limit_pct / 100.0))}]
set moved_limit [expr {int(floor($base_count * $moved_limit_pct / 100.0))}]
puts [format "base cells %d (taps, fill and decaps left out)" $base_count]
puts [format "added %d (limit %d), removed %d, resized %d" $added $added_limit $removed $resized]
puts [format "moved %d (limit %d), largest move %.2f um %s(limit %.1f um)" $moved $moved_limit \
  $largest [expr {$largest_name eq "" ? "" : "at $largest_name "}] $move_limit_um]
puts [format "sequential cells %d, clock cells %d, supply shapes %s" [llength $new_registers] [dict size $new_clock] \
  [join [lmap net $supply_nets { string cat $net " " [llength [dict get $after supply $net]] }] ", "]]

set failures {}
if {[llength $far]} {
  lappend failures "moved more than $move_limit_um um: [join [lrange $far 0 4] {, }][expr {[llength $far] > 5 ? " and [expr {[llength $far] - 5}] more" : ""}]"
}
if {$added > $added_limit} { lappend failures "$added cells added, more than $added_limit" }
if {$moved > $moved_limit} { lappend failures "$moved cells moved, more than $moved_limit" }
if {[llength $registers_gone]} {
  lappend failures "[llength $registers_gone] sequential cells removed or renamed: [join [lrange $registers_gone 0 4] {, }]"
}
if {[llength $registers_new]} {
  lappend failures "[llength $registers_new] sequential cells added or renamed: [join [lrange $registers_new 0 4] {, }]"
}
if {[llength $clock_changes]} {
  lappend failures "[llength $clock_changes] clock cells differ: [join [lrange $clock_changes 0 4] {; }]"
}
if {[llength $supply_changes]} {
  lappend failures "supply shapes differ: [join $supply_changes {; }]"
}

if {[llength $failures]} {
  puts "ECO CHECK FAILED: [join $failures {; }]"
  exit 1
}
puts "ECO CHECK PASSED"
exit 0
