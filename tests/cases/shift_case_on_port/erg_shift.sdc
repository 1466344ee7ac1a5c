# shift-mode constraints as they stood before the scan enable was held at the flops alone: case
# analysis 1 on the scan_en port, which stops the clock at every gate in OpenSTA. flow/checks.tcl must
# list the gated registers as unconstrained endpoints with these constraints (make ci-flow).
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

# shift mode: scan enable held high
set_case_analysis 1 [get_ports scan_en]

source constraints/erg_common.sdc
