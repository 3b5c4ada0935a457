source [file join [file dirname [info script]] pin_access.tcl]

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off before the tree is
# built and hung on the register tree afterwards.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::sram_clock_pins [list $iterm [get_name $clock]]
      }
    }
  }
}
foreach entry $::sram_clock_pins {
  [lindex $entry 0] disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"

# The tree is routed from M4 up (the platform's clock layers) and estimated on
# M5, which is far closer to it than the platform's average wire.
set_wire_rc -clock -layer M5

# CLOCK GATES
# FDM_GATE_MASTER, when set, replaces the master of every clock gate before
# the tree is built. The tree builder itself moves each gate to the centroid
# of its registers.
if {[info exists ::env(FDM_GATE_MASTER)] && $::env(FDM_GATE_MASTER) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(FDM_GATE_MASTER)]
  if {$gate_master eq "NULL"} { error "Clock gates: no master $::env(FDM_GATE_MASTER)" }
  set swapped 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
      $inst swapMaster $gate_master
      incr swapped
    }
  }
  puts "Clock gates: $swapped swapped to $::env(FDM_GATE_MASTER)"
}

# CLOCK PORT BUFFERS
# The constraints drive every input, clock ports included, from a BUFx2 (RVT)
# cell. Left alone, that model drives the wire from the pin to the tree's root
# in the middle of the block. With FDM_CLOCK_PORT_BUFFER set, each clock port
# drives one buffer of that master placed at its pin, and the tree is built
# from the buffer's output.
if {[info exists ::env(FDM_CLOCK_PORT_BUFFER)] && $::env(FDM_CLOCK_PORT_BUFFER) ne ""} {
  set port_master [[ord::get_db] findMaster $::env(FDM_CLOCK_PORT_BUFFER)]
  if {$port_master eq "NULL"} { error "Clock port buffers: no master $::env(FDM_CLOCK_PORT_BUFFER)" }
  set core [$block getCoreArea]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      set net [$bterm getNet]
      set bbox [$bterm getBBox]
      set x [expr {([$bbox xMin] + [$bbox xMax]) / 2 - [$port_master getWidth] / 2}]
      set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      set x [expr {max([$core xMin], min($x, [$core xMax] - [$port_master getWidth]))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - [$port_master getHeight]))}]
      set name clkbuf_port_[get_name $clock]
      set inst [odb::dbInst_create $block $port_master $name]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $out
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $out
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      puts [format "Clock port buffers: %s drives %s at (%.1f, %.1f) um" [get_name $clock] $name \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    }
  }
}
