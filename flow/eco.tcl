set flow_corners {SS FF}
source flow/platform.tcl
source flow/settings.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]

read_db $out/route/routed.odb
set ::clock_tree_built 1
read_sdc constraints/erg_func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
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

# routed parasitics, which the swaps leave as they are
foreach scene [sta::scenes] {
  read_spef -corner $scene $out/route/routed.spef
}
timing_summary $summary before

# the flavour swaps planned by eco_plan.tcl, applied to the routed database
set swaps [open $out/route/eco_swaps.txt]
set count 0
foreach line [split [string trim [read $swaps]] "\n"] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "swap of $name, which the database lacks"
  }
  $inst swapMaster [$db findMaster $master]
  incr count
}
close $swaps
puts $summary "cells swapped to another flavour $count"
if {![design_is_routed -verbose]} {
  error "nets lost their wires in the ECO"
}

write_db $out/route/eco.odb

timing_summary $summary after
foreach scene [sta::scenes] {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_$scene.txt
}
close $summary
