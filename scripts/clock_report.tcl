# Run through ORFS ('make clock-report'), which gives LIB_FILES and RCX_RULES
# for the corner that CORNER names. CLOCK_ODB, CLOCK_CORNER, CLOCK_SDC,
# CLOCK_DIR and CLOCK_ROOT come from the make target.
proc fail {message} {
  puts "CLOCK REPORT FAILED: $message"
  exit 1
}

foreach name {CLOCK_ODB CLOCK_CORNER CLOCK_SDC CLOCK_DIR CLOCK_ROOT LIB_FILES RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CLOCK_CORNER)
set clocks {core_clk rx_clk axi_clk}
file mkdir $::env(CLOCK_DIR)

# CORNER
foreach library $::env(LIB_FILES) {
  if {![file readable $library] || [catch {read_liberty $library} message]} {
    fail "corner $corner: cannot read $library"
  }
}
if {![file readable $::env(CLOCK_ODB)]} { fail "no database $::env(CLOCK_ODB)" }
read_db $::env(CLOCK_ODB)

set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} { dict set masters [$master getName] 1 }
}
set unknown [lmap name [dict keys $masters] { expr {[get_lib_cells -quiet */$name] eq "" ? $name : [continue]} }]
if {[llength $unknown]} {
  fail "corner $corner has no Liberty for [llength $unknown] cells, [join [lrange [lsort $unknown] 0 2] {, }] among them"
}

source [file join [file dirname [info script]] .. flow routed_timing.tcl]
extract_routed [file join $::env(CLOCK_DIR) $corner.spef]
read_mode_constraints $::env(CLOCK_ROOT) $::env(CLOCK_SDC) func

# LATENCY AT THE REGISTER CLOCK PINS
# Every register here takes the rising edge, through a clock path that does
# not invert. The latency of a pin is taken midway between its early and late
# arrival, which undoes the OCV derates. SRAM clock pins are left out.
proc rising_latency {pin clock side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} { return "" }
  return [tcl::mathfunc::$side {*}$found]
}

sta::worst_slack_cmd max
set rows {}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} { fail "the SDC defines no clock $clock" }
  set falling [all_registers -fall_clock $clock -clock_pins]
  if {[llength $falling]} { fail "$clock has [llength $falling] falling-edge registers, which this report does not measure" }

  set latencies {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[get_property [$pin instance] is_memory]} continue
    set early [rising_latency $pin $clock min]
    set late [rising_latency $pin $clock max]
    if {$early eq "" || $late eq ""} { fail "$clock reaches [get_full_name $pin] only inverted or not at all" }
    lappend latencies [expr {1e12 * ($early + $late) / 2}]
  }
  if {![llength $latencies]} { fail "$clock has no register sinks" }
  set register_count($clock) [llength $latencies]

  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  lappend rows [format "%-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner \
    [llength $latencies] $low $mean $high [expr {$high - $low}]]
}

set out [open [file join $::env(CLOCK_DIR) $corner.txt] w]
puts $out [join $rows \n]
close $out
puts [join $rows \n]

# TREE STRUCTURE
# The structure does not depend on the corner, so only the slow corner's run
# writes it. Each clock is followed from its port through buffers,
# inverters and clock gates down to the register and SRAM clock pins. A cell
# with no clock pin below it is a load cell, not part of the tree. Masters are
# shown without their ASAP7_75t_ infix.
proc short_master {inst} {
  return [string map {ASAP7_75t_ ""} [[$inst getMaster] getName]]
}

proc display_name {name} {
  return [string map {\\ ""} $name]
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# Returns the register and SRAM clock pins below the net. Each tree cell is
# kept in ::tree with its registers, the number of its loads that lead to
# registers and its master. Each clock pin goes to ::sinks with the cells
# above it.
proc walk_tree {net path} {
  set registers 0
  set srams 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match ICG* $master] && $pin eq "CLK") || [regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [cell_output $inst]
      set below {0 0}
      if {$output ne ""} { set below [walk_tree [$output getNet] [concat $path [list $inst]]] }
      lassign $below cell_registers cell_srams
      if {$cell_registers + $cell_srams == 0} {
        dict set ::tree_loads [$inst getName] $master
        continue
      }
      set fanout 0
      foreach load [[$output getNet] getITerms] {
        set name [[$load getInst] getName]
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        if {([dict exists $::tree $name] && [lindex [dict get $::tree $name] 0] > 0)
            || [dict exists $::register_pins $name/[[$load getMTerm] getName]]} {
          incr fanout
        }
      }
      dict set ::tree [$inst getName] [list $cell_registers $fanout [short_master $inst]]
      incr registers $cell_registers
      incr srams $cell_srams
    } elseif {[[$inst getMaster] isBlock]} {
      incr srams
      lappend ::sinks [list sram $path]
    } elseif {[dict exists $::register_pins [$inst getName]/$pin]} {
      incr registers
      lappend ::sinks [list register $path]
    } else {
      fail "clock net [display_name [$net getName]] drives [display_name [$inst getName]]/$pin ($master), which is neither a tree cell nor a register"
    }
  }
  return [list $registers $srams]
}

proc span {values} {
  if {[lsearch -not -regexp $values {^[0-9]+$}] >= 0} { return - }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [expr {$low == $high ? $low : "$low-$high"}]
}

# One line for a group of clock pins. Each path is a list of levels, root
# chain, delay buffers, balance buffers and a dictionary of masters.
proc group_line {label gates registers paths} {
  set masters [lsort -unique [concat {*}[lmap path $paths { dict keys [lindex $path 4] }]]]
  set cells [lmap master $masters {
    set counts [lmap path $paths { expr {[dict exists [lindex $path 4] $master] ? [dict get [lindex $path 4] $master] : 0} }]
    string cat $master " " [span $counts]
  }]
  return [format "  %-66s %5s %9s %6s %5s %8s %5s  %s" $label $gates [span $registers] \
    [span [lmap path $paths { lindex $path 0 }]] [span [lmap path $paths { lindex $path 1 }]] \
    [span [lmap path $paths { lindex $path 2 }]] [span [lmap path $paths { lindex $path 3 }]] [join $cells {, }]]
}

if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set register_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set register_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
  set classes {delaybuf_* clkbuf_skew_* clkbuf_split_* clkbuf_sram_*}
  set in_database [dict create]
  foreach inst [$block getInsts] {
    foreach class $classes {
      if {[string match $class [$inst getName]]} { dict incr in_database $class }
    }
  }

  set lines [list "Tree structure of [file tail $::env(CLOCK_ODB)] ($::env(CLOCK_ODB)), masters without ASAP7_75t_"]
  set tree_cells {}
  foreach clock $clocks {
    set tree [dict create]
    set tree_loads [dict create]
    set sinks {}
    set ports [get_property [get_clocks $clock] sources]
    if {[llength $ports] != 1} { fail "$clock has [llength $ports] sources, the tree walk needs one port" }
    set bterm [$block findBTerm [get_full_name [lindex $ports 0]]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "$clock: no net on port [get_full_name [lindex $ports 0]]" }
    lassign [walk_tree [$bterm getNet] {}] registers srams
    if {$registers != $register_count($clock)} {
      fail "$clock: the tree walk reaches $registers registers, timing finds $register_count($clock)"
    }
    lappend tree_cells {*}[dict keys $tree]

    # CELLS AND NAMED BUFFERS
    set masters [dict create]
    dict for {name info} $tree { dict incr masters [lindex $info 2] }
    set loads [dict create]
    dict for {name master} $tree_loads { dict incr loads [string map {ASAP7_75t_ ""} $master] }
    set cell_count [dict size $tree]
    lappend lines "" [format "%s: %d clock pins (%d registers, %d SRAM), %d tree cells, %.1f clock pins per cell" \
      $clock [expr {$registers + $srams}] $registers $srams $cell_count [expr {double($registers + $srams) / $cell_count}]]
    lappend lines "  cells by master: [join [lmap master [lsort [dict keys $masters]] { string cat $master " " [dict get $masters $master] }] {, }]"
    set named {}
    foreach class $classes {
      set count [llength [lsearch -all -glob [dict keys $tree] $class]]
      set total [expr {[dict exists $in_database $class] ? [dict get $in_database $class] : 0}]
      lappend named "$class $count ($total in the database)"
    }
    lappend lines "  named buffers: [join $named {, }]"
    lappend lines "  load cells, no clock pin below: [dict size $tree_loads] ([join [lmap master [lsort [dict keys $loads]] { string cat $master " " [dict get $loads $master] }] {, }])"

    # PATHS BY GROUP
    # A group is the ungated registers, the registers of one clock gate or the
    # SRAMs. The root chain is the run of buffers from the port whose output
    # has exactly one load leading to registers, SRAM branches not counted.
    set groups [dict create]
    foreach sink $sinks {
      lassign $sink kind path
      set group [expr {$kind eq "sram" ? "SRAM" : "ungated"}]
      set chain 0
      set chain_open [expr {$kind ne "sram"}]
      set delays 0
      set skews 0
      set masters [dict create]
      foreach inst $path {
        set name [$inst getName]
        lassign [dict get $tree $name] - fanout master
        if {[string match ICG* $master]} { set group $name }
        if {$chain_open && [string match BUF* $master] && $fanout == 1} { incr chain } else { set chain_open 0 }
        if {[string match delaybuf_* $name]} { incr delays }
        if {[string match clkbuf_skew_* $name]} { incr skews }
        dict incr masters $master
      }
      if {$kind eq "sram"} { set chain - }
      dict lappend groups $group [list [llength $path] $chain $delays $skews $masters]
    }

    # Gates of fewer than 64 registers that differ only in their indices share a line.
    set large {}
    set kinds [dict create]
    dict for {group paths} $groups {
      if {$group in {ungated SRAM}} continue
      if {[llength $paths] >= 64} {
        lappend large [list $group [llength $paths]]
      } else {
        regsub -all {\\?\[[0-9]+\\?\]} [display_name $group] {[*]} kind
        dict lappend kinds $kind $group
      }
    }
    lappend lines [format "  %-66s %5s %9s %6s %5s %8s %5s  %s" group gates registers levels chain delaybuf skew "cells on the way"]
    if {[dict exists $groups ungated]} {
      set paths [dict get $groups ungated]
      lappend lines [group_line ungated - [llength $paths] $paths]
    }
    foreach entry [lsort -index 1 -integer -decreasing [lsort -index 0 $large]] {
      lassign $entry group count
      lappend lines [group_line [display_name $group] 1 $count [dict get $groups $group]]
    }
    dict for {kind gates} $kinds {
      set paths [concat {*}[lmap gate $gates { dict get $groups $gate }]]
      lappend lines [group_line $kind [llength $gates] [lmap gate $gates { llength [dict get $groups $gate] }] $paths]
    }
    if {[dict exists $groups SRAM]} {
      set paths [dict get $groups SRAM]
      lappend lines [group_line "SRAM clock pins" - [llength $paths] $paths]
    }
  }

  # HOLD BUFFERS
  # repair_timing names its hold buffers hold<n>, the repair stage its delay
  # cells at ports hold_leftover_<n>.
  set hold [dict create]
  set hold_count 0
  set other_delay_cells 0
  set on_clock 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold(_leftover_)?[0-9]+$} $name]} {
      dict incr hold [short_master $inst]
      incr hold_count
      if {[lsearch -exact $tree_cells $name] >= 0} { incr on_clock }
    } elseif {[string match HB* [[$inst getMaster] getName]]} {
      incr other_delay_cells
    }
  }
  lappend lines "" "hold buffers, instances hold<n> and hold_leftover_<n>: $hold_count\
    ([join [lmap master [lsort [dict keys $hold]] { string cat $master " " [dict get $hold $master] }] {, }])"
  lappend lines "  on a clock tree: $on_clock, other HB* cells: $other_delay_cells"

  set out [open [file join $::env(CLOCK_DIR) structure.txt] w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}
