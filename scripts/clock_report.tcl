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
