source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] metal_fix_wires.tcl]
set fix_script [file normalize [info script]]
set step [expr {[env_var_exists_and_non_empty FIX_STEP] ? $::env(FIX_STEP) : "edit"}]
set fix_dir $::env(FIX_DIR)
set started [clock milliseconds]

proc fail {message} {
  puts "METAL FIX FAILED: $message"
  exit 1
}

proc elapsed {label} {
  puts [format "Time: %s %.1f s" $label [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# The sorted instance pins and ports of a net.
proc net_terminals {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terminals [$bterm getName]
  }
  return [lsort $terminals]
}

# Shapes of a special net: {layer xMin yMin xMax yMax} or {via name xMin ...}.
proc special_signature {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        lappend shapes [list via $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc net_signature {net} {
  if {[$net isSpecial]} { return [list special [special_signature $net]] }
  if {[$net getWire] eq "NULL"} { return {} }
  return [wire_signature [wire_steps [$net getWire]]]
}

# Rectangles and vias of a decoded wire, as {layer xl yl xh yh} and {via name
# x y}, and its length along the segments' centre lines. A path end extends
# by half the width unless its point gives its own extension.
proc wire_shapes {steps} {
  set tech [[ord::get_db] getTech]
  set shapes {}
  set length 0
  set points [dict create]
  set rule ""
  set previous {}
  foreach item $steps {
    switch [lindex $item 0] {
      P - J {
        if {[lindex $item 0] eq "P"} {
          set previous {}
          set layer_name [lindex $item 1]
        } else {
          set previous [dict get $points [lindex $item 1]]
          set layer_name [lindex $item 2]
        }
        set rule ""
        set layer [$tech findLayer $layer_name]
        set half [expr {[$layer getWidth] / 2}]
      }
      R {
        set rule [lindex $item 1]
        set layer_rule [[[ord::get_db_block] findNonDefaultRule $rule] getLayerRule $layer]
        set half [expr {[$layer_rule getWidth] / 2}]
      }
      p - e {
        lassign $item kind x y
        set extension [expr {$kind eq "e" ? [lindex $item 3] : $half}]
        dict set points [lindex $item end] [list $x $y $half]
        if {[llength $previous]} {
          lassign $previous px py pext
          incr length [expr {abs($x - $px) + abs($y - $py)}]
          if {$px == $x} {
            lassign [expr {$py <= $y ? [list $py $pext $y $extension] : [list $y $extension $py $pext]}] low low_ext high high_ext
            lappend shapes [list $layer_name [expr {$x - $half}] [expr {$low - $low_ext}] [expr {$x + $half}] [expr {$high + $high_ext}]]
          } else {
            lassign [expr {$px <= $x ? [list $px $pext $x $extension] : [list $x $extension $px $pext]}] low low_ext high high_ext
            lappend shapes [list $layer_name [expr {$low - $low_ext}] [expr {$y - $half}] [expr {$high + $high_ext}] [expr {$y + $half}]]
          }
        }
        set previous [list $x $y $extension]
      }
      t - v {
        lassign $item kind via_name layer_name id
        lassign $previous x y
        lappend shapes [list via $via_name $x $y]
        set layer [$tech findLayer $layer_name]
        set half [expr {$rule eq "" ? [$layer getWidth] / 2 : [[[[ord::get_db_block] findNonDefaultRule $rule] getLayerRule $layer] getWidth] / 2}]
        set previous [list $x $y $half]
        dict set points $id $previous
      }
      r {
        lassign $item - dx1 dy1 dx2 dy2
        lassign $previous x y
        lappend shapes [list $layer_name [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
    }
  }
  return [list $shapes $length]
}

# The layer that a path, junction or via step leaves the wire on.
proc step_layer {item} {
  switch [lindex $item 0] {
    P { return [lindex $item 1] }
    J - t - v { return [lindex $item 2] }
  }
  return ""
}

proc find_via {name} {
  set via [[[ord::get_db] getTech] findVia $name]
  if {$via ne "NULL"} { return [list tech $via] }
  set via [[ord::get_db_block] findVia $name]
  if {$via ne "NULL"} { return [list block $via] }
  return {}
}

proc extend_region {region xl yl xh yh} {
  if {![llength $region]} { return [list $xl $yl $xh $yh] }
  lassign $region rxl ryl rxh ryh
  return [list [expr {min($rxl, $xl)}] [expr {min($ryl, $yl)}] [expr {max($rxh, $xh)}] [expr {max($ryh, $yh)}]]
}

proc write_lines {path lines} {
  set out [open $path w]
  puts $out [join $lines \n]
  close $out
}

proc read_lines {path} {
  set in [open $path]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  return $lines
}

# Masters, places and orientations of every instance.
proc instance_records {block} {
  return [lmap inst [$block getInsts] {
    list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
  }]
}

set forbidden_layers {M8 M9 V7 V8}

# ROUTING SESSION
# Built from the patched DEF, since the router crashed on special nets made
# in a session read from the database. Every net but the changed ones is made
# special, with its wires as special wires, so that the router can neither
# move nor rip them up.
if {$step eq "route"} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $fix_dir/patched.def
  set block [ord::get_db_block]
  set changed [dict create]
  foreach name [read_lines $fix_dir/changed.txt] {
    dict set changed $name 1
  }
  elapsed "scratch database read"

  set held 0
  set converted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lassign [wire_shapes [wire_steps $wire]] shapes
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape - via_name x y
          odb::dbSBox_create $swire [lindex [find_via $via_name] 1] $x $y NONE
        } else {
          lassign $shape layer_name xl yl xh yh
          odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer $layer_name] $xl $yl $xh $yh NONE
        }
      }
      odb::dbWire_destroy $wire
      incr converted
    }
    $net setSpecial
    incr held
  }
  puts "Scratch: $held nets held as special, $converted of them with wires, [dict size $changed] nets to route"
  elapsed "held nets made special"

  # Markers that the check found on an earlier pass's wires become routing
  # obstructions, grown by one pitch of their layer, so that the changed
  # nets keep away from those spots.
  if {[file exists $fix_dir/keepouts.txt]} {
    foreach line [read_lines $fix_dir/keepouts.txt] {
      lassign $line layer_name xl yl xh yh
      set layer [[[ord::get_db] getTech] findLayer $layer_name]
      set grow [$layer getPitch]
      odb::dbObstruction_create $block $layer [expr {$xl - $grow}] [expr {$yl - $grow}] [expr {$xh + $grow}] [expr {$yh + $grow}]
    }
    puts "Scratch: [llength [read_lines $fix_dir/keepouts.txt]] keep-outs from earlier passes"
  }

  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  log_cmd global_route -congestion_report_file $fix_dir/congestion.rpt -verbose
  elapsed "global route"

  # The platform's set_routing_layers above keeps the router below M8, and
  # the supply vias are never repaired here.
  set arguments [list -droute_end_iter 64 -verbose 1 -or_seed 1 -or_k 1]
  set drc_report $fix_dir/route_drc.rpt
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {[catch {log_cmd detailed_route {*}$arguments -output_drc $drc_report} message]} {
      fail "detailed_route: $message"
    }
    set markers [llength [regexp -all -inline -line {^violation type:} [join [read_lines $drc_report] \n]]]
    puts "Router pass $pass: $markers DRC markers"
    elapsed "router pass $pass"
    if {$markers == 0} break
  }
  if {$markers > 0} { fail "$markers DRC markers left after [expr {$pass - 1}] router passes ($drc_report)" }

  set antenna_nets [check_antennas -report_file $fix_dir/antenna.rpt]
  puts "Antenna: $antenna_nets nets in violation"
  if {$antenna_nets > 0} { fail "$antenna_nets nets break the antenna rules ($fix_dir/antenna.rpt)" }

  set lines {}
  set block_vias [dict create]
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set steps {}
    if {[$net getWire] ne "NULL"} {
      set steps [wire_steps [$net getWire]]
    } elseif {[llength [net_terminals $net]] > 1} {
      fail "$name has [llength [net_terminals $net]] terminals and no wire after routing"
    }
    foreach item $steps {
      if {[lindex $item 0] eq "v"} { dict set block_vias [lindex $item 1] 1 }
      if {[step_layer $item] in $forbidden_layers} {
        fail "$name was routed on [step_layer $item]"
      }
    }
    lappend lines [list net $name $steps]
  }
  foreach name [dict keys $block_vias] {
    set via [$block findVia $name]
    lappend lines [list via $name [lmap box [$via getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
  }
  write_lines $fix_dir/routed_wires.txt $lines
  elapsed "routed wires written"
  exit
}

# CHECK SESSION
# Compares a database with the start records: every instance as it was, the
# wires of every net outside the changed list exactly as they were, and the
# changed nets routed below M8.
if {$step eq "check"} {
  set check_odb [expr {[env_var_exists_and_non_empty FIX_CHECK_ODB] ? $::env(FIX_CHECK_ODB) : "$fix_dir/fixed.odb"}]
  set summary [expr {[env_var_exists_and_non_empty FIX_SUMMARY] ? $::env(FIX_SUMMARY) : "$fix_dir/summary.txt"}]
  read_db $check_odb
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set problems {}

  set start_instances [dict create]
  foreach line [read_lines $fix_dir/start_instances.txt] {
    dict set start_instances [lindex $line 0] [lrange $line 1 end]
  }
  set instance_count 0
  foreach record [instance_records $block] {
    set name [lindex $record 0]
    incr instance_count
    if {![dict exists $start_instances $name]} {
      lappend problems "instance $name is new"
    } elseif {[dict get $start_instances $name] ne [lrange $record 1 end]} {
      lappend problems "instance $name was [dict get $start_instances $name], is now [lrange $record 1 end]"
    }
    dict unset start_instances $name
  }
  foreach name [dict keys $start_instances] {
    lappend problems "instance $name is gone"
  }

  set changed [read_lines $fix_dir/changed.txt]
  set start_nets [dict create]
  foreach line [read_lines $fix_dir/start_nets.txt] {
    dict set start_nets [lindex $line 0] [lindex $line 1]
  }
  set differ {}
  set held 0
  set rows {}
  set region {}
  foreach net [$block getNets] {
    set name [$net getName]
    set signature [net_signature $net]
    set was_there [dict exists $start_nets $name]
    if {!$was_there || [dict get $start_nets $name] ne $signature} {
      lappend differ $name
    } else {
      incr held
    }
    if {$was_there} { dict unset start_nets $name }
    if {$name in $changed} {
      set length 0
      set vias 0
      set layers {}
      if {[$net getWire] ne "NULL"} {
        set steps [wire_steps [$net getWire]]
        lassign [wire_shapes $steps] shapes length
        foreach shape $shapes {
          if {[lindex $shape 0] eq "via"} {
            lassign $shape - - x y
            set region [extend_region $region $x $y $x $y]
          } else {
            set region [extend_region $region {*}[lrange $shape 1 4]]
          }
        }
        foreach item $steps {
          if {[lindex $item 0] in {t v}} { incr vias }
          if {[step_layer $item] ne ""} { dict set layers [step_layer $item] 1 }
        }
      }
      foreach layer [dict keys $layers] {
        if {$layer in $forbidden_layers} { lappend problems "changed net $name has wire on $layer" }
      }
      lappend rows [format "  %-70s %9.3f %5d  %s" $name [expr {double($length) / $units}] $vias [lsort [dict keys $layers]]]
    }
  }
  foreach name [dict keys $start_nets] {
    lappend problems "net $name is gone"
  }
  foreach name $differ {
    if {$name ni $changed} { lappend problems "held net $name has wires that differ from the start" }
  }
  foreach name $changed {
    if {$name ni $differ} { lappend problems "changed net $name has exactly its start wires" }
  }

  # DRC AROUND THE CHANGED NETS
  # The router saw the held nets only as special wires, and it does not
  # check every rule against those (corner spacing to a held wire was missed
  # in testing). So the spliced wires are checked once more against the held
  # nets' own wires, over the changed nets' extent and 2 um around it. A
  # marker between held nets alone was there at the start. Each marker on a
  # changed net is written to keepouts.txt for the next routing pass.
  set new_markers {}
  set old_markers 0
  if {[llength $region]} {
    set margin [expr {2 * $units}]
    lassign $region xl yl xh yh
    set drc_report [file rootname $summary]_drc.rpt
    drt::check_drc -output_file $drc_report -box [list [expr {$xl - $margin}] [expr {$yl - $margin}] [expr {$xh + $margin}] [expr {$yh + $margin}]]
    set text [join [read_lines $drc_report] \n]
    foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline -line \
        {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
      set on_changed 0
      foreach source $sources {
        if {[string range $source 4 end] in $changed} { set on_changed 1 }
      }
      if {!$on_changed} {
        incr old_markers
        continue
      }
      set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
      lappend new_markers [list $layer {*}$box $type $sources]
    }
    if {[llength $new_markers]} {
      lappend problems "[llength $new_markers] DRC markers on changed nets ($drc_report)"
      set out [open $fix_dir/keepouts.txt a]
      foreach marker $new_markers {
        puts $out [lrange $marker 0 4]
      }
      close $out
    }
  }

  set lines [list "Metal-only ECO check of $check_odb" \
    "Changed nets: [llength $changed] (wire length in um, vias, layers)" {*}$rows \
    "Nets whose wires differ from the start: [llength $differ]" \
    "Held nets with wires identical to the start: $held" \
    "Instances compared by master, location and orientation: $instance_count" \
    "DRC markers on changed nets: [llength $new_markers]" \
    "DRC markers between held nets only, as at the start: $old_markers"]
  if {[llength $problems]} {
    lappend lines "Problems: [llength $problems]" {*}[lmap problem [lrange $problems 0 49] { string cat "  " $problem }]
  } else {
    lappend lines "Result: held nets and instances identical to the start"
  }
  write_lines $summary $lines
  puts [join $lines \n]
  if {[llength $problems]} {
    puts "METAL FIX FAILED: [llength $problems] problems, see $summary"
    exit [expr {[llength $problems] == 1 && [llength $new_markers] ? 2 : 1}]
  }
  exit
}

# START DATABASE
file mkdir $fix_dir
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
log_cmd read_db $::env(FIX_START_ODB)
set block [ord::get_db_block]
elapsed "start database read"

set start_terminals [dict create]
set lines {}
foreach net [$block getNets] {
  dict set start_terminals [$net getName] [net_terminals $net]
  lappend lines [list [$net getName] [net_signature $net]]
}
write_lines $fix_dir/start_nets.txt $lines
set start_instances [instance_records $block]
write_lines $fix_dir/start_instances.txt $start_instances
elapsed "start wires and instances recorded"

# EDIT
# dont_touch is lifted while the edit runs, since odb refuses to connect a
# pin of a dont_touch spare, and set again afterwards.
set untouchable [lmap object [concat [$block getInsts] [$block getNets]] {
  expr {[$object isDoNotTouch] ? $object : [continue]}
}]
foreach object $untouchable {
  $object setDoNotTouch 0
}
source $::env(FIX_EDIT_TCL)
foreach object $untouchable {
  $object setDoNotTouch 1
}

if {[instance_records $block] ne $start_instances} {
  fail "the edit added, removed, moved, resized or swapped a cell"
}
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_terminals $name] || [dict get $start_terminals $name] ne [net_terminals $net]} {
    if {[$net isSpecial]} { fail "the edit changed the terminals of supply net $name" }
    lappend changed $name
  }
  dict unset start_terminals $name
}
if {[dict size $start_terminals]} { fail "the edit removed nets [dict keys $start_terminals]" }
if {![llength $changed]} { fail "the edit changed no net" }
puts "Edit: [llength $changed] nets changed: [join $changed {, }]"

foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_lines $fix_dir/changed.txt $changed
write_def $fix_dir/patched.def
elapsed "edit applied and patched DEF written"

# ROUTING, SPLICE AND CHECK
# The router's wires of the changed nets are encoded again into this
# database, which keeps every other net's wire as it was read. The check
# session then reads the written database; when its only finding is DRC
# markers on changed nets (exit code 2), those nets are routed again around
# the markers, up to three passes in all.
set ::clock_tree_built 1
source $::env(FIX_START_SDC)
write_sdc -no_timestamp $fix_dir/fixed.sdc
file delete $fix_dir/keepouts.txt
set tech [[ord::get_db] getTech]
set encoder [odb::dbWireEncoder]
for {set pass 1} {1} {incr pass} {
  set ::env(FIX_STEP) route
  if {[catch {exec {*}$::env(OPENROAD_CMD) -no_splash $fix_script >@ stdout 2>@ stderr}]} {
    fail "the routing session failed"
  }
  elapsed "changed nets routed in the scratch session, pass $pass"

  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set lines [read_lines $fix_dir/routed_wires.txt]
  foreach line $lines {
    lassign $line kind name boxes
    if {$kind ne "via" || [$block findVia $name] ne "NULL"} continue
    set via [odb::dbVia_create $block $name]
    foreach box $boxes {
      lassign $box layer xl yl xh yh
      odb::dbBox_create $via [$tech findLayer $layer] $xl $yl $xh $yh
    }
  }
  foreach line $lines {
    lassign $line kind name steps
    if {$kind ne "net" || ![llength $steps]} continue
    set net [$block findNet $name]
    $encoder begin [odb::dbWire_create $net]
    set ids [dict create]
    for {set i 0} {$i < [llength $steps]} {incr i} {
      set item [lindex $steps $i]
      set next [lindex $steps [expr {$i + 1}]]
      set rule {}
      if {[lindex $next 0] eq "R"} {
        set rule [list [[$block findNonDefaultRule [lindex $next 1]] getLayerRule [$tech findLayer [step_layer $item]]]]
      }
      switch [lindex $item 0] {
        P { $encoder newPath [$tech findLayer [lindex $item 1]] [lindex $item 2] {*}$rule }
        J { $encoder newPath [dict get $ids [lindex $item 1]] [lindex $item 3] {*}$rule }
        R {}
        p { dict set ids [lindex $item 3] [$encoder addPoint [lindex $item 1] [lindex $item 2]] }
        e { dict set ids [lindex $item 4] [$encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]] }
        t { dict set ids [lindex $item 3] [$encoder addTechVia [$tech findVia [lindex $item 1]]] }
        v { dict set ids [lindex $item 3] [$encoder addVia [$block findVia [lindex $item 1]]] }
        r { $encoder addRect {*}[lrange $item 1 4] }
      }
    }
    $encoder end
    if {[wire_signature [wire_steps [$net getWire]]] ne [wire_signature $steps]} {
      fail "the wire of $name differs from the router's after splicing"
    }
  }
  elapsed "routed wires spliced, pass $pass"

  log_cmd write_db $fix_dir/fixed.odb
  set ::env(FIX_STEP) check
  set result [catch {exec {*}$::env(OPENROAD_CMD) -no_splash $fix_script >@ stdout 2>@ stderr} message options]
  unset ::env(FIX_STEP)
  elapsed "fixed database written and checked, pass $pass"
  if {!$result} break
  set code [lindex [dict get $options -errorcode] 2]
  if {$code != 2 || $pass == 3} {
    fail "the check of $fix_dir/fixed.odb failed after routing pass $pass"
  }
  puts "Routing pass $pass left DRC markers on changed nets, routing them again"
}
