# Repairs of the ECO on the routed database, beyond the resizer's own: settings and procedures
# Only flow/eco.tcl and flow/eco_route.tcl read this file, so a change here reruns the ECO and the
# stages after it.

# slew margin in percent of the kit's limit, setup margin in ps
set eco_slew_margin 20
set eco_setup_margin 20
# setup slack in ps that the first hold repair keeps beyond each buffer's estimated delay
set eco_hold_setup_margin 40

# clock gates clocked later, and buffers at far loads; times in ps, distances in um
set gate_skew_buffer BUFx4f_ASAP7_75t_R
set gate_skew_margin 20
set gate_skew_reserve 40
set gate_skew_stages 2
set gate_skew_stage_delay 25
set gate_skew_port_room 32
set far_load_buffer BUFx12f_ASAP7_75t_R
set far_load_distance 8

# Useful skew on clock gates, for the ECO on the routed database
#
# The tree balances a clock gate's clock pin against the ungated registers, so a gate is clocked
# ahead of its registers by the delay of the gate and its branch (116 ps for the egress entry gates
# in run 016). A gate enable that comes from a register of another branch then has that much less
# time than a register-to-register path. Where the registers behind such a gate have slack to give
# on their own paths, a buffer in front of the gate's clock pin moves the gate and its registers
# later together: the enable gains the buffer's delay, paths from the gated registers lose it,
# paths into them gain it, and hold into them and into the enable is repaired afterwards.
#
# Gates are found by their enable's setup slack, never by name. A gate is delayed only while
#  - its enable has less than gate_skew_margin of setup slack at the slow corner,
#  - every path from its registers keeps gate_skew_reserve of slack after the added delay, and
#  - it has had fewer than gate_skew_stages buffers, and
#  - each register behind it that starts or ends a port path stays within gate_skew_port_room of
#    the mean clock arrival at every corner of the session, counting gate_skew_stage_delay a
#    buffer, so that the port registers keep the sign-off limit of 5% of the period (44.4 ps).
# Slacks are in the SDC unit, ps. The procedure returns the list of buffers that it inserted.

proc gate_enable_ends {scene slack_max} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $slack_max] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {![string match ICG* $master] || [get_property $pin lib_pin_name] ne "ENA"} continue
    lappend ends [list $inst [get_property $path slack]]
  }
  return $ends
}

proc worst_slack_from {scene pins} {
  set paths [find_timing_paths -path_delay max -scenes $scene -from $pins -group_path_count 1]
  if {![llength $paths]} {
    return 1000.0
  }
  return [get_property [lindex $paths 0] slack]
}

# Registers on port paths: those that a switching input reaches and those that reach an output.
# Clock ports and ports held by case analysis (the scan enable in func) are left out, as they
# start no port path.
proc port_registers {} {
  set names [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
      lappend inputs $port
    }
  }
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    dict set names [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

# latest clock arrival above the mean, in ps, over the corners of the session, for a list of pins
proc latest_above_mean {latencies means pins} {
  set latest -1000.0
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $latencies $name]} continue
    dict for {corner time} [dict get $latencies $name] {
      set latest [expr {max($latest, ($time - [dict get $means $corner]) * 1e12)}]
    }
  }
  return $latest
}

proc gate_skew {scene buffer_cell} {
  global gate_skew_margin gate_skew_reserve gate_skew_stages gate_skew_stage_delay gate_skew_port_room
  set block [ord::get_db_block]
  set inserted {}
  set stages [dict create]
  # register clock arrivals as the sign-off port budgets measure them (the SDC's helper)
  lassign [::clock_arrival::measure clk_core] clock pins means
  set latencies [dict create]
  dict for {pin corners} $pins {
    dict set latencies [get_full_name $pin] $corners
  }
  set on_ports [port_registers]
  puts "gate skew: [dict size $on_ports] registers on port paths"
  for {set round 1} {$round <= $gate_skew_stages} {incr round} {
    set ends [gate_enable_ends $scene $gate_skew_margin]
    if {![llength $ends]} break
    set done 0
    foreach end $ends {
      lassign $end cell slack
      set gate [get_full_name $cell]
      if {[dict exists $stages $gate] && [dict get $stages $gate] >= $gate_skew_stages} continue
      set gclk [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"]]
      set regs [get_pins -of_objects $gclk -filter "direction==input"]
      set clocked [get_cells -of_objects $regs]
      set given [worst_slack_from $scene $clocked]
      set done_stages [expr {[dict exists $stages $gate] ? [dict get $stages $gate] : 0}]
      set port_pins {}
      foreach pin $regs {
        if {[dict exists $on_ports [get_full_name [get_cells -of_objects $pin]]]} {
          lappend port_pins $pin
        }
      }
      set above [expr {[latest_above_mean $latencies $means $port_pins] + ($done_stages + 1) * $gate_skew_stage_delay}]
      if {[llength $port_pins] && $above > $gate_skew_port_room} {
        puts [format "gate skew: %s keeps its clock, %.1f ps on its enable, its registers would be %.1f ps after the mean" \
          $gate $slack $above]
        continue
      }
      # a buffer and its wire add about 20 ps at the slow corner
      if {$given - 20.0 < $gate_skew_reserve} {
        puts [format "gate skew: %s keeps its clock, %.1f ps on its enable, %.1f ps from its registers" \
          $gate $slack $given]
        continue
      }
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
      set clock_net [get_nets -of_objects $clock_pin]
      set inst [sta::sta_to_db_inst $cell]
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      set name [format "gate_skew_%d" [expr {[llength $inserted] + 1}]]
      insert_buffer -buffer_cell $buffer_cell -net $clock_net -load_pins $clock_pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      dict incr stages $gate
      lappend inserted $name
      incr done
      puts [format "gate skew: %s clocked through %s, %.1f ps on its enable, %.1f ps from its registers" \
        $gate $name $slack $given]
    }
    if {!$done} break
  }
  return $inserted
}

# Buffers at the far end of resistive nets
#
# A net whose driver stands away from its loads carries their pin capacitance through the whole
# wire: in run 016 a 66-load select net, driven from 26 um below its loads, reached 337.6 ps at
# its far pins at the fast corner (whose pin capacitance is larger) and put 100 ps of wire delay
# on the egress data outputs. repair_design found no violation there before the setup repair, which
# then swapped loads to a faster flavour and raised the slew. This procedure takes each net with
# a load over the session's slew limit and, where the driver is more than far_load_distance from
# the loads' centre, puts one buffer at that centre to drive every load. It returns the buffers.

proc far_load_nets {report} {
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set nets [dict create]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name slack]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  close $handle
  return [dict values $nets]
}

proc cell_centre {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc far_loads {report buffer_cell} {
  global far_load_distance
  set inserted {}
  foreach net [far_load_nets $report] {
    set name [get_full_name $net]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial] || [$db_net getSigType] eq "CLOCK"} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $drivers] != 1 || [llength $loads] < 2} {
      puts "far loads: $name has no single cell driver or one load, left to repair_design"
      continue
    }
    set driver [cell_centre [get_cells -of_objects $drivers]]
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign [cell_centre [get_cells -of_objects $load]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set distance [expr {abs([lindex $driver 0] - $cx) + abs([lindex $driver 1] - $cy)}]
    if {$distance < $far_load_distance} {
      puts [format "far loads: %s drives %d loads from %.1f um, left to repair_design" $name [llength $loads] $distance]
      continue
    }
    set buffer [format "far_load_%d" [expr {[llength $inserted] + 1}]]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads -location [list $cx $cy] \
      -buffer_name $buffer -net_name ${buffer}_net
    lappend inserted $buffer
    puts [format "far loads: %s drives %d loads from %.1f um, %s placed at (%.1f, %.1f)" \
      $name [llength $loads] $distance $buffer $cx $cy]
  }
  return $inserted
}

# setup and hold at each scene, one line each
proc timing_summary {channel label} {
  foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
      puts $channel [format "%s %s %s wns %.1f ps tns %.1f ps" $label $scene $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  flush $channel
}

# nets of the given cells lose their wires, to be routed again from new guides; with reconnect, each
# net is marked for the incremental global route
proc destroy_wires {insts {reconnect 0}} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        if {$reconnect} {
          # a reconnection marks the net for the incremental global route
          $iterm disconnect
          $iterm connect $net
        }
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

# Useful skew on registers that an input reaches short of its budget
#
# An input's budget counts from the mean clock arrival, so a register clocked before the mean loses
# the difference on its paths from the port. In run 034 the start rule's wait_start registers of
# egress port 0 were clocked 20.9 ps before the mean and missed setup at SS by 7.2 ps from
# eg2_ready, on a path of SLVT cells that no sizing could shorten (run 035). Each register whose
# worst setup path starts at an input port and falls short of register_skew_margin is therefore
# clocked later through one buffer ahead of its clock pin, where its own paths keep
# register_skew_reserve, its hold paths at FF keep register_skew_hold after the buffer's delay,
# and it stays within the port room of the mean. It returns the buffers.
set register_skew_margin 10
set register_skew_reserve 40
set register_skew_hold 10
proc register_skew {scene buffer_cell} {
  global register_skew_margin register_skew_reserve register_skew_hold gate_skew_port_room gate_skew_stage_delay
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [::clock_arrival::measure clk_core] clock pins means
  set latencies [dict create]
  dict for {pin corners} $pins {
    dict set latencies [get_full_name $pin] $corners
  }
  # the candidates are taken before any buffer goes in, since an insertion updates the timing
  set candidates {}
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $register_skew_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} continue
    if {![get_property [get_property $path startpoint] is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $cell ref_name]]} continue
    lappend candidates [list $cell [get_property $path slack]]
  }
  set inserted {}
  foreach candidate $candidates {
    lassign $candidate cell slack
    set name [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "lib_pin_name==D"]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    set given [worst_slack_from $scene $clock_pin]
    set above [expr {[latest_above_mean $latencies $means [list $clock_pin]] + $gate_skew_stage_delay}]
    set hold_paths [find_timing_paths -path_delay min -scenes FF -to $pin -group_path_count 1]
    set hold [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : 1000.0}]
    # a buffer and its wire add about 20 ps at the slow corner
    if {$above > $gate_skew_port_room || $given - 20.0 < $register_skew_reserve || $hold - 20.0 < $register_skew_hold} {
      puts [format "register skew: %s keeps its clock, %.1f ps from the port, %.1f ps on its own paths, %.1f ps of hold, %.1f ps after the mean with a buffer" \
        $name $slack $given $hold $above]
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set buffer [format "register_skew_%d" [expr {[llength $inserted] + 1}]]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    lappend inserted $buffer
    puts [format "register skew: %s clocked through %s, %.1f ps from the port, %.1f ps on its own paths, %.1f ps of hold" \
      $name $buffer $slack $given $hold]
  }
  return $inserted
}
