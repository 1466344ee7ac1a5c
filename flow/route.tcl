set flow_corners {SS FF}
source flow/platform.tcl
source flow/settings.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]

read_db $out/cts/cts.odb
set ::clock_tree_built 1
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
# The SDC is read on them, as sign-off reads it on extracted parasitics, so that the port budgets
# count from the same register nearest the mean clock arrival.
estimate_parasitics -global_routing
read_sdc constraints/erg_func.sdc
set summary [open $reports/groute_timing.txt w]
foreach scene [sta::scenes] {
  foreach {check side} {setup max hold min} {
    puts $summary [format "%s %s wns %.1f ps tns %.1f ps" $scene $check \
      [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/groute_setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/groute_hold_$scene.txt
}

# registers on port paths against the mean clock arrival at each corner
lassign [::clock_arrival::measure clk_core] clock pins means
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
    lappend inputs $port
  }
}
set on_ports [dict create]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  dict set on_ports [get_full_name $cell] 1
}
set furthest 0.0
set furthest_at ""
dict for {pin corners} $pins {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $on_ports $name]} continue
  dict for {corner time} $corners {
    set offset [expr {($time - [dict get $means $corner]) * 1e12}]
    if {abs($offset) > abs($furthest)} {
      set furthest $offset
      set furthest_at "$corner, $name"
    }
  }
}
puts $summary [format "port registers %d, furthest %.1f ps from the mean clock arrival at %s" \
  [dict size $on_ports] $furthest $furthest_at]
set spread [dict create]
dict for {pin corners} $pins {
  dict for {corner time} $corners {
    dict lappend spread $corner [expr {$time * 1e12}]
  }
}
dict for {corner times} $spread {
  puts $summary [format "%s register clock arrival %.1f to %.1f ps, mean %.1f ps" $corner \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[dict get $means $corner] * 1e12}]]
}
close $summary
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end > $reports/groute_endpoints.txt
foreach scene [sta::scenes] {
  report_clock_skew -setup -scenes $scene > $reports/groute_skew_$scene.txt
  report_clock_skew -hold -scenes $scene >> $reports/groute_skew_$scene.txt
}
