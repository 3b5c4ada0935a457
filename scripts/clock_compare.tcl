# Run through ORFS ('make clock-compare') at CORNER=WC, once for each
# database. CLOCK_COMPARE_SIDE is start or fix; the fix run compares its
# records with those that the start run left in CLOCK_COMPARE_DIR.
proc fail {message} {
  puts "CLOCK COMPARE FAILED: $message"
  exit 1
}

foreach name {CLOCK_COMPARE_ODB CLOCK_COMPARE_SIDE CLOCK_COMPARE_DIR CLOCK_SDC CLOCK_ROOT LIB_FILES RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set side $::env(CLOCK_COMPARE_SIDE)
set dir $::env(CLOCK_COMPARE_DIR)
file mkdir $dir

# SS CORNER
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
if {![file readable $::env(CLOCK_COMPARE_ODB)]} { fail "no database $::env(CLOCK_COMPARE_ODB)" }
read_db $::env(CLOCK_COMPARE_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. flow routed_timing.tcl]
source [file join [file dirname [info script]] .. flow metal_fix_wires.tcl]
read_mode_constraints $::env(CLOCK_ROOT) $::env(CLOCK_SDC) func

# CLOCK NETS
# Each clock is followed from its port through buffers, inverters and clock
# gates to the register and macro clock pins. A net is recorded with its
# pins and its decoded wire.
set lines {}
set pending {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
  }
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1

  set terminals {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lappend terminals [$inst getName]/[[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$master isBlock]} continue
    if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
  set data {}
  if {[$net getWire] ne "NULL"} {
    set data [wire_signature [wire_steps [$net getWire]]]
  }
  lappend lines [list net [$net getName] [lsort $terminals] $data]
}

# ARRIVALS AT THE CLOCK PINS
# The rising arrival of each clock at each register and macro clock pin,
# early and late, in ps. Extraction comes after the wires are recorded,
# since it rewrites the wires that it reads.
extract_routed [file join $dir $side.spef]

proc rising_arrival {pin side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      dict lappend found $clock [$path arrival]
    }
  }
  $paths finish
  return [dict map {clock arrivals} $found { tcl::mathfunc::$side {*}$arrivals }]
}

sta::worst_slack_cmd max
set sink_count 0
foreach pin [all_registers -clock_pins] {
  set early [rising_arrival $pin min]
  set late [rising_arrival $pin max]
  dict for {clock arrival} $late {
    lappend lines [list sink [get_full_name $pin] $clock [expr {1e12 * [dict get $early $clock]}] [expr {1e12 * $arrival}]]
    incr sink_count
  }
}
puts "Clock compare, $side: [dict size $seen] clock nets, $sink_count clock pin arrivals"

set out [open [file join $dir $side.txt] w]
puts $out [join $lines \n]
close $out
if {$side eq "start"} { exit }

# COMPARISON
set start_file [file join $dir start.txt]
if {![file readable $start_file]} { fail "no records of the start database in $dir" }
set in [open $start_file]
set start_lines [split [string trimright [read $in] \n] \n]
close $in

set start_nets [dict create]
set start_sinks [dict create]
foreach line $start_lines {
  switch [lindex $line 0] {
    net { dict set start_nets [lindex $line 1] [lrange $line 2 3] }
    sink { dict set start_sinks [lrange $line 1 2] [lrange $line 3 4] }
  }
}
set problems {}
set compared 0
set largest 0.0
set largest_pin ""
foreach line $lines {
  switch [lindex $line 0] {
    net {
      set name [lindex $line 1]
      if {![dict exists $start_nets $name]} {
        lappend problems "clock net $name is new"
        continue
      }
      lassign [dict get $start_nets $name] terminals data
      if {$terminals ne [lindex $line 2]} { lappend problems "clock net $name has other pins than at the start" }
      if {$data ne [lindex $line 3]} { lappend problems "clock net $name has wires that differ from the start" }
      dict unset start_nets $name
    }
    sink {
      set key [lrange $line 1 2]
      if {![dict exists $start_sinks $key]} {
        lappend problems "clock pin [join $key { by }] is new"
        continue
      }
      incr compared
      foreach now [lrange $line 3 4] was [dict get $start_sinks $key] {
        set difference [expr {abs($now - $was)}]
        if {$difference > $largest} {
          set largest $difference
          set largest_pin [lindex $key 0]
        }
      }
      dict unset start_sinks $key
    }
  }
}
foreach name [dict keys $start_nets] {
  lappend problems "clock net $name is missing"
}
foreach key [dict keys $start_sinks] {
  lappend problems "clock pin [join $key { by }] is missing"
}

puts [format "Clock compare: %d clock nets, %d clock pin arrivals compared at SS, largest arrival difference %.3f ps %s" \
  [dict size $seen] $compared $largest $largest_pin]
if {[llength $problems]} {
  foreach problem [lrange $problems 0 49] {
    puts "  $problem"
  }
  fail "[llength $problems] differences from the start database"
}
puts "Clock compare: every clock net's pins and wires are as at the start"
