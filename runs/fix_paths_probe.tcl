# Setup and hold of the paths that the metal-only change touches, on one
# database at one corner, with its own extraction. Run through ORFS, which
# gives LIB_FILES and RCX_RULES for CORNER:
#   PROBE_ODB=... PROBE_SDC=... PROBE_OUT=... make -C $FLOW_HOME DESIGN_CONFIG=.../flow/config.mk \
#     WORK_HOME=... CORNER=WC run RUN_SCRIPT=.../runs/fix_paths_probe.tcl
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(PROBE_ODB)
source [file join [file dirname [info script]] .. flow routed_timing.tcl]
extract_routed $::env(PROBE_OUT).spef
read_mode_constraints [file join [file dirname [info script]] ..] $::env(PROBE_SDC) func

set groups {
  "ID read data" {u_register_file.access_rdata\[0\]$_DFFE_PP_/D u_register_file.access_rdata\[1\]$_DFFE_PP_/D}
  "descriptor entry port bits" {}
}
set entry_pins {}
foreach pin [get_pins -hierarchical {u_back_end.u_descriptor_queue.gen_entry*descriptor*/D}] {
  if {[regexp {descriptor\\?\[(1[3-7])\\?\]} [get_full_name $pin]]} { lappend entry_pins $pin }
}

set out [open $::env(PROBE_OUT).txt w]
puts $out "database $::env(PROBE_ODB)"
puts $out "corner $::env(CORNER), [llength $entry_pins] entry port-bit pins"
foreach {name pins} $groups {
  if {$name eq "descriptor entry port bits"} {
    set endpoints $entry_pins
  } else {
    set endpoints [get_pins $pins]
  }
  foreach {side kind} {max setup min hold} {
    set path [lindex [find_timing_paths -to $endpoints -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} {
      puts $out [format "%-28s %-5s no path" $name $kind]
      continue
    }
    puts $out [format "%-28s %-5s slack %8.2f ps at %s" $name $kind \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
puts $out [format "worst setup slack %.2f ps, worst hold slack %.2f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
