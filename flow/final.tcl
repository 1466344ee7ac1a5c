set flow_corners {SS FF}
source flow/platform.tcl
source flow/settings.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]

read_db $out/route/eco.odb
set ::clock_tree_built 1
set reports $out/reports

# fill every row
# Plain fillers only, in every Vt so that each gap takes its neighbours' implant. Decap cells placed
# after routing can break spacing to the router's wires.
set filler_masters {}
foreach vt $vt_flavours {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_masters
check_placement -verbose
source flow/supplies.tcl

if {![design_is_routed -verbose]} {
  error "nets without wires in the final database"
}
set antenna_violations [check_antennas -report_file $reports/final_antennas.txt]

# database, DEF and netlists, ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -include_pwr_gnd $out/final_pg.v
write_verilog -remove_cells [concat $filler_masters TAPCELL_ASAP7_75t_R] $out/final.v

# extraction
# The kit has one rule set, so one SPEF serves both corners and is read once for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $out/final.spef
}

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# when it is read, so it is read on the extracted parasitics, as sign-off reads it.
read_sdc constraints/erg_func.sdc

set handle [open $reports/final_antenna_count.txt w]
puts $handle $antenna_violations
close $handle

# threshold-voltage swaps and the final timing, in a session of its own (flow/vt_swap.tcl)
exec openroad -no_init -threads [ord::thread_count] -exit flow/vt_swap.tcl >@ stdout 2>@ stderr
