set core_period 10000
set reg_period 10000

# port budgets: 40% of the shift period on every port
set ingress_budget [expr {0.4 * $core_period}]
set egress_budget [expr {0.4 * $core_period}]
set feed_budget [expr {0.4 * $core_period}]
set register_budget [expr {0.4 * $reg_period}]

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

# shift mode: the scan flops' scan enable held high
# The case is set on the SE pins of the scan flops and not on the scan_en port, which also reaches
# the test enable of every clock gate. With that pin held at 1 by case analysis, OpenSTA passes no
# clock edge through the kit's ICGx1 and leaves every register behind a gate unclocked. With the
# gates' test enable left free, their clock propagates and every register is clocked and timed. The
# netlist has scan flops from the floorplan on; before that there is no SE pin to hold.
set scan_enable_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
if {[llength $scan_enable_pins] > 0} {
  set_case_analysis 1 $scan_enable_pins
}

source [file join [file dirname [info script]] erg_common.sdc]

# scan enable
# Left free at the clock gates, it reaches their SE pins as data and is timed there like every port.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
