set corner $::env(VIEWS_CORNER)
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(VIEWS_ODB)
set design [[ord::get_db_block] getName]

source [file join [file dirname [info script]] routed_timing.tcl]
extract_routed $::env(VIEWS_DIR)/${design}_$corner.spef
read_mode_constraints $::env(VIEWS_ROOT) $::env(VIEWS_SDC) func

set written $::env(VIEWS_DIR)/build/constraints_$corner.sdc
write_sdc -no_timestamp $written
set file [open $written]
set text [read $file]
close $file
if {[string match *set_driving_cell* $text]} {
  puts "VIEWS FAILED: the SDC for the timing views still sets a driving cell"
  exit 1
}

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_DIR)/${design}_$corner.lib
