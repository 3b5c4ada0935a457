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
