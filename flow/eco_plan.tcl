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

# routed parasitics from the detailed-route stage
foreach scene [sta::scenes] {
  read_spef -corner $scene $out/route/routed.spef
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# setup by threshold voltage alone
# A repair with new buffers, sizes and pin swaps took setup from -125 ps to -49 ps, but its
# incremental detailed route stopped on a pin whose access it could not rebuild (DRT-1231). A swap
# between the R, L and SL flavours of a cell keeps its footprint and pins. The repair drops the
# swapped cells' wires, so this session only plans the swaps, and the eco stage applies them to
# the routed database in a session of its own. The global router's incremental mode is opened
# because a swap reports its nets to the router, which crashed outside that mode.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_size_down -skip_last_gasp -match_cell_footprint -verbose

# the swaps, each checked to keep the cell and change only its flavour
set swaps [open $out/route/eco_swaps.txt.new w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the repair added $name"
  }
  set then [dict get $before $name]
  set now [[$inst getMaster] getName]
  if {$then eq $now} continue
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $then {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $now {}]} {
    error "the repair changed $name from $then to $now"
  }
  puts $swaps [list $name $now]
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "the repair removed cells"
}
close $swaps
file rename -force $out/route/eco_swaps.txt.new $out/route/eco_swaps.txt
