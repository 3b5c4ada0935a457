# Chains are stitched by location, one family per clock. A shift hop between
# registers behind different clock gates sees the skew between their branches,
# and in run route2 three quarters of such hops needed hold buffers, against 9
# of 3,917 hops inside one branch. So the registers of a gated branch are kept
# together as one unit, and ungated registers are units of their own. A
# family's units are cut into horizontal bands, one band a chain, and each
# chain runs east along the lower half of its band and back west along the
# upper half, so both ends lie near the scan ports on the west edge.
set block [ord::get_db_block]

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain must not end on a synchronizer's first stage, nor on a flop that
# already drives a port.
proc clock_gate_key {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Orders a piece by repeated nearest neighbour from a point. A piece is often
# taller than its band, so ordering it by x alone would zigzag.
proc nearest_neighbour_tour {members from} {
  set tour {}
  lassign $from x y
  while {[llength $members]} {
    set best 0
    set best_distance inf
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend tour $member
    lassign $member x y
  }
  return $tour
}

proc may_end_chain {inst} {
  foreach pattern $::env(SCAN_SYNC_FIRST_STAGES) {
    if {[string match $pattern [$inst getName]]} { return 0 }
  }
  return [expr {[[[$inst findITerm QN] getNet] getBTerms] eq ""}]
}

set chain 0
foreach family $::env(SCAN_CHAINS) {
  lassign [split $family :] clock count
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops [list {*}[flop_centre $inst] $inst]
    }
  }

  # UNITS
  # Each flop carries its unit's name; the units are sorted by centroid height
  # and their flops laid end to end before the cut into bands.
  set groups [dict create]
  foreach flop $flops {
    set key [clock_gate_key [lindex $flop 2]]
    if {$key eq ""} { set key [[lindex $flop 2] getName] }
    dict lappend groups $key $flop
  }
  set units {}
  dict for {key members} $groups {
    set y 0
    foreach member $members { set y [expr {$y + [lindex $member 1]}] }
    lappend units [list [expr {$y / [llength $members]}] $key $members]
  }
  set sequence {}
  foreach unit [lsort -integer -index 0 $units] {
    foreach member [lindex $unit 2] { lappend sequence [list {*}$member [lindex $unit 1]] }
  }
  set total [llength $sequence]

  # BANDS
  # A unit cut by a band or half-band boundary costs one hop between branches.
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $sequence [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set order {}
    foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {-increasing -decreasing} {
      set pieces [dict create]
      foreach member $part { dict lappend pieces [lindex $member 3] $member }
      set placed {}
      dict for {key piece} $pieces {
        set x 0
        foreach member $piece { set x [expr {$x + [lindex $member 0]}] }
        lappend placed [list [expr {$x / [llength $piece]}] $piece]
      }
      foreach entry [lsort -integer $direction -index 0 $placed] {
        set piece [lindex $entry 1]
        if {![info exists here]} {
          set here [lrange [lindex [lsort -integer $direction -index 0 $piece] 0] 0 1]
        }
        foreach member [nearest_neighbour_tour $piece $here] {
          lappend order [lindex $member 2]
          set here [lrange $member 0 1]
        }
      }
    }
    unset here

    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && ![may_end_chain [lindex $order $last]]} {
      incr last -1
    }
    if {$last < 0} {
      error "chain $chain has no flop that may end it"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # scan_out is tied low in the RTL: free it from its tie cell.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    $scan_out connect $previous

    puts "Scan chain $chain: $clock, [llength $order] flops"
    incr chain
  }
}

set ports [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] scan_in*]]
if {$chain != $ports} {
  error "SCAN_CHAINS gives $chain chains for $ports scan_in ports"
}

set unstitched [lmap inst [$block getInsts] {
  expr {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL" ? [$inst getName] : [continue]}
}]
if {[llength $unstitched]} {
  error "[llength $unstitched] scan flops are on no chain, for example [lindex $unstitched 0]"
}
