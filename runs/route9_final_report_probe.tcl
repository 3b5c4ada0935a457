# Hold at the fast corner with the final SPEF read once and read per corner.
# Run with the flow's variables, for example:
#   make -C /opt/orfs/flow DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=<folder> \
#     run RUN_SCRIPT=$PWD/runs/route9_final_report_probe.tcl PROBE_RESULTS=<results folder>
set results $::env(PROBE_RESULTS)
set corners {slow fast}

# LIBRARIES AND DATABASE
# As the flow's final report loads them: two corners, the SDC of the final stage.
define_corners {*}$corners
foreach corner $corners files [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
read_sdc $results/6_final.sdc
set_propagated_clock [all_clocks]

proc show {label} {
  puts "== $label"
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "  %-5s setup WNS %8.2f hold WNS %8.2f hold TNS %9.2f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# ONE READ, AS THE FINAL REPORT DOES
read_spef $results/6_final.spef
show "read_spef once"

# ONE READ PER CORNER
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
}
show "read_spef per corner"
