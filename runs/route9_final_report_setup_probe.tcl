# Setup and hold of the final database under the final report's SDC and under
# the project's constraints. Run with the flow's variables, for example:
#   make -C /opt/orfs/flow DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=<folder> NUM_CORES=2 \
#     run RUN_SCRIPT=$PWD/runs/route9_final_report_setup_probe.tcl RUN_LOG_NAME_STEM=<name> \
#     PROBE_RESULTS=<results folder> PROBE_OUT=<folder for paths> PROBE_CONSTRAINTS=written
# PROBE_CONSTRAINTS is written (the final stage's 6_final.sdc), func or shift
# (constraints/fdm.sdc in that mode). PROBE_CORNERS is "slow fast" unless set.
set results $::env(PROBE_RESULTS)
set out $::env(PROBE_OUT)
set constraints $::env(PROBE_CONSTRAINTS)
set corners [expr {[info exists ::env(PROBE_CORNERS)] ? $::env(PROBE_CORNERS) : {slow fast}}]
file mkdir $out

# LIBRARIES AND DATABASE
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl

# READINGS
proc show {label} {
  puts "== $label"
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "  %-5s setup WNS %8.2f hold WNS %8.2f hold TNS %9.2f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    set name $::out/[string map {" " _ , ""} $label]_$corner
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} -digits 2 > ${name}_$side.rpt
    }
    foreach {port side} {switch_desc_ready max scan_in[12] min} {
      set file ${name}_[string map {[ "" ] ""} $port].rpt
      report_checks -from [get_ports $port] -path_delay $side -scenes $corner \
        -format full_clock_expanded -digits 2 > $file
      set channel [open $file]
      set text [read $channel]
      close $channel
      regexp {Endpoint: (\S+)} $text -> endpoint
      regexp {\s(-?[0-9.]+)\s+slack} $text -> slack
      puts [format "        from %-17s %s slack %8.2f at %s" $port $side $slack $endpoint]
    }
  }
}

# Early, late and midway clock arrival at a register clock pin, and the
# clock's mean over its registers, at each corner. The port budgets count from
# the register nearest that mean.
proc show_reference {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set early [::clock_arrival::edges $vertex rise min]
  set late [::clock_arrival::edges $vertex rise max]
  set midway [::clock_arrival::at_vertex $vertex rise 1]
  dict for {key seconds} $late {
    lassign $key clock corner
    puts [format "  %-5s %-8s early %7.2f late %7.2f midway %7.2f mean %7.2f  %s" $corner $clock \
      [sta::time_sta_ui [dict get $early $key]] [sta::time_sta_ui $seconds] \
      [sta::time_sta_ui [dict get $midway $clock $corner]] [mean_clock_arrival $clock $corner] $pin]
  }
}

set references {
  u_back_end.u_descriptor_queue.gen_entry[56].descriptor[0]$_DFF_P_/CLK
  u_back_end.u_shared_buffer.write_a_even[106]$_DFF_P_/CLK
  u_back_end.u_descriptor_queue.gen_entry[70].descriptor[25]$_DFF_P_/CLK
}

# WRITTEN SDC
# As the final report reads it: the SPEF once, then per corner, then with
# scan enable held low as in func mode.
if {$constraints eq "written"} {
  read_sdc $results/6_final.sdc
  set_propagated_clock [all_clocks]
  read_spef $results/6_final.spef
  show "written SDC, SPEF once"

  foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
  }
  show "written SDC, SPEF per corner"

  set_case_analysis 0 [get_ports scan_en]
  show "written SDC, SPEF per corner, scan_en 0"

  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  puts "== reference pins"
  foreach pin $references {
    show_reference $pin
  }
  exit
}

# PROJECT CONSTRAINTS
# The SPEF is read before the constraints, as sign-off does, so that the port
# budgets count from the mean arrival on the extracted wires.
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
}
source $::env(PROJECT_ROOT)/flow/routed_timing.tcl
read_mode_constraints $::env(PROJECT_ROOT) constraints/fdm.sdc $constraints
puts "== reference pins chosen"
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "  $name"
}
show "fdm.sdc $constraints, SPEF per corner"

puts "== reference pins"
foreach pin $references {
  show_reference $pin
}
write_sdc -no_timestamp $out/fdm_$constraints.sdc
