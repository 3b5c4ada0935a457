# Spare groups for metal-only changes are dropped where the global placement
# put the logic, so that each lies within a short wire of the gates it may
# replace. Tiles rich in control registers get a second group; tiles where
# the crossbar and its beat windows dominate get one only every other tile,
# because that channel is the most congested part of the block.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set tile [expr {round($::env(FDM_SPARE_TILE) * $dbu)}]

# GROUP
set group_masters {}
foreach {master count} $::env(FDM_SPARE_GROUP) {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { utl::error FLW 1 "Spare master $master not found." }
  lappend group_masters $cell $count
}
set tie_master [$db findMaster $::env(FDM_SPARE_TIE)]

proc module_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# LOGIC BY TILE
set tiles [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  set key [list [expr {$x / $tile}] [expr {$y / $tile}]]
  dict lappend tiles $key [list $x $y]
  if {![$master isSequential]} continue
  set name [$inst getName]
  if {[module_matches $name $::env(FDM_SPARE_CONTROL)]} {
    dict incr control $key
  } elseif {[module_matches $name $::env(FDM_SPARE_CHANNEL)]} {
    dict incr channel $key
  } else {
    dict incr other $key
  }
}

proc count_in {table key} {
  upvar $table counts
  if {[info exists counts] && [dict exists $counts $key]} { return [dict get $counts $key] }
  return 0
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# SITES OF THE GROUPS
# A tile needs FDM_SPARE_MIN_CELLS logic cells to get a group. A control
# tile's cells are split at their median x and each half gets one.
set sites {}
set kinds [dict create control 0 channel 0 other 0 skipped 0 edge 0]
dict for {key points} $tiles {
  if {[llength $points] < $::env(FDM_SPARE_MIN_CELLS)} continue
  set registers [expr {[count_in control $key] + [count_in channel $key] + [count_in other $key]}]
  lassign $key column row
  if {$registers > 0 && [count_in channel $key] > $registers / 2} {
    if {($column + $row) % 2} {
      dict incr kinds skipped
      continue
    }
    dict incr kinds channel
    lappend sites [centroid $points]
  } elseif {$registers > 0 && [count_in control $key] >= $registers * $::env(FDM_SPARE_CONTROL_SHARE) / 100.0} {
    dict incr kinds control
    set points [lsort -integer -index 0 $points]
    set half [expr {[llength $points] / 2}]
    lappend sites [centroid [lrange $points 0 $half-1]] [centroid [lrange $points $half end]]
  } else {
    dict incr kinds other
    lappend sites [centroid $points]
  }
}

# Tiles at the edges hold few cells (the scan port buffers on the west edge,
# say), and get a group of their own where they lie beyond FDM_SPARE_REACH
# of every group placed so far.
set reach [expr {$::env(FDM_SPARE_REACH) * $dbu}]
foreach key [lsort [dict keys $tiles]] {
  set points [dict get $tiles $key]
  set farthest 0
  foreach point $points {
    set nearest inf
    foreach site $sites {
      set nearest [expr {min($nearest, hypot([lindex $point 0] - [lindex $site 0], [lindex $point 1] - [lindex $site 1]))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  if {$farthest > $reach} {
    dict incr kinds edge
    lappend sites [centroid $points]
  }
}

# GROUPS
# Each group is laid as one row of cells centred on its site, and detailed
# placement legalizes it with the rest. Every input is tied low by the group's
# own tie cell, and dont-touch keeps repair from using or removing any of it.
set index 0
set spare_groups {}
set spare_area 0
set spare_cells 0
foreach site [lsort -integer -index 1 [lsort -integer -index 0 $sites]] {
  set group [format spare_%03d [incr index]]
  set members [list [odb::dbInst_create $block $tie_master ${group}_tie]]
  foreach {master count} $group_masters {
    set function [string tolower [lindex [split [$master getName] _] 0]]
    for {set copy 1} {$copy <= $count} {incr copy} {
      lappend members [odb::dbInst_create $block $master ${group}_${function}_$copy]
    }
  }
  set tie_net [odb::dbNet_create $block ${group}_tie_low]
  [[lindex $members 0] findITerm L] connect $tie_net

  set width 0
  foreach inst $members { incr width [[$inst getMaster] getWidth] }
  lassign $site x y
  set x [expr {$x - $width / 2}]
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    incr spare_cells
  }
  lappend spare_groups $tie_net $members
}

# The supplies are joined before dont-touch is set, since global_connect
# passes over dont-touch cells.
global_connect
foreach {tie_net members} $spare_groups {
  foreach inst $members { $inst setDoNotTouch 1 }
  $tie_net setDoNotTouch 1
}

set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
}
puts [format "Spares: %d groups (%d control tiles with two, %d other, %d channel, %d channel tiles skipped, %d edge), %d cells, %.1f um2, %.2f%% of the %.0f um2 of logic cells" \
  $index [dict get $kinds control] [dict get $kinds other] [dict get $kinds channel] [dict get $kinds skipped] [dict get $kinds edge] \
  $spare_cells [expr {$spare_area / double($dbu * $dbu)}] [expr {100.0 * $spare_area / $logic_area}] \
  [expr {$logic_area / double($dbu * $dbu)}]]
