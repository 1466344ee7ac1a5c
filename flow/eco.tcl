set flow_corners {SS FF}
source flow/platform.tcl
source flow/settings.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]

# The first pass starts from the detailed route. The make rule runs a second pass (ECO_PASS=2) on the
# first pass's routed database and its extracted parasitics where the first pass's route left a
# setup or hold miss: in run 034 the route took setup at SS from the repair's estimate of +20.1 ps
# to -42.2 ps, mostly on a far-load buffer whose new net the repair had timed without wires, and
# left -2.0 ps of hold at FF. A second repair on that database added 55 cells and resized 12
# (run 035).
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set start_db [dict get {1 routed 2 eco} $pass]
read_db $out/route/$start_db.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set reports $out/reports
set summary [open $reports/eco_timing.txt [expr {$pass == 1 ? "w" : "a"}]]
if {$pass == 2} {
  puts $summary "second pass, on the first pass's routed database"
}
source flow/eco_repair.tcl

# routed parasitics from the detailed-route stage
foreach scene [sta::scenes] {
  read_spef -corner $scene $out/route/$start_db.spef
}

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# when it is read, so it is read on the extracted parasitics, as sign-off reads it.
read_sdc constraints/erg_func.sdc
timing_summary $summary before

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental

# Flops keep their footprint here: a flop sized up on the routed database left its scan-enable pin
# without an access point among the routed wires (DRT-1231). Flavour swaps stay allowed.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* SDFHx2* SDFHx3* SDFHx4* SDFLx2* SDFLx3* SDFLx4*}

# slew, capacitance and fanout, then setup
# Setup is repaired by sizes, flavours and pin swaps. On run 016's routed database, buffer
# removal crashed the resizer (signal 11 in estimateSlewsAfterBufferRemoval), and rebuffering
# stopped on a net whose tree it could not build from the global routes (RSZ-0074).
# Clock gates whose enables fall short are clocked later first, where their registers have slack to
# give, while every net still has its extracted parasitics: the resizer's later estimate times the
# nets that it changed without wires, and read +0.5 ps where the routed result was -14.9 ps in run
# 016, so a decision taken after it misses the gates that need it.
set skewed [gate_skew SS $gate_skew_buffer]
set register_skewed [register_skew SS $gate_skew_buffer]

# The session's slew limit is below the kit's 320 ps by eco_slew_margin, because the setup repair
# later swaps loads to a faster flavour with a larger pin capacitance: in run 016 that took 22 pins
# of a resistive 66-load net over the fast corner's limit after a repair_design that had found none.
# Resistive nets get a buffer at their loads first, on the extracted parasitics: taken after
# repair_design, the decision missed a 64-load select net whose new buffer the resizer timed
# without wires (run 019). The setup repair clones no gate, since a clone on the routed database
# is timed without its wire as well and took 99 ps after the route in run 019. The setup margin
# covers the same optimism of the resizer's estimate.
set_max_transition [expr {320.0 * (100 - $eco_slew_margin) / 100}] [current_design]
set far [far_loads $reports/eco_slew_before.txt $far_load_buffer]
puts $summary "clock gates delayed by [llength $skewed] buffers, registers by [llength $register_skewed], [llength $far] buffers at far loads"
repair_design -verbose
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_buffering -skip_gate_cloning -verbose
repair_design -verbose
timing_summary $summary repaired

# hold, then the shift paths into the scan inputs with the scan enable free
# The resizer puts a hold buffer on the first net of the path whose loads have setup slack for the
# buffer's delay as it estimates it, so a shared input net is often chosen. In run 036 a BUFx2 on
# eg1_ready, for one register's hold, added 36.1 ps to that input's worst setup path against the
# estimate's room, and setup at SS went from -9.7 to -12.7 ps after the route. Each hold repair
# therefore first asks for eco_hold_setup_margin of setup slack beyond the buffer's delay, which
# moves the buffer down the path to a net that only short paths share, and a second repair without
# it takes what the first left.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $shift_hold_margin -setup_margin $eco_hold_setup_margin -verbose
repair_timing -hold -hold_margin $shift_hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]
timing_summary $summary held

# legalize the new and resized cells around the placed ones
# Cells that the repair left alone are locked, so that only new and resized cells move. A site of
# padding on each side keeps the new cells off their neighbours' pins: an earlier ECO stopped in
# detailed route on a scan-enable pin that a moved neighbour had left without access (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst isFixed]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
source flow/regions.tcl
join_feed_regions $block
set_placement_padding -global -left 1 -right 1
if {[catch detailed_placement]} {
  # a cell with no padded gap near it takes the nearest plain one
  set_placement_padding -global -left 0 -right 0
  detailed_placement -max_displacement {1000 200}
}
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 3]
}
check_placement -verbose
source flow/supplies.tcl

# nets of new, resized and moved cells lose their wires and are routed again
set changed {}
set added 0
set resized 0
set swapped 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] master x y
    set now [[$inst getMaster] getName]
    lassign [$inst getLocation] new_x new_y
    set same_place [expr {$x == $new_x && $y == $new_y}]
    if {$master eq $now && $same_place} continue
    if {$same_place && [regsub {_ASAP7_75t_(R|L|SL)$} $master {}] eq [regsub {_ASAP7_75t_(R|L|SL)$} $now {}]} {
      # a flavour swap keeps the footprint and pins, and so the wires
      incr swapped
      continue
    }
    if {$master ne $now} {
      incr resized
    } else {
      incr moved
    }
  }
  lappend changed $inst
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]

# neighbours of the changed cells
# The router keeps each unchanged cell's pin access from the detailed route, and a new or resized
# cell beside it can leave that access point illegal, which stops the incremental route
# (DRT-1231 on a scan-enable pin in three rounds running in run 031). Each unchanged cell within
# two sites of a changed cell in its row therefore has its signal nets routed again, so that the
# router finds its access points anew. Clock nets and the spares' tie nets keep their wires.
set reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set changed_names [dict create]
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
set neighbours [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  if {![dict exists $by_row [$box yMin]]} continue
  set low [expr {[$box xMin] - $reach}]
  set high [expr {[$box xMax] + $reach}]
  foreach entry [dict get $by_row [$box yMin]] {
    lassign $entry left right other
    if {$right < $low || $left > $high} continue
    if {[dict exists $changed_names [$other getName]]} continue
    dict set neighbours [$other getName] $other
  }
}
set neighbour_nets [dict create]
dict for {name inst} $neighbours {
  if {[$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    if {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    $iterm disconnect
    $iterm connect $net
    dict set neighbour_nets [$net getName] $net
  }
}
dict for {name net} $neighbour_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $summary "neighbours of changed cells [dict size $neighbours], their signal nets routed again [dict size $neighbour_nets]"

set listed {}
if {[file exists $out/route/eco_pins.txt]} {
  set handle [open $out/route/eco_pins.txt]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  foreach pin $pins {
    set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
    if {$inst eq "NULL"} {
      error "no cell for the listed pin $pin"
    }
    # a reconnection marks the nets for the incremental global route
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      $iterm disconnect
      $iterm connect $net
    }
    lappend listed $inst
  }
}
set rerouted [destroy_wires [concat $changed $listed]]
puts $summary "cells added $added, removed $removed, resized $resized, swapped to another flavour $swapped, moved $moved, nets routed again $rerouted"
flush $summary
global_route -end_incremental

write_db $out/route/eco_pre.odb
close $summary

# incremental detailed route, in sessions of its own (flow/eco_route.tcl)
# The router takes each unchanged net's wiring as it stands, and a pin that such wiring reaches in a
# routing window that holds none of the pin's access points stops it with DRT-1231 ("Pin ... does
# not have access point"). Runs 031 and 032 stopped so on scan-enable and data pins of SDFHx1 flops
# that no changed cell stands near, a different pin in each round, and routing the listed cell's
# nets again from new guides carried the next round past it (run 033). Each attempt is a fresh
# openroad session on the database just written, since a second detailed_route in one session
# starts from the router's state of the first; the repair is not run again. A stopped attempt
# lists its pin in route/eco_route_pins.txt, whose cells' nets the next attempt routes again, up to
# eco_route_attempts attempts. Make's rounds (route/eco_pins.txt) stay as the outer fallback.
# Each attempt takes at most eight threads, since the repair's session stays open beside it: the
# router's peak of 37 GB at ten threads (run 032) with this session's 5 GB would come close to the
# machine's 47 GB.
set eco_route_attempts 8
set eco_route_threads [expr {min([ord::thread_count], 8)}]
set route_pins $out/route/eco_route_pins.txt
file delete -force $route_pins
for {set attempt 1} {1} {incr attempt} {
  set log $out/eco_route_pass${pass}_$attempt.log
  set started [clock seconds]
  set failed [catch {exec openroad -no_init -threads $eco_route_threads -exit flow/eco_route.tcl >& $log} message]
  set handle [open $reports/eco_timing.txt a]
  if {!$failed} {
    puts $handle "detailed route attempt $attempt routed in [expr {[clock seconds] - $started}] s"
    close $handle
    break
  }
  set handle_log [open $log]
  set found [regexp -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $handle_log]]
  close $handle_log
  if {$found eq ""} {
    close $handle
    error "detailed route attempt $attempt failed with no pin without access, see $log"
  }
  set pin [lindex $found 1]
  puts $handle "detailed route attempt $attempt stopped after [expr {[clock seconds] - $started}] s: $pin without access"
  close $handle
  # the make rule's rounds read this log
  puts "eco route attempt $attempt: \[ERROR DRT-1231\] Pin $pin does not have access point"
  if {$attempt == $eco_route_attempts} {
    error "detailed route stopped $attempt times on pins without access"
  }
  set handle [open $route_pins a]
  puts $handle $pin
  close $handle
}
