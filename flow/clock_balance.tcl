# ROUTED CLOCK BALANCE
# Sourced by the repair stage on the extracted wires of the routed database,
# before any other edit. Run skew1 found that routing moves whole gate groups
# against the ungated registers: the long upper nets of the core_clk tree
# route on M4 to M6 and read up to 10 ps faster per stage than the M5
# estimate that cts_finish.tcl balanced on, and some gates' leaf nets, which
# route partly on M2 and M3, read up to 8 ps slower. So the shared buffer's
# gate groups arrived about 15 ps earlier than balanced and some
# descriptor-queue groups 4 ps later, and the skew at SS grew from 32.0 to
# 43.6 ps.
#
# Here each gate group whose mean late arrival (slow corner) lies more than
# FDM_ROUTED_SKEW_WINDOW ps from the mean of its clock's ungated registers is
# moved back with the balance buffer that drives its gate alone
# (clkbuf_skew_* or delaybuf_* with one load): that buffer takes the master
# of FDM_ROUTED_SKEW_CELLS that lands the group nearest its target; an early
# group may then get one more such buffer behind it, and a late group may
# lose the buffer, where either lands it nearer. An early group without
# such a buffer gets one in front of its gate. Groups still outside the
# window are named. Changed nets get placement estimates, with the
# clock wires on M5 as cts_finish.tcl has them, until the stage routes them:
# the short net between a balance buffer and its gate, and, where a buffer
# goes or a gate without one gets one, the net above it, whose other loads
# then read estimated wires too.

proc cb_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc cb_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc cb_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# Register clock pins of a clock by the clock gate above them ("" for none).
proc cb_groups {clock} {
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property [$pin instance] is_memory]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate ""
    while {[llength [$net getBTerms]] == 0} {
      set driver [cb_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate [$inst getName]
        break
      }
      set input [cb_input $inst]
      if {$input eq ""} break
      set net [$input getNet]
    }
    dict lappend groups $gate $pin
  }
  return $groups
}

proc cb_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The buffer that drives a gate's clock pin alone, or "".
proc cb_pad {gate} {
  set net [[$gate findITerm CLK] getNet]
  set driver [cb_driver $net]
  if {$driver eq "" || [cb_loads $net] != 1} { return "" }
  set inst [$driver getInst]
  if {![regexp {^(clkbuf_skew_|delaybuf_|clkbuf_routed_)} [$inst getName]]} { return "" }
  return $inst
}

proc cb_estimate {net} {
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} { error "Routed clock balance: no timing net for [$net getName]" }
  est::estimate_parasitic_net $sta_net
}

# A buffer of the given master in front of the gate's clock pin.
proc cb_insert {gate master name} {
  set block [ord::get_db_block]
  set clk [$gate findITerm CLK]
  set upstream [$clk getNet]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $clk disconnect
  $clk connect $net
  [$inst findITerm A] connect $upstream
  [$inst findITerm Y] connect $net
  set box [$gate getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  cb_estimate $upstream
  cb_estimate $net
  return $inst
}

proc cb_remove {gate inst} {
  set clk [$gate findITerm CLK]
  set net [$clk getNet]
  set upstream [[$inst findITerm A] getNet]
  $clk disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $clk connect $upstream
  cb_estimate $upstream
}

proc balance_routed_clocks {clocks window cell_names} {
  set block [ord::get_db_block]
  set cells [lmap name $cell_names {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "Routed clock balance: no master $name" }
    set master
  }]
  set_wire_rc -clock -layer M5
  set swapped 0
  set inserted 0
  set removed 0
  foreach clock $clocks {
    set groups [cb_groups $clock]
    if {![dict exists $groups ""]} continue
    set target [cb_mean [dict get $groups ""]]
    set left 0
    set worst_before 0.0
    set worst_after 0.0
    dict for {gate_name pins} $groups {
      if {$gate_name eq ""} continue
      set gate [$block findInst $gate_name]
      set error [expr {[cb_mean $pins] - $target}]
      set start $error
      set worst_before [expr {max($worst_before, abs($error))}]
      set actions {}
      for {set step 0} {$step < 3 && abs($error) > $window} {incr step} {
        set before_step $error
        set pad [cb_pad $gate]
        if {$pad ne ""} {
          # the pad's master that lands the group nearest
          set original [$pad getMaster]
          set best_master $original
          set best_error $error
          foreach master $cells {
            if {$master eq $original} continue
            $pad swapMaster $master
            set trial [expr {[cb_mean $pins] - $target}]
            if {abs($trial) < abs($best_error)} {
              set best_master $master
              set best_error $trial
            }
          }
          $pad swapMaster $best_master
          if {$best_master ne $original} {
            lappend actions "[$pad getName] to [$best_master getName]"
            incr swapped
            set error $best_error
          }
        }
        if {$error > $window && $pad ne ""} {
          # still late: the gate takes the pad's input net, if that lands it nearer
          set clk [$gate findITerm CLK]
          set pad_net [$clk getNet]
          set upstream [[cb_input $pad] getNet]
          $clk disconnect
          $clk connect $upstream
          cb_estimate $upstream
          set trial [expr {[cb_mean $pins] - $target}]
          if {abs($trial) < abs($error)} {
            lappend actions "[$pad getName] removed"
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_net
            incr removed
            set error $trial
          } else {
            $clk disconnect
            $clk connect $pad_net
            cb_estimate $upstream
          }
        } elseif {$error < -$window} {
          # still early: one more buffer in front of the gate, of the master
          # that lands nearest
          set name clkbuf_routed_$inserted
          set best_master ""
          set best_error $error
          foreach master $cells {
            set inst [cb_insert $gate $master $name]
            set trial [expr {[cb_mean $pins] - $target}]
            cb_remove $gate $inst
            if {abs($trial) < abs($best_error)} {
              set best_master $master
              set best_error $trial
            }
          }
          if {$best_master ne ""} {
            cb_insert $gate $best_master $name
            lappend actions "$name [$best_master getName] added"
            incr inserted
            set error $best_error
          }
        }
        if {$error == $before_step} break
      }
      if {abs($error) > $window} { incr left }
      set worst_after [expr {max($worst_after, abs($error))}]
      if {[llength $actions] || abs($error) > $window} {
        puts [format "Routed clock balance: %s %+.1f to %+.1f ps: %s" $gate_name $start $error \
          [expr {[llength $actions] ? [join $actions {, }] : "no change lands it nearer"}]]
      }
    }
    puts [format "Routed clock balance: %s ungated registers at %.1f ps, worst group %.1f ps off before, %.1f after, %d groups still outside" \
      $clock $target $worst_before $worst_after $left]
  }
  puts "Routed clock balance: $swapped balance buffers given another master, $inserted added, $removed removed"
}
