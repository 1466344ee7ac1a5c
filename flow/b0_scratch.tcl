# Detailed route of B0's touched nets in the scratch design that flow/b0_landing.py prepares: every
# other net is special and held, and each held landing is a block pin on M2 at its VIA12, so that
# the router lands there and nowhere else on that pin. The design is read from DEF, so that the
# router finds pin access afresh, and global routing takes only the touched nets. Vias land inside
# M1 pins, as in A0's route (flow/droute.tcl).
source flow/platform.tcl
source flow/settings.tcl
read_def $::env(B0_LANDING_SCRATCH)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(B0_LANDING_DRC) -verbose 1 -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
if {![design_is_routed -verbose]} {
  error "touched nets left unrouted in the scratch route"
}
write_db $::env(B0_LANDING_ROUTED)
write_def $::env(B0_LANDING_ROUTED_DEF)
