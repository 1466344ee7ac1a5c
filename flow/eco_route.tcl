# One attempt at the ECO's incremental detailed route, in a session of its own (run by flow/eco.tcl)
# It reads the database that the ECO's repair wrote after its incremental global route. The cells
# of the pins that earlier attempts stopped on (route/eco_route_pins.txt) have their nets routed
# again from new guides first. After the route come the extraction and the timing at each corner,
# appended to the ECO's summary.
set flow_corners {SS FF}
source flow/platform.tcl
source flow/settings.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]

read_db $out/route/eco_pre.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set reports $out/reports
source flow/eco_repair.tcl

set route_pins $out/route/eco_route_pins.txt
if {[file exists $route_pins]} {
  set handle [open $route_pins]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  set cells {}
  foreach pin $pins {
    set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
    if {$inst eq "NULL"} {
      error "no cell for the listed pin $pin"
    }
    lappend cells $inst
  }
  global_route -start_incremental
  set nets [destroy_wires $cells 1]
  global_route -end_incremental
  puts "nets of [llength $cells] listed cells routed again: $nets"
}

# Vias land inside M1 pins, as in flow/droute.tcl, so that M1 keeps the cells' own shapes.
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
if {![design_is_routed -verbose]} {
  error "nets left unrouted after the ECO"
}
write_db $out/route/eco.odb

# extraction and timing, each corner; the SDC is read on the extracted parasitics, as sign-off
# reads it, since the port budgets count from the register nearest the mean clock arrival
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/route/eco.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $out/route/eco.spef
}
read_sdc constraints/erg_func.sdc
set summary [open $reports/eco_timing.txt a]
timing_summary $summary after
foreach scene [sta::scenes] {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_$scene.txt
}
unset_case_analysis [get_ports scan_en]
timing_summary $summary "scan enable free"
close $summary
