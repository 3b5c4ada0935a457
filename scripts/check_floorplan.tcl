# Run by 'make check-floorplan', which supplies the flow's settings and the
# databases FLOORPLAN_ODB and PLACED_ODB.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. flow macro_query.tcl]

set failed 0
proc check {passed what} {
  if {$passed} {
    puts "pass: $what"
  } else {
    puts "FAIL: $what"
    incr ::failed
  }
}

proc micron {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Offenders, if any, for the end of a message.
proc named {offenders} {
  return [expr {[llength $offenders] ? ": [join $offenders {, }]" : ""}]
}

# TARGETS
set utilization_target 46.0
set utilization_tolerance 2.0
set aspect_low 1.5
set aspect_high 1.7
set keepout_least 1.9
set channel_low 22.0
set channel_high 28.0
set edge_strip 16.0
set top_signal_layer M7
set side_of_prefix {phy_ south rx_ south switch_ north core_ north axi_ east scan_ west}
set first_stage_patterns {*_sync.stage_1*}
set spare_share_low 1.0
set spare_share_high 2.0
set spare_reach 30.0

# SETTINGS
check [expr {$::env(MAX_ROUTING_LAYER) eq $top_signal_layer}] \
  "signal routing ends at $top_signal_layer (MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER))"
check [expr {abs($::env(FDM_UTILIZATION) - $utilization_target) < 0.01}] \
  "core sized for $utilization_target% (FDM_UTILIZATION $::env(FDM_UTILIZATION))"

# UTILIZATION AT FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan getChip] getBlock]
set area 0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
check [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "utilization at floorplan %.1f%% (target %.0f +- %.0f)" $utilization $utilization_target $utilization_tolerance]
odb::dbDatabase_destroy $floorplan

# PLACED DATABASE AND CONSTRAINTS
read_db $::env(PLACED_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set block [ord::get_db_block]
if {[info exists ::env(FLOORPLAN_EDIT)] && $::env(FLOORPLAN_EDIT) ne ""} {
  puts "Edit before the checks: $::env(FLOORPLAN_EDIT)"
  source $::env(FLOORPLAN_EDIT)
}

# Every object query of the constraints must find something.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [original_COMMAND {*}$args]
    if {[llength $found] == 0} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
unset -nocomplain ::env(SCAN_ENABLE_FREE)
read_sdc $::env(FDM_SDC)
check [expr {[llength $::unmatched] == 0}] "every name in the constraints matches ([llength $::unmatched] do not)"
foreach query $::unmatched { puts "  matches nothing: $query" }
check [check_setup -verbose] "no unconstrained endpoint, missing delay or loop (check_setup)"

# SUPPLY
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
check [expr {$unpowered == 0}] "every supply pin is connected ($unpowered are not)"
foreach net {VDD VSS} {
  check [expr {![catch {check_power_grid -net $net}]}] "$net grid is connected to every instance on it (check_power_grid)"
}

# OUTLINE
lassign [fdm_box [$block getDieArea]] die_left die_bottom die_right die_top
lassign [fdm_box [$block getCoreArea]] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set centre_x [expr {($core_left + $core_right) / 2}]
set aspect [expr {$core_width / $core_height}]
check [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
  [format "core %.1f x %.1f um, aspect %.2f (target %.1f to %.1f)" $core_width $core_height $aspect $aspect_low $aspect_high]

# MACROS
if {[catch {fdm_macros} macros]} {
  check 0 "13 macros found by role: $macros"
  set macros {}
}
set site [[lindex [$block getRows] 0] getSite]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_step [expr {[lindex $m4_tracks 1] - $m4_origin}]
set offenders {fixed {} inside {} grid {} tracks {} keepout {} overlap {}}
dict for {role inst} $macros {
  lassign [fdm_box $inst] left bottom right top
  if {[$inst getPlacementStatus] ne "FIRM"} { dict lappend offenders fixed $role }
  if {$left < $core_left || $right > $core_right || $bottom < $core_bottom || $top > $core_top} {
    dict lappend offenders inside $role
  }
  if {([[$inst getBBox] xMin] - [[$block getCoreArea] xMin]) % [$site getWidth] != 0} {
    dict lappend offenders grid $role
  }
  set pin_y [lindex [[$inst findITerm [expr {[string match lane* $role] ? "rclk" : "clk"}]] getAvgXY] 2]
  if {($pin_y - $m4_origin) % $m4_step != 0} { dict lappend offenders tracks $role }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || min([micron [$halo xMin]], [micron [$halo yMin]], [micron [$halo xMax]], [micron [$halo yMax]]) < $keepout_least} {
    dict lappend offenders keepout $role
  }
  dict for {other other_inst} $macros {
    lassign [fdm_box $other_inst] other_left other_bottom other_right other_top
    if {$other ne $role && $left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      dict lappend offenders overlap $role
    }
  }
}
check [expr {![llength [dict get $offenders fixed]]}] "every macro is fixed[named [dict get $offenders fixed]]"
check [expr {![llength [dict get $offenders inside]]}] "every macro lies inside the core[named [dict get $offenders inside]]"
check [expr {![llength [dict get $offenders overlap]]}] "no macro overlaps another[named [dict get $offenders overlap]]"
check [expr {![llength [dict get $offenders grid]]}] "every macro stands on the site grid[named [dict get $offenders grid]]"
check [expr {![llength [dict get $offenders tracks]]}] "every macro has its pins on M4 tracks[named [dict get $offenders tracks]]"
check [expr {![llength [dict get $offenders keepout]]}] "every macro has a keep-out of $keepout_least um or more[named [dict get $offenders keepout]]"
set rows_too_close 0
foreach row [$block getRows] {
  lassign [fdm_box [$row getBBox]] row_left row_bottom row_right row_top
  dict for {role inst} $macros {
    lassign [fdm_box $inst] left bottom right top
    if {$row_left < $right + $keepout_least && $left - $keepout_least < $row_right &&
        $row_bottom < $top + $keepout_least && $bottom - $keepout_least < $row_top} {
      incr rows_too_close
    }
  }
}
check [expr {$rows_too_close == 0}] "no placement row comes within $keepout_least um of a macro ($rows_too_close do)"

if {[dict size $macros] == 13} {
  foreach parity {even odd} half {west east} {
    set west_macro [dict get $macros bank_a_$parity]
    set east_macro [dict get $macros bank_b_$parity]
    set channel [expr {[lindex [fdm_box $east_macro] 0] - [lindex [fdm_box $west_macro] 2]}]
    check [expr {[fdm_pin_side $west_macro] eq "right" && [fdm_pin_side $east_macro] eq "left"}] \
      "$parity-byte banks face their pin edges to the channel"
    check [expr {$channel >= $channel_low && $channel <= $channel_high}] \
      [format "$parity-byte channel %.1f um (target %.0f to %.0f)" $channel $channel_low $channel_high]
    set placed 1
    foreach bank [list $west_macro $east_macro] {
      lassign [fdm_box $bank] left - right top
      if {(($left + $right) / 2 < $centre_x) != ($half eq "west") || abs($core_top - $top - $edge_strip) > 1} {
        set placed 0
      }
    }
    check $placed "$parity-byte banks in the $half half, $edge_strip um below the north edge"
    set soft 0
    foreach blockage [$block getBlockages] {
      lassign [fdm_box [$blockage getBBox]] left - right -
      if {[$blockage isSoft] && $left >= [lindex [fdm_box $west_macro] 2] && $right <= [lindex [fdm_box $east_macro] 0]} {
        incr soft
      }
    }
    check [expr {$soft >= 2}] "$parity-byte channel has soft blockages in its mouths ($soft)"
  }

  set route_table [dict get $macros route_table]
  lassign [fdm_box $route_table] left - right top
  check [expr {abs(($left + $right) / 2 - $centre_x) < 1 && abs($core_top - $top - $edge_strip) < 1}] \
    "route table stands at the north centre"

  # A lane buffer or the route table faces its pin edge to open space.
  set closed {}
  set lanes_astray {}
  foreach role [list route_table {*}[lmap lane {0 1 2 3 4 5 6 7} { string cat lane $lane }]] {
    set inst [dict get $macros $role]
    lassign [fdm_box $inst] left bottom right top
    if {[fdm_pin_side $inst] eq "left"} {
      set open [list [expr {$left - 10}] [expr {$left - 0.1}]]
    } else {
      set open [list [expr {$right + 0.1}] [expr {$right + 10}]]
    }
    set clear [expr {[lindex $open 0] >= $core_left && [lindex $open 1] <= $core_right}]
    dict for {other other_inst} $macros {
      lassign [fdm_box $other_inst] other_left other_bottom other_right other_top
      if {[lindex $open 0] < $other_right && $other_left < [lindex $open 1] && $bottom < $other_top && $other_bottom < $top} {
        set clear 0
      }
    }
    if {!$clear} { lappend closed $role }
    if {[string match lane* $role]} {
      set lane [string range $role 4 end]
      if {(($left + $right) / 2 < $centre_x) != ($lane % 2 == 0) || abs($bottom - $core_bottom - $edge_strip) > 1} {
        lappend lanes_astray $role
      }
    }
  }
  check [expr {![llength $closed]}] "lane buffers and route table face their pin edges to 10 um of open core[named $closed]"
  check [expr {![llength $lanes_astray]}] "even lanes west, odd lanes east, $edge_strip um above the south edge[named $lanes_astray]"
}

# PINS
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  dict for {prefix side} $side_of_prefix {
    if {[string match $prefix* $name]} { set expected $side; break }
  }
  lassign [fdm_box [$bterm getBBox]] left bottom right top
  set side [expr {$top >= $die_top - 0.01 ? "north" : $bottom <= $die_bottom + 0.01 ? "south" :
                  $right >= $die_right - 0.01 ? "east" : $left <= $die_left + 0.01 ? "west" : "inside"}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$side ne $expected || $layer > 7} {
    lappend misplaced "$name ($side, level $layer)"
  }
  if {$name in {core_clk rx_clk}} {
    check [expr {abs(($left + $right) / 2 - $centre_x) < 5}] "$name enters at the $expected centre"
  }
}
check [expr {[llength $misplaced] == 0}] "every pin is on its interface's edge at or below $top_signal_layer ([llength $misplaced] are not)"
foreach pin [lrange $misplaced 0 9] { puts "  misplaced: $pin" }

if {[dict size $macros] == 13} {
  set strays 0
  foreach bterm [$block getBTerms] {
    lassign [fdm_box [$bterm getBBox]] left - right -
    set x [expr {($left + $right) / 2}]
    if {[regexp {^switch_rd_data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      set parity [expr {($bit / 8) % 2 ? "odd" : "even"}]
      set low [lindex [fdm_box [dict get $macros bank_a_$parity]] 0]
      set high [lindex [fdm_box [dict get $macros bank_b_$parity]] 2]
    } elseif {[regexp {^phy_lane_(data|valid|start)\[([0-9]+)\]$} [$bterm getName] -> kind bit]} {
      set buffer [dict get $macros lane[expr {$kind eq "data" ? $bit / 64 : $bit}]]
      lassign [fdm_box $buffer] buffer_left - buffer_right -
      if {[fdm_pin_side $buffer] eq "left"} {
        set low [expr {$buffer_left - 20}]
        set high $buffer_left
      } else {
        set low $buffer_right
        set high [expr {$buffer_right + 20}]
      }
    } else {
      continue
    }
    if {$x < $low || $x > $high} { incr strays }
  }
  check [expr {$strays == 0}] "read data above its bank pair, lane pins before their buffer's pin edge ($strays are not)"
}

# SCAN CHAINS
set clock_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

# Loads of a net, seen through buffers and inverters.
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
  }
  return $found
}

# The driver of a net, seen back through buffers and inverters.
proc driver_through_buffers {net} {
  foreach bterm [$net getBTerms] { return $bterm }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [driver_through_buffers [$input getNet]] }
      }
    }
    return $iterm
  }
  return ""
}

set expected_clocks {}
foreach family $::env(SCAN_CHAINS) {
  lassign [split $family :] clock count
  lappend expected_clocks {*}[lrepeat $count $clock]
}
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] scan_in*]]
check [expr {[llength $expected_clocks] == $chains}] "SCAN_CHAINS gives one clock to each of the $chains chains"

set on_chain {}
set broken {}
set mixed {}
set bad_ends {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set ended ""
  while {$net ne "NULL"} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[string match scan_out* [$load getName]]} { set ended [$load getName] }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || [dict exists $on_chain [$next getName]]} break
    lappend flops $next
    dict set on_chain [$next getName] $chain
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths [llength $flops]
  if {![llength $flops] || $ended ne "scan_out\[$chain\]"} {
    lappend broken $chain
    continue
  }
  set clocks [lsort -unique [lmap inst $flops {
    expr {[dict exists $clock_of [$inst getName]] ? [dict get $clock_of [$inst getName]] : "none"}
  }]]
  if {$clocks ne [list [lindex $expected_clocks $chain]]} {
    lappend mixed "$chain ($clocks)"
  }
  set last [lindex $flops end]
  set first_stage 0
  foreach pattern $first_stage_patterns {
    if {[string match $pattern [$last getName]]} { set first_stage 1 }
  }
  set source [driver_through_buffers [[$last findITerm D] getNet]]
  if {[string match *dbITerm* $source] && [dict exists $clock_of [[$source getInst] getName]] &&
      [dict get $clock_of [[$source getInst] getName]] ne [lindex $clocks 0]} {
    set first_stage 1
  }
  if {$first_stage} { lappend bad_ends "$chain ([$last getName])" }
}
check [expr {![llength $broken]}] "every chain runs from its scan_in to its scan_out, lengths $lengths[named $broken]"
check [expr {![llength $mixed]}] "every chain holds flops of its own clock only[named $mixed]"
check [expr {![llength $bad_ends]}] "no chain ends on a synchronizer first stage[named $bad_ends]"
set scan_flops [llength [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
check [expr {[dict size $on_chain] == $scan_flops}] "every scan flop is on a chain ([dict size $on_chain] of $scan_flops)"

# SPARES
# For each spare function, the farthest any logic cell lies from the nearest
# free spare of that function. A spare is free while its inputs sit on its
# group's tie net; one that a metal-only change took counts as logic.
set spare_sites [dict create]
set logic_sites {}
set spare_area 0.0
set spares_used 0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set site [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $cell_area}]
    if {[string match TIE* [$master getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_tie_low [[$iterm getNet] getName]])} { set free 0 }
    }
    if {$free} {
      dict lappend spare_sites [$master getName] $site
    } else {
      incr spares_used
      lappend logic_sites [concat $site [list [$inst getName]]]
    }
  } else {
    set logic_area [expr {$logic_area + $cell_area}]
    lappend logic_sites [concat $site [list [$inst getName]]]
  }
}
set spare_share [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0}]
check [expr {$spare_share >= $spare_share_low && $spare_share <= $spare_share_high}] \
  [format "spare cells %.1f um2, %.2f%% of the logic cells' area (target %.1f to %.1f%%)" \
    [expr {$spare_area / pow([$block getDefUnits], 2)}] $spare_share $spare_share_low $spare_share_high]
set reach_dbu [expr {$spare_reach * [$block getDefUnits]}]
set far_functions {}
set reach_figures {}
dict for {function sites} $spare_sites {
  set worst 0.0
  set worst_cell ""
  foreach logic $logic_sites {
    lassign $logic x y name
    set nearest inf
    foreach site $sites {
      set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
  }
  lappend reach_figures [format "%s %d at %.1f" [lindex [split $function _] 0] [llength $sites] [micron [expr {round($worst)}]]]
  if {$worst > $reach_dbu} { lappend far_functions [format "%s (%.1f um from %s)" $function [micron [expr {round($worst)}]] $worst_cell] }
}
check [expr {[dict size $spare_sites] > 0 && ![llength $far_functions]}] \
  "every logic cell within $spare_reach um of a free spare of each function, $spares_used spares taken ([join $reach_figures {, }])[named $far_functions]"

puts [expr {$failed ? "CHECK FAILED: $failed" : "CHECK PASSED"}]
exit [expr {$failed ? 1 : 0}]
