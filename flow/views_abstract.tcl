read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set design [$block getName]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef

# NETLIST
# Taps, fill and decaps have no function and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_DIR)/$design.v
