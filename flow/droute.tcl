set flow_corners {SS FF}
source flow/platform.tcl
source flow/settings.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]

read_db $out/route/groute.odb
set ::clock_tree_built 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set reports $out/reports

# detailed route on the global-route guides
# Every iteration prints its violation count and run time to the log, which is the progress record
# of this stage.
# Pin access on M1 takes only vias whose M1 enclosure lies inside the pin. M1 is an in-cell layer
# that the B stepping must leave unchanged, and signal wiring starts on M2, so the router's only M1
# shapes are these landings; inside the pins they add nothing to the cells' own M1, and a pin that
# B0 routes again cannot change M1. Run 019 landed vias up to 11 nm past pin ends, and its B0
# differed from A0 by 148 such M1 slivers. The ECO and B0 route with the same setting.
set pin_access_args {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}
detailed_route -output_drc $reports/droute_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$pin_access_args
if {![design_is_routed -verbose]} {
  error "nets left unrouted after detailed route"
}

# antennas
# The kit's technology LEF has no antenna rules and the library has no diode, so there is nothing for
# repair_antennas to do. The check stays so that a changed LEF shows up here.
set antenna_violations [check_antennas -report_file $reports/droute_antennas.txt]

write_db $out/route/routed.odb

# extraction, one rule set read at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/route/routed.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $out/route/routed.spef
}

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# when it is read, so it is read on the extracted parasitics, as sign-off reads it.
read_sdc constraints/erg_func.sdc

# timing with extracted parasitics, each corner
set summary [open $reports/droute_timing.txt w]
foreach scene [sta::scenes] {
  foreach {check side} {setup max hold min} {
    puts $summary [format "%s %s wns %.1f ps tns %.1f ps" $scene $check \
      [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/droute_setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/droute_hold_$scene.txt
}
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end > $reports/droute_endpoints.txt

# router markers left after the last iteration
set report [open $reports/droute_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts $summary "router violations $markers, antenna violations $antenna_violations"
close $summary
