# Probe of run cts5: the core_clk tree of a clock-tree stage database at one
# corner, on placement estimates with the clock wires on M5 as the flow's
# cts_finish.tcl sets them. Run through ORFS, which gives the corner's
# Liberty in LIB_FILES, from the project's root:
#   M_ODB=<4_cts.odb> M_CORNER=SS M_ROOT=$PWD make -C /opt/orfs/flow \
#     DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=<folder> CORNER=WC run \
#     RUN_SCRIPT=$PWD/runs/cts5_probe.tcl
# (CORNER=BC and M_CORNER=FF for the fast corner). Its lines start with "M".
# The clock power is report_power's clock group at this corner with every
# input toggling at 0.1, a fixed activity for comparing trees, not the
# sign-off workload.
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(M_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(M_ROOT)/flow/routed_timing.tcl
read_mode_constraints $::env(M_ROOT) $::env(M_ROOT)/constraints/fdm.sdc func
estimate_parasitics -placement
set corner $::env(M_CORNER)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc input_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} { return $clock }
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm } }
  return ""
}
# cells from the clock port down to this pin's net driver, port first
proc clock_path {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend cells $inst
    set net [[input_of $inst] getNet]
  }
  return [lreverse $cells]
}
# rising_latency is the clock report's own measure, repeated here so that the
# probe runs on a clock-tree database, which that report does not take.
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

# clock network cells: drivers of nets that reach register clock pins
set clock_cells [dict create]
set groups [dict create]
set depths [dict create]
set all {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  if {[get_property [$pin instance] is_memory]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set path [clock_path $iterm]
  set gate ungated
  set level 0
  foreach inst $path {
    dict set clock_cells [$inst getName] [[$inst getMaster] getName]
    if {[string match ICG* [[$inst getMaster] getName]]} { set gate [$inst getName]; set glevel $level }
    incr level
  }
  set early [rising_latency $pin core_clk min]
  set late [rising_latency $pin core_clk max]
  set value [expr {1e12 * ($early + $late) / 2}]
  lappend all $value
  set kind [expr {$gate eq "ungated" ? "ungated" : [regsub {\.[^.]*$} [regsub {gen_entry\\\[[0-9]+\\\]} $gate {gen_entry[*]}] {}]}]
  dict lappend groups $gate $value
  dict incr depths "[llength $path]"
}
set n [llength $all]
set mean [expr {[tcl::mathop::+ {*}$all] / $n}]
puts [format "M %s LATENCY core_clk %d min %.1f mean %.1f max %.1f skew %.1f" $corner $n \
  [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all] \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
puts "M $corner DEPTHS [lsort -integer -stride 2 $depths]"
set rows {}
dict for {gate values} $groups {
  set m [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend rows [list $gate [llength $values] $m [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 12] {
  puts [format "M %s GROUP %-62s %4d mean %6.1f min %6.1f max %6.1f" $corner {*}$row]
}
foreach row [lrange [lsort -real -increasing -index 2 $rows] 0 4] {
  puts [format "M %s EARLY %-62s %4d mean %6.1f min %6.1f max %6.1f" $corner {*}$row]
}

# cell counts, whole database
set masters [dict create]
dict for {name master} $clock_cells { dict incr masters $master }
puts "M $corner CLOCKCELLS core_clk [dict size $clock_cells] [lsort -stride 2 -index 0 $masters]"
set counts [dict create delaybuf 0 skew 0 hold 0 split 0 sram 0 insts 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set type [[$inst getMaster] getType]
  if {$type in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  dict incr counts insts
  if {[string match delaybuf_* $name]} { dict incr counts delaybuf }
  if {[string match clkbuf_skew_* $name]} { dict incr counts skew }
  if {[string match clkbuf_split_* $name]} { dict incr counts split }
  if {[string match clkbuf_sram_* $name]} { dict incr counts sram }
  if {[string match hold* $name]} { dict incr counts hold }
}
puts "M $corner COUNTS $counts"

# clock paths of the first ungated register and of the slowest group: each
# cell with the load count of the net it drives
proc show_path {label iterm} {
  set parts {}
  foreach inst [clock_path $iterm] {
    set loads 0
    foreach it [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getITerms] {
      if {[$it isInputSignal]} { incr loads }
    }
    set outpin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set at [get_property [get_pins "[$inst getName]/$outpin"] arrival_max_rise]
    lappend parts "[regsub {_ASAP7_75t_} [[$inst getMaster] getName] {_}]/$loads@[format %.0f $at]"
  }
  puts "M $::corner PATH $label [llength $parts]: [join $parts { }]"
}
set sorted [lsort -real -decreasing -index 2 $rows]
set slowest [lindex $sorted 0 0]
set shown {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  if {[get_property [$pin instance] is_memory]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set gate ungated
  foreach inst [clock_path $iterm] { if {[string match ICG* [[$inst getMaster] getName]]} { set gate [$inst getName] } }
  if {$gate eq "ungated" && "ungated" ni $shown} { show_path ungated $iterm; lappend shown ungated }
  if {$gate eq $slowest && "slowest" ni $shown} { show_path $slowest $iterm; lappend shown slowest }
  if {[llength $shown] == 2} break
}

foreach side {max min} {
  puts [format "M %s SLACK %s %.1f" $corner $side [expr {1e12 * [sta::worst_slack_cmd $side]}]]
}
puts "M $corner TNS setup [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
set_power_activity -input -activity 0.1
report_power
