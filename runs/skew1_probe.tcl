# Probe of run skew1: where routing moves the core_clk register clock pins.
# Each pin's latency is read twice in one session at one corner: first on
# placement estimates with the clock wires on M5, as cts_finish.tcl balances
# the tree, then on the routed wires as extracted by the clock report. Run
# through ORFS from the project's root, on a routed database:
#   M_ODB=<routed.odb> M_CORNER=SS M_ROOT=$PWD M_SPEF=<scratch.spef or ""> \
#     M_CLOCK_RC="<kohm/um> <fF/um>" (optional) \
#     make -C /opt/orfs/flow DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=<folder> CORNER=WC run RUN_SCRIPT=$PWD/runs/skew1_probe.tcl
# Its lines start with "M".
# The design is loaded as runs/cts5_probe.tcl loads it, and the clock
# network is walked with the repair stage's own procedures.
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(M_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(M_ROOT)/flow/routed_timing.tcl
source $::env(M_ROOT)/flow/clock_balance.tcl
read_mode_constraints $::env(M_ROOT) $::env(M_ROOT)/constraints/fdm.sdc func
set corner $::env(M_CORNER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
# the midpoint of early and late arrival, as the clock report takes it, in
# the Liberty's unit (ps)
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2}]
}

# Sinks and, for each, the chain of clock cells from its leaf driver up.
# The walk is cts5_probe.tcl's clock_path, which cannot be sourced alone;
# here it keeps the leaf driver first.
set sinks {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  if {[get_property [$pin instance] is_memory]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [cb_driver $net]
    if {$driver eq ""} break
    lappend chain [$driver getInst]
    set input [cb_input [$driver getInst]]
    if {$input eq ""} break
    set net [$input getNet]
  }
  lappend sinks [list $pin $iterm $chain]
}

# One reading of every sink and of the input of every cell on its path.
proc read_all {sinks} {
  set values [dict create]
  foreach sink $sinks {
    lassign $sink pin iterm chain
    dict set values [get_full_name $pin] [latency $pin]
    foreach inst $chain {
      set name [$inst getName]
      if {[dict exists $values $name]} continue
      dict set values $name [latency [sta_pin [cb_input $inst]]]
    }
  }
  return $values
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set estimated [read_all $sinks]
# Without M_SPEF (a database that is not routed) both readings are estimates.
if {$::env(M_SPEF) ne ""} { extract_routed $::env(M_SPEF) }
sta::worst_slack_cmd max
set routed [read_all $sinks]

# CALIBRATION
# M_CLOCK_RC, when set, is the clock nets' resistance (kohm/um) and
# capacitance (fF/um) per um of routed wire, as runs/skew1_clock_rc.py reads
# them from this database and the SPEF that this probe wrote. With these as
# the clock wires' estimate, the sinks are read a third time on placement
# estimates: how far the result lies from the routed reading says whether a
# tree balanced on that estimate would keep its balance when routed.
set calibrated $estimated
if {$::env(M_SPEF) ne "" && [info exists ::env(M_CLOCK_RC)] && $::env(M_CLOCK_RC) ne ""} {
  lassign $::env(M_CLOCK_RC) r_um c_um
  puts "M $corner CALIBRATION clock wires at $r_um kohm/um, $c_um fF/um"
  set_wire_rc -clock -resistance $r_um -capacitance $c_um
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set calibrated [read_all $sinks]
  set_wire_rc -clock -layer M5
  # back to the routed wires for the power and load readings below
  read_spef $::env(M_SPEF)
  sta::worst_slack_cmd max
}
set calibration_error {}
foreach sink $sinks {
  set name [get_full_name [lindex $sink 0]]
  lappend calibration_error [expr {[dict get $routed $name] - [dict get $calibrated $name]}]
}

# Per sink: total change, and the part of it on the leaf stage (leaf driver's
# input to the register's clock pin) and on the stage above it.
set rows {}
set leaf_nets [dict create]
foreach sink $sinks {
  lassign $sink pin iterm chain
  set name [get_full_name $pin]
  set leaf [lindex $chain 0]
  set above [lindex $chain 1]
  set e [dict get $estimated $name]
  set r [dict get $routed $name]
  set el [dict get $estimated [$leaf getName]]
  set rl [dict get $routed [$leaf getName]]
  set gate ungated
  foreach inst $chain {
    if {[string match ICG* [[$inst getMaster] getName]]} { set gate [$inst getName]; break }
  }
  lappend rows [list $name $e $r [expr {($r - $rl) - ($e - $el)}] \
    [expr {$rl - $el}] [$leaf getName] [[$leaf getMaster] getName] [llength $chain] $gate]
  dict lappend leaf_nets [[$iterm getNet] getName] [expr {$r - $e}]
}

proc summary {label values} {
  set n [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $n}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "M %s %-22s n %5d min %7.1f mean %7.1f max %7.1f spread %6.1f" $::corner $label $n $low $mean $high [expr {$high - $low}]]
}
summary "estimated latency" [lmap row $rows { lindex $row 1 }]
summary "routed latency" [lmap row $rows { lindex $row 2 }]
summary "routed - estimated" [lmap row $rows { expr {[lindex $row 2] - [lindex $row 1]} }]
summary "leaf stage change" [lmap row $rows { lindex $row 3 }]
summary "change above leaf" [lmap row $rows { lindex $row 4 }]
summary "calibrated latency" [dict values [dict filter $calibrated script {k v} { string match */CLK $k }]]
summary "routed - calibrated" $calibration_error

# Change by leaf driver master and by gated or not.
set by_master [dict create]
set by_kind [dict create]
foreach row $rows {
  dict lappend by_master [lindex $row 6] [expr {[lindex $row 2] - [lindex $row 1]}]
  dict lappend by_kind [expr {[lindex $row 8] eq "ungated" ? "ungated" : "gated"}] [expr {[lindex $row 2] - [lindex $row 1]}]
}
dict for {key values} $by_master { summary "leaf $key" $values }
dict for {key values} $by_kind { summary "sinks $key" $values }

# Change by group (a clock gate's registers, or the ungated ones): at the
# gate's clock input, at the leaf buffers' inputs (the gate's output net
# included) and at the registers, means over the group's registers.
set group_changes [dict create]
foreach sink $sinks {
  lassign $sink pin iterm chain
  set gate ""
  foreach inst $chain {
    if {[string match ICG* [[$inst getMaster] getName]]} { set gate $inst; break }
  }
  set key [expr {$gate eq "" ? "ungated" : [$gate getName]}]
  set leaf [[lindex $chain 0] getName]
  set d_sink [expr {[dict get $routed [get_full_name $pin]] - [dict get $estimated [get_full_name $pin]]}]
  set d_leaf [expr {[dict get $routed $leaf] - [dict get $estimated $leaf]}]
  set d_gate [expr {$gate eq "" ? 0.0 : [dict get $routed [$gate getName]] - [dict get $estimated [$gate getName]]}]
  dict lappend group_changes $key [list $d_gate $d_leaf $d_sink [dict get $routed [get_full_name $pin]]]
}
set group_rows {}
dict for {key values} $group_changes {
  set n [llength $values]
  set means {}
  foreach i {0 1 2 3} {
    lappend means [expr {[tcl::mathop::+ {*}[lmap v $values { lindex $v $i }]] / $n}]
  }
  lappend group_rows [concat [list $key $n] $means]
}
set group_rows [lsort -real -index 4 $group_rows]
foreach row $group_rows {
  puts [format "M %s GROUPCHANGE %-62s %4d at gate %+6.1f at leaf input %+6.1f at registers %+6.1f routed mean %6.1f" \
    $corner {*}$row]
}

# The clock path of the earliest and of the latest register routed: each
# cell's input, estimated and routed, port side first.
set by_name [dict create]
foreach sink $sinks { dict set by_name [get_full_name [lindex $sink 0]] [lindex $sink 2] }
set ordered [lsort -real -index 2 $rows]
foreach row [list [lindex $ordered 0] [lindex $ordered end]] {
  set name [lindex $row 0]
  set parts {}
  foreach inst [lreverse [dict get $by_name $name]] {
    set cell [$inst getName]
    lappend parts [format "%s(%s) %.1f/%.1f" $cell [regsub {_ASAP7_75t_} [[$inst getMaster] getName] {_}] \
      [dict get $estimated $cell] [dict get $routed $cell]]
  }
  puts "M $corner PATHCHANGE $name: [join $parts {; }]"
}

# The earliest and latest sinks routed, with their estimate and where the
# change fell.
set sorted [lsort -real -index 2 $rows]
foreach row [concat [lrange $sorted 0 5] [lrange $sorted end-9 end]] {
  lassign $row name e r leafpart abovepart leaf master depth gate
  puts [format "M %s SINK %-50s est %6.1f routed %6.1f leaf %+5.1f above %+5.1f depth %2d %s %s" \
    $corner $name $e $r $leafpart $abovepart $depth $master $gate]
}

# Leaf nets: the ten with the largest mean change and the five with the
# smallest, with fanout and half perimeter.
set leaf_rows {}
dict for {net values} $leaf_nets {
  lappend leaf_rows [list $net [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}
set leaf_rows [lsort -real -decreasing -index 2 $leaf_rows]
foreach row [concat [lrange $leaf_rows 0 9] [lrange $leaf_rows end-4 end]] {
  lassign $row name count mean high
  set box [[$block findNet $name] getTermBBox]
  set hpwl [expr {([$box dx] + [$box dy]) / double($dbu)}]
  puts [format "M %s LEAFNET %-40s sinks %3d mean %+5.1f max %+5.1f hpwl %6.1f um" $corner $name $count $mean $high $hpwl]
}

# Global-route guides of the clock nets by layer: the share of guide area
# that the router was given on each layer.
set by_layer [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr by_layer [[$guide getLayer] getName] [expr {([$box dx] + [$box dy]) / $dbu}]
  }
}
puts "M $corner CLOCK GUIDES um by layer (half perimeter of each guide box): $by_layer"

# Power of the core_clk tree's cells on the routed wires, by role, with every
# input toggling at 0.1 as run cts5 compared trees; the tree builder's dummy
# loads (clkload*) are counted apart. sta::instance_power gives internal,
# switching, leakage and total power in W.
set_power_activity -input -activity 0.1
set roles [dict create]
set seen [dict create]
proc role_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {pattern role} {clkbuf_skew_* skew clkbuf_sram_* sram clkbuf_split_* split \
                          clkbuf_port_* port delaybuf_* delay} {
    if {[string match $pattern $name]} { return $role }
  }
  if {[string match ICG* $master]} { return gate }
  return buffer
}
foreach sink $sinks {
  lassign $sink pin iterm chain
  foreach inst $chain {
    set name [$inst getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set role [role_of $inst]
    if {$inst eq [lindex $chain 0] && $role eq "buffer"} { set role leaf }
    dict lappend roles $role $name
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkload* $name]} { dict lappend roles dummy $name }
  if {[string match clkbuf_sram_* $name] && ![dict exists $seen $name]} { dict lappend roles sram $name }
}
set corner_obj [sta::cmd_scene]
set total 0.0
dict for {role names} $roles {
  set sum {0.0 0.0 0.0 0.0}
  set masters [dict create]
  foreach name $names {
    set cell [get_cells $name]
    set values [sta::instance_power $cell $corner_obj]
    set sum [lmap a $sum b $values { expr {$a + $b} }]
    dict incr masters [regsub {_ASAP7_75t} [get_property $cell ref_name] {}]
  }
  set total [expr {$total + [lindex $sum 3]}]
  puts [format "M %s POWER %-7s cells %4d internal %.3f switching %.3f leakage %.4f total %.3f mW  %s" $corner $role \
    [llength $names] {*}[lmap v $sum { expr {1e3 * $v} }] $masters]
}
puts [format "M %s POWER tree total %.3f mW" $corner [expr {1e3 * $total}]]
report_power

# Loads of the tree's buffers above the leaves: per role, each buffer's
# fanout, output slew and delay at this corner, summarised.
foreach role {buffer delay split port skew sram} {
  if {![dict exists $roles $role]} continue
  set fanouts {}
  set slews {}
  set delays {}
  foreach name [dict get $roles $role] {
    set inst [$block findInst $name]
    set out [$inst findITerm Y]
    set loads 0
    foreach it [[$out getNet] getITerms] { if {[$it isInputSignal]} { incr loads } }
    lappend fanouts $loads
    lappend slews [get_property [sta_pin $out] slew_max]
    lappend delays [expr {[get_property [sta_pin $out] arrival_max_rise] - [get_property [sta_pin [$inst findITerm A]] arrival_max_rise]}]
  }
  set n [llength $fanouts]
  puts [format "M %s LOADS %-7s cells %4d fanout mean %4.1f max %3d  slew mean %5.1f max %5.1f  delay mean %5.1f min %5.1f max %5.1f" \
    $corner $role $n [expr {[tcl::mathop::+ {*}$fanouts] / double($n)}] [tcl::mathfunc::max {*}$fanouts] \
    [expr {[tcl::mathop::+ {*}$slews] / $n}] [tcl::mathfunc::max {*}$slews] \
    [expr {[tcl::mathop::+ {*}$delays] / $n}] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  if {$role eq "delay"} {
    foreach name [dict get $roles $role] f $fanouts s $slews d $delays {
      puts [format "M %s DELAYBUF %-36s fanout %2d slew %5.1f delay %5.1f" $corner $name $f $s $d]
    }
  }
}
