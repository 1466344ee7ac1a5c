set flow_corners {SS FF}
source flow/platform.tcl
source flow/settings.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]

read_db $out/cts/cts.odb
set ::clock_tree_built 1
read_sdc constraints/erg_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# supplies of the spare cells
# global_connect skips dont_touch instances, so the combinational spares were left without
# supplies. Their hold is lifted while they are connected.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
source flow/supplies.tcl
foreach inst $held {
  $inst setDoNotTouch 1
}

# the platform's capacity reduction on every signal layer
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Congestion is allowed so that the database and the report are written even with overflow.
set reports $out/reports
global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
  -congestion_report_file $reports/groute_congestion.rpt -allow_congestion -verbose

file mkdir $out/route
write_db $out/route/groute.odb

# timing with global-route parasitics, each corner
estimate_parasitics -global_routing
set summary [open $reports/groute_timing.txt w]
foreach scene [sta::scenes] {
  foreach {check side} {setup max hold min} {
    puts $summary [format "%s %s wns %.1f ps tns %.1f ps" $scene $check \
      [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/groute_setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/groute_hold_$scene.txt
}
close $summary
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end > $reports/groute_endpoints.txt
foreach scene [sta::scenes] {
  report_clock_skew -setup -scenes $scene > $reports/groute_skew_$scene.txt
  report_clock_skew -hold -scenes $scene >> $reports/groute_skew_$scene.txt
}
