source $::env(SCRIPTS_DIR)/util.tcl
set route_repair_script [file normalize [info script]]

set routed_odb [expr {[env_var_exists_and_non_empty ROUTED_ODB] ? $::env(ROUTED_ODB) : "$::env(RESULTS_DIR)/5_route.odb"}]
set repaired_odb [expr {[env_var_exists_and_non_empty REPAIRED_ODB] ? $::env(REPAIRED_ODB) : $routed_odb}]
set check_mode [expr {[env_var_exists_and_non_empty ROUTE_CHECK_MODE] ? $::env(ROUTE_CHECK_MODE) : ""}]
set corners {slow typ fast}

# The platform's extraction rules have one corner, so the same parasitics
# serve all three.
proc read_parasitics {spef} {
  foreach corner $::corners {
    log_cmd read_spef -corner $corner $spef
  }
}

proc extract_routed {spef} {
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_parasitics $spef
}

proc report_slack {label} {
  puts [format "Timing %s (ps, core_clk at %.0f ps)" $label [get_property [get_clocks core_clk] period]]
  puts [format "  %-6s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "  %-6s %10.1f %12.1f %10.1f %12.1f" $corner {*}$figures]
  }
}

# Taps, fill and decaps carry no logic and are left out.
proc counted {inst} {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL BLOCK}} { return 0 }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# name: {master x y orientation net...} of every counted cell
proc placement_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    if {![counted $inst]} continue
    set nets [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] ? [continue] : [[$iterm getNet] getName]}
    }]
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] {*}$nets]
  }
  return $state
}

# A swap between threshold flavours of one cell keeps its layout.
proc flavour_swap {old new} {
  return [expr {[regsub {_ASAP7_75t_(L|R|SL)$} $old ""] eq [regsub {_ASAP7_75t_(L|R|SL)$} $new ""]}]
}

# Nets with a load above the slew target at any corner, with their worst
# slew. Clock nets are left to the tree and only named.
proc slow_nets {target} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $target} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      puts [format "Slew: %s %.1f ps on clock net %s, left to the tree" [get_full_name $pin] $slew [$net getName]]
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || $slew > [dict get $nets $name]} {
      dict set nets $name $slew
    }
  }
  return $nets
}

proc report_slew {label target} {
  set count 0
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    if {$slew > $target} { incr count }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "Slew %s: %d loads above %.0f ps, worst %.2f ps at %s" $label $count $target $worst $worst_pin]
}

# The input pins of a net as {iterm x y}, binned on a square grid of the
# given pitch (database units).
proc load_bins {net pitch most} {
  set bins [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend bins [list [expr {$x / $pitch}] [expr {$y / $pitch}]] [list $iterm $x $y]
  }
  set groups {}
  foreach bin [dict values $bins] {
    set bin [lsort -integer -index 1 $bin]
    set size [expr {int(ceil([llength $bin] / ceil([llength $bin] / double($most))))}]
    for {set first 0} {$first < [llength $bin]} {incr first $size} {
      lappend groups [lrange $bin $first [expr {$first + $size - 1}]]
    }
  }
  return $groups
}

# Puts a buffer in front of a group of loads {iterm x y} of one net, at
# their centre; the legalization below places it.
proc add_load_buffer {loads master name} {
  set block [ord::get_db_block]
  set upstream [[lindex $loads 0 0] getNet]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  set sx 0
  set sy 0
  foreach load $loads {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $net
    incr sx $x
    incr sy $y
  }
  [$inst findITerm A] connect $upstream
  [$inst findITerm Y] connect $net
  set n [llength $loads]
  $inst setLocation [expr {$sx / $n - [$master getWidth] / 2}] [expr {$sy / $n - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Slew target: 10% under the library's 320 ps limit.
set slew_target [expr {[env_var_exists_and_non_empty ROUTE_SLEW_TARGET] ? $::env(ROUTE_SLEW_TARGET) : 288}]

# LIBRARIES
# The typical corner is loaded for its hold report; the SRAM views are
# typical only and serve every corner.
define_corners {*}$corners
set libraries [list $::env(SLOW_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] $::env(FAST_LIB_FILES)]
foreach corner $corners files $libraries {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

# DATABASE
log_cmd read_db $routed_odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
define_process_corner -ext_model_index 0 X

# EXTRACTION AND CONSTRAINTS
# extract_parasitics rewrites the wires it reads, and a database routed or
# written after it in the same session came out with thousands of shorts and
# min-area errors. So the parasitics of the routed database come from a check
# session of its own, which writes the SPEF beside the database (or reuses
# one newer than it), and this session extracts again only once its database
# is written.
#
# The flow leaves scan_en free, so that repair sees functional and shift
# paths at once. A check holds it in one sign-off mode, as sign-off does.
set routed_spef [expr {[env_var_exists_and_non_empty ROUTED_SPEF] ? $::env(ROUTED_SPEF) : "[file rootname $routed_odb].spef"}]
if {$check_mode ne ""} {
  set ::env(SIGNOFF_MODE) $check_mode
  unset -nocomplain ::env(SCAN_ENABLE_FREE)
  extract_routed $routed_spef
} else {
  if {![file exists $routed_spef] || [file mtime $routed_spef] < [file mtime $routed_odb]} {
    set ::env(ROUTE_CHECK_MODE) $::env(SIGNOFF_MODE)
    set ::env(ROUTED_SPEF) $routed_spef
    log_cmd exec {*}$::env(OPENROAD_CMD) -no_splash $route_repair_script >@ stdout 2>@ stderr
    unset ::env(ROUTE_CHECK_MODE)
  }
  read_parasitics $routed_spef
}
set ::clock_tree_built 1
source $::env(FDM_SDC)
report_slack "as routed, $::env(SIGNOFF_MODE) mode"
report_slew "as routed" $slew_target
if {$check_mode ne ""} {
  exit
}

# Puts a delay cell in front of a load pin, at the load's corner; the
# legalization below places it. insert_buffer is not used here: called before
# repair_timing, after the fillers are gone, it stopped the tool with a
# floating-point exception in the placer's site lookup.
proc add_delay_cell {pin master name} {
  set block [ord::get_db_block]
  set load [sta::sta_to_db_pin $pin]
  set upstream [$load getNet]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $load disconnect
  $load connect $net
  [$inst findITerm A] connect $upstream
  [$inst findITerm Y] connect $net
  set box [[$load getInst] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Gives the endpoint of each listed hold path a delay cell of its own, read
# on the extracted wires, where its setup slack allows, and returns their
# count. The paths are read before the first edit, which stales them.
proc hold_delay_cells {paths label prefix left} {
  set cell [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
  set min_setup [expr {[env_var_exists_and_non_empty ROUTE_LEFTOVER_SETUP] ? $::env(ROUTE_LEFTOVER_SETUP) : 100}]
  set pins {}
  foreach path_end $paths {
    lappend pins [list [get_full_name [$path_end pin]] [format %.1f [get_property $path_end slack]]]
  }
  set count 0
  foreach entry $pins {
    lassign $entry name slack
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $min_setup} {
      puts "$label: $name $slack ps, setup slack $setup ps, $left"
      continue
    }
    incr count
    add_delay_cell $pin $cell ${prefix}_$count
    puts "$label: $name $slack ps, setup slack $setup ps, delay cell ${prefix}_$count"
  }
  return $count
}

# REPAIR
# The margin covers the wires of the new cells, which are routed afresh.
set hold_margin [expr {[env_var_exists_and_non_empty ROUTE_HOLD_MARGIN] ? $::env(ROUTE_HOLD_MARGIN) : 3}]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(FDM_HOLD_CELLS)]
set before [placement_state $block]
# Nets routed before the edits. repair_timing can try a change and undo it,
# and the undo can leave a net without its wire while its pins stay as they
# were: run skew1 found a scan net so after a hold pass that changed no
# cell. Such nets are routed again below.
set wired [lmap net [$block getNets] {
  expr {[$net isSpecial] || [$net getWire] eq "NULL" ? [continue] : [$net getName]}
}]
log_cmd remove_fillers
global_route -start_incremental
# Nets that repair touches get wires estimated from global routes; the rest
# keep their extracted parasitics.
est::set_parasitics_src detailed_routing

if {[env_var_exists_and_non_empty ROUTE_EDIT_TCL]} {
  source $::env(ROUTE_EDIT_TCL)
} else {
  # ROUTED CLOCK BALANCE (clock_balance.tcl), first, so that every repair
  # below sees the clock as it will be routed. FDM_ROUTED_SKEW_WINDOW unset
  # or empty leaves the tree as routed.
  if {[env_var_exists_and_non_empty FDM_ROUTED_SKEW_WINDOW]} {
    source [file join [file dirname $route_repair_script] clock_balance.tcl]
    balance_routed_clocks {core_clk rx_clk} $::env(FDM_ROUTED_SKEW_WINDOW) $::env(FDM_ROUTED_SKEW_CELLS)
  }

  # Both lists below are read before their own edits.
  set slow [slow_nets $slew_target]

  # INPUT PORT PATHS
  # A hold miss from an input port can look repaired to repair_timing without a
  # cell kept on it: in run route6, phy_lane_start[7] read -7.7 ps at FF on the
  # extracted wires, its port net read 16.5 fF instead of the extracted 6.3 fF
  # once repair_timing had run, it was no longer reported, and it read -7.7 ps
  # again after the route. So each such pin gets a delay cell of its own first,
  # read on the extracted wires, where setup allows it. Paths are listed
  # before the first edit, which stales them.
  set leftovers [hold_delay_cells [find_timing_paths -from [all_inputs] -path_delay min -slack_max $hold_margin \
                                     -group_path_count 1000 -endpoint_path_count 1] \
                   "Hold from a port" hold_leftover "left to repair_timing"]
  puts "Hold from ports: $leftovers delay cells"

  # SLEW
  # Extracted wires can slow a load's edge more than the estimates that
  # repair_design worked from. In run route7, eight loads of net5875, which
  # a BUFx10 drives to 84 loads across 36 um by 16 um, read up to 323.85 ps
  # at FF against the library's 320 ps. A buffer in front of the far loads
  # alone (run route8) left the rest of the wire on the driver: its input
  # read 251 ps at SS and the path through it missed setup by 32.3 ps. So
  # every net with a load above the target at any corner is split whole: its
  # loads are binned on a 12 um grid and each bin of two or more gets a
  # buffer at its centre, leaving the driver a short net of buffer inputs.
  # A bin holds at most 24 loads: in run spare1 one bin of the shared
  # buffer's scan-enable net held 91 register pins, and its BUFx4 gave them
  # 407 ps at SS.
  set slew_pitch [expr {round(12 * [$block getDbUnitsPerMicron])}]
  set slew_most 24
  set slew_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set slew_buffers 0
  dict for {name worst} $slow {
    set net [$block findNet $name]
    set loads 0
    set buffers 0
    foreach bin [load_bins $net $slew_pitch $slew_most] {
      incr loads [llength $bin]
      if {[llength $bin] < 2} continue
      incr slew_buffers
      incr buffers
      add_load_buffer $bin $slew_cell slew_split_$slew_buffers
    }
    puts [format "Slew: %s (worst %.1f ps), %d loads behind %d buffers" $name $worst $loads $buffers]
  }
  puts "Slew: $slew_buffers buffers"

  log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    log_cmd repair_timing -setup -skip_buffering -skip_gate_cloning -verbose
  }
}

# LEGALIZATION
# Only new and resized cells may move. Every other placed cell is locked
# while the placer runs, a threshold swap too, since it keeps its footprint.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $name
  } elseif {![flavour_swap [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} {
    lappend changed $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[llength $changed]} {
  log_cmd detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGES
set after [placement_state $block]
set units [$block getDbUnitsPerMicron]
set counts [dict create added 0 resized 0 swapped 0 moved 0]
set largest 0.0
set largest_name ""
set touched [dict create]
dict for {name now} $after {
  set nets [lrange $now 4 end]
  if {![dict exists $before $name]} {
    dict incr counts added
    foreach net $nets { dict set touched $net 1 }
    continue
  }
  set was [dict get $before $name]
  lassign $was master x y orientation
  lassign $now new_master new_x new_y new_orientation
  set moved [expr {[list $x $y $orientation] ne [list $new_x $new_y $new_orientation]}]
  if {$master ne $new_master} {
    dict incr counts [expr {[flavour_swap $master $new_master] ? "swapped" : "resized"}]
  }
  if {$moved} {
    dict incr counts moved
    set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $units}]
    if {$distance > $largest} {
      set largest $distance
      set largest_name $name
    }
  }
  if {$moved || ($master ne $new_master && ![flavour_swap $master $new_master])} {
    foreach net $nets { dict set touched $net 1 }
  } elseif {[lrange $was 4 end] ne $nets} {
    foreach net [concat [lrange $was 4 end] $nets] { dict set touched $net 1 }
  }
}
set unwired 0
foreach name $wired {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && ![dict exists $touched $name]} {
    dict set touched $name 1
    incr unwired
    puts "Routing: $name lost its wire in the edits"
  }
}
puts [format "Changes: %d cells added, %d resized, %d threshold swaps, %d moved (largest %.2f um %s)" \
  [dict get $counts added] [dict get $counts resized] [dict get $counts swapped] \
  [dict get $counts moved] $largest $largest_name]

# ROUTING
# Wires of every net whose pins changed or moved are taken out, so that the
# router connects them again from fresh guides.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Routing: wires of $rerouted nets taken out, $unwired nets found without their wire, [dict size $touched] nets to route"

# The clock tree's double-spacing rule is taken off before the router reads
# the routed database. Checked against it on reading, the access of clock
# pins beside the supply rails gave 471 spacing markers that no pass cleared
# (run route6). The wires keep the spacing they were routed with.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Routing: non-default rule taken off $cleared nets"

# New cells join the supply nets before the router reads them.
global_connect
log_cmd global_route -end_incremental

if {[dict size $touched]} {
  set arguments {}
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set arguments $::env(DETAILED_ROUTE_ARGS)
  } else {
    append_env_var arguments dbProcessNode -db_process_node 1
    append_env_var arguments OR_SEED -or_seed 1
    append_env_var arguments OR_K -or_k 1
    append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    lappend arguments -verbose 1
  }
  lappend arguments -output_drc $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt -drc_report_iter_step 1

  # The router can stop with DRT-1231 on a pin of an untouched net whose old
  # wire blocks every access point. Such nets lose their wires too, and the
  # router runs again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$attempt == 3 || ![llength $pins]} {
      error $message
    }
    foreach {- pin} $pins {
      set iterm [$block findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "Routing: wire of [$net getName] taken out for $pin (DRT-1231)"
      }
    }
  }
}

# FINISHING
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
log_cmd write_db $repaired_odb
if {[env_var_exists_and_non_empty REPAIRED_SDC]} {
  write_sdc -no_timestamp $::env(REPAIRED_SDC)
}

extract_routed [file rootname $repaired_odb].spef
report_slack "after repair, $::env(SIGNOFF_MODE) mode"
report_slew "after repair" $slew_target
