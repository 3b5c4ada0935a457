set mode $::env(VIEWS_MODE)
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(VIEWS_ODB)
set design [[ord::get_db_block] getName]
read_spef $::env(VIEWS_SPEF)

# The port budgets refer to the register nearest the mean clock arrival,
# which the SDC finds on the routed tree at SS.
source [file join [file dirname [info script]] routed_timing.tcl]
read_mode_constraints $::env(VIEWS_ROOT) $::env(VIEWS_SDC) $mode

write_sdc -no_timestamp $::env(VIEWS_DIR)/${design}_$mode.sdc
