# Parasitics of the routed wires. The kit has one set of extraction rules, so
# every corner uses it.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# The flow leaves scan enable free; a report holds it as its mode does. The
# SDC is read from the project's root, since the ECO SDC sources the base SDC
# by its relative path.
proc read_mode_constraints {root sdc mode} {
  unset -nocomplain ::env(SCAN_ENABLE_FREE)
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  source $sdc
  cd $here
  set_propagated_clock [all_clocks]
}
