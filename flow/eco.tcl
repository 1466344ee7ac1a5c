set flow_corners {SS FF}
source flow/platform.tcl
source flow/settings.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]

read_db $out/route/routed.odb
set ::clock_tree_built 1
read_sdc constraints/erg_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set block [ord::get_db_block]
set reports $out/reports
set summary [open $reports/eco_timing.txt w]

proc timing_summary {channel label} {
  foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
      puts $channel [format "%s %s %s wns %.1f ps tns %.1f ps" $label $scene $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  flush $channel
}

# routed parasitics from the detailed-route stage
foreach scene [sta::scenes] {
  read_spef -corner $scene $out/route/routed.spef
}
timing_summary $summary before

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# setup by threshold voltage alone
# A repair with new buffers, sizes and pin swaps took setup from -125 ps to -49 ps, but its
# incremental detailed route stopped on pins that it could no longer reach (DRT-1231). A swap
# between the R, L and SL flavours of a cell keeps its footprint, pins and wires, so the routed
# database needs no new routing, only a new GDS.
# The global router's incremental mode is opened around the repair, because a swap reports its
# nets to the router, which crashed outside that mode.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_size_down -skip_last_gasp -match_cell_footprint -verbose
global_route -end_incremental

# nothing but flavours may have changed
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the repair added $name"
  }
  set then [dict get $before $name]
  set now [[$inst getMaster] getName]
  if {$then ne $now} {
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $then {} ] ne [regsub {_ASAP7_75t_(R|L|SL)$} $now {}]} {
      error "the repair changed $name from $then to $now"
    }
    incr swapped
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "the repair removed cells"
}
puts $summary "cells swapped to another flavour $swapped"

write_db $out/route/eco.odb

# timing after the swaps, on the same wires
timing_summary $summary after
foreach scene [sta::scenes] {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_$scene.txt
}
close $summary
