set flow_corners {SS FF}
source flow/platform.tcl
source flow/settings.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]

read_db $out/place/placed.odb
read_sdc constraints/erg_func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set db [ord::get_db]

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 to M7 and M5 has
# 19 ohm/um, so the tree is built and timed with the resistance and capacitance of M5.
set_wire_rc -clock -layer M5

source flow/regions.tcl

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well ahead of the flops and
# costs hold buffers on every SRAM input. Their pins are taken off clk_core here and joined to a
# register leaf beside each macro once the tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}

# ungated clk_core registers, the candidate leaves for the SRAMs
set ungated {}
foreach iterm [[$block findNet clk_core] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend ungated [$iterm getInst]
  }
}

# clock gates drive their flops directly
# With a tree under each gate, the builder clocked the gates 140 to 290 ps ahead of their flops
# and delayed the ungated flops by 130 ps to match, and the enable paths lost both. Each gate copy
# serves at most 20 flops lying together, so at ICGx4 it drives them alone, and the tree is built
# for the two clock ports' nets only. The gates then sit about 60 ps ahead of their flops.
set gate_master [$db findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && ![string match spare_* [$inst getName]]} {
    $inst swapMaster $gate_master
  }
}

# tree for both clocks
# A tree of the platform's BUFx4 put the registers 900 ps from the port and the large clock gates
# 535 ps ahead of their own registers, which every enable path lost. BUFx12f shortens both.
# Leaves are BUFx6f without dummy loads: two leaves in three drive four or five gate pins at about
# 10 fF, where BUFx6f is within 6 ps of BUFx12f at half its area and input load. On run 027's
# placement that took 79 um2 off the tree's 197 with no wider spread of register arrivals.
# The builder takes the gates for macros and groups up to four of them on a leaf over as much as
# 176 um by default. Run 027's skid register gate of the ingress port sat 90 um from its leaf, so
# its port registers were the latest in the design, and groups are held to 30 um here.
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
  -sink_clustering_buffer [lindex $clock_buffers 1] -dont_use_dummy_load \
  -macro_clustering_max_diameter 30 \
  -sink_clustering_enable -repair_clock_nets -clk_nets {clk_core clk_reg}
report_cts -out_file $out/reports/cts_builder.txt

# register leaves onto the gate tree
# The builder gives the clock gates and the ungated registers trees of their own that meet only at
# the port, so a path between the two kinds shares no clock buffer and carries the derates of both
# whole branches, about 40 ps at SS. Each register leaf buffer is therefore moved onto a gate's
# clock net within 30 um whose arrival is within 15 ps of its own, one leaf to a net, since five
# leaves on one net made it 20 ps late. Leaves left over, such as those in the feed channels, may
# then reach further and share a net: a leaf kept on the register tree's trunk came out up to 50
# ps early at SS once the other leaves had left it. The trunk is then removed as far as it drives
# nothing.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# nets from the clock port down to a clock pin's net
proc clock_path {net} {
  set path {}
  while {$net ne "NULL"} {
    set path [linsert $path 0 $net]
    set driver [net_driver $net]
    if {$driver eq ""} break
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $path
}

proc clock_port_of {net} {
  set top [lindex [clock_path $net] 0]
  foreach bterm [$top getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# mean clock arrival at a pin in ps, as the port budgets measure it
proc pin_arrival {iterm corner} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    return [expr {[dict get $corners $corner] * 1e12}]
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx4_ASAP7_75t_R"} continue
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  if {[dict exists $taps [$net getName]]} continue
  set points [lmap iterm [$net getITerms] {centre_of [$iterm getInst]}]
  dict set taps [$net getName] [list $net [clock_port_of $net] [pin_arrival $pin SS] $points]
}
set leaves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    dict set leaves [$driver getName] $driver
  }
}
set hang [open $out/reports/cts_leaves.txt w]
set taps_taken [dict create]
foreach {reach share} {30 1 45 2 90 3} {
  set left [dict create]
  dict for {name leaf} $leaves {
    set input [$leaf findITerm A]
    set clock [clock_port_of [$input getNet]]
    set arrival [pin_arrival $input SS]
    lassign [centre_of $leaf] lx ly
    set best ""
    dict for {tap_name tap} $taps {
      lassign $tap net tap_clock tap_arrival points
      if {$tap_clock ne $clock || $arrival eq "" || $tap_arrival eq ""} continue
      if {[dict exists $taps_taken $tap_name] && [dict get $taps_taken $tap_name] >= $share} continue
      if {abs($tap_arrival - $arrival) > 15} continue
      set distance [tcl::mathfunc::min {*}[lmap point $points {expr {abs([lindex $point 0] - $lx) + abs([lindex $point 1] - $ly)}}]]
      if {$distance > $reach} continue
      set cost [expr {abs($tap_arrival - $arrival) + $distance / 2.0}]
      if {$best eq "" || $cost < $best_cost} {
        set best $tap_name
        set best_cost $cost
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      dict set left $name $leaf
      continue
    }
    dict incr taps_taken $best
    lassign [dict get $taps $best] net tap_clock tap_arrival
    $input disconnect
    $input connect $net
    puts $hang [format "%s on %s, %.1f um, %.1f ps for %.1f ps" $name $best $best_distance $tap_arrival $arrival]
  }
  set leaves $left
}
dict for {name leaf} $leaves {
  puts $hang "$name keeps its branch"
}
close $hang

# trunk left without loads
set removed 1
while {$removed} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength [lsearch -all -inline -not -glob [lmap load $loads {$load getName}] clkload*]]} continue
    lappend idle [list $inst $net $loads]
  }
  set removed [llength $idle]
  foreach entry $idle {
    lassign $entry inst net loads
    foreach load $loads {
      odb::dbInst_destroy $load
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# SRAM clock pins on the nearest ungated leaf
set hang [open $out/reports/cts_sram_clocks.txt w]
foreach pin $sram_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst $ungated {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]

  # A buffer of its own, driven from above the leaf buffer, keeps the long wire to the macro pin
  # off the leaf's flops, whose clock slew it raised to 112 ps.
  set leaf_driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set name [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers 0]] clkbuf_macro_[string map {\\ {} . _ [ _ ] _} $name]]
  set feed [[$leaf_driver findITerm A] getNet]

  # The macros' inputs need about 50 ps of hold, which took some 4,300 buffers on the 868 SRAM
  # inputs. The buffer is therefore fed from further up the tree, so that each macro is clocked
  # ahead of the registers that launch into it and the read data gains the same time.
  for {set level 0} {$level < $sram_clock_lead} {incr level} {
    set upper ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
        set upper [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$upper eq "" || $upper eq "NULL"} break
    set feed $upper
  }

  # A repeater at the load of the upper net nearest the macro drives the wire to the buffer. With
  # the buffer alone beside the macro, up to 85 um of wire hung on the upper net, and the level
  # below came out 12 to 20 ps late at SS under the three nets that feed macros, which put the
  # egress port 0 and feed stage 2 registers 40 ps and more after the mean clock arrival. The
  # buffer alone at that load left 185 ps of slew at the macro pin, and halfway it still put the
  # egress port 0 registers 53 ps late.
  set site ""
  foreach iterm [$feed getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$site eq "" || $distance < $site_distance} {
      set site [list $ix $iy]
      set site_distance $distance
    }
  }
  set repeater [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers 0]] [$buffer getName]_repeater]
  set wire_net [odb::dbNet_create $block [$repeater getName]_net]
  [$repeater findITerm A] connect $feed
  [$repeater findITerm Y] connect $wire_net
  $repeater setLocation {*}$site
  $repeater setPlacementStatus PLACED
  [$buffer findITerm A] connect $wire_net
  set macro_net [odb::dbNet_create $block [$buffer getName]_net]
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $hang [format "%s from %s beside %s, %.1f um, repeater %.1f um from the pin" $name [$feed getName] [$best getName] \
    [expr {$best_distance / 1000.0}] [expr {$site_distance / 1000.0}]]
}
close $hang
source flow/supplies.tcl

join_feed_regions $block
detailed_placement

# port budgets follow the tree
# The budgets count from the register nearest the mean clock arrival, which the SDC picks when it
# is read. Read before any parasitics, it picked a register 10 ps early at SS, and every input took
# that much more hold delay than sign-off, which reads the SDC on extracted parasitics, asks for.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/erg_func.sdc

# scan chains along the built tree
# A scan link between two registers that share few clock buffers carries the derates of the rest
# of both branches, and the chains stitched by placement took 2,398 hold buffers on their scan
# inputs in run 027. The chains are therefore stitched again here. Each chain takes whole clock
# nets from a stripe of the core, so every chain keeps its ends near the scan pins. Each half of
# the stripe is taken in the tree's own order, subtrees by the mean height of their flops, so that
# consecutive flops share all but the last few buffers. The nets under one gate net go earliest
# first, which puts the later register at the launch end of every link between subtrees.
proc data_source {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [list inst $driver]
    }
  }
  return {}
}

proc tree_order {a b} {
  global groups_info heights direction
  lassign [dict get $groups_info $a] x path_a arrival_a
  lassign [dict get $groups_info $b] x path_b arrival_b
  foreach net_a $path_a net_b $path_b {
    if {$net_a eq $net_b} continue
    if {$net_a eq ""} {
      return -1
    }
    if {$net_b eq ""} {
      return 1
    }
    if {$net_a eq [lindex $path_a end] && $net_b eq [lindex $path_b end] && $arrival_a != $arrival_b} {
      return [expr {$arrival_a < $arrival_b ? -1 : 1}]
    }
    set height_a [dict get $heights $net_a]
    set height_b [dict get $heights $net_b]
    if {$height_a != $height_b} {
      return [expr {$direction * ($height_a < $height_b ? -1 : 1)}]
    }
    return [string compare $net_a $net_b]
  }
  return 0
}

proc flop_order {a b} {
  global direction
  lassign [centre_of $a] xa ya
  lassign [centre_of $b] xb yb
  if {$ya != $yb} {
    return [expr {$direction * ($ya < $yb ? -1 : 1)}]
  }
  return [expr {$xa < $xb ? -1 : 1}]
}

proc stitch_order {names} {
  global groups groups_info heights direction
  set total 0
  set sized {}
  foreach name $names {
    set count [llength [dict get $groups $name]]
    incr total $count
    lappend sized [list $name [lindex [dict get $groups_info $name] 0] $count]
  }
  set west {}
  set east {}
  set count 0
  foreach entry [lsort -real -index 1 $sized] {
    lassign $entry name x size
    if {$count + $size / 2.0 <= $total / 2.0} {
      lappend west $name
    } else {
      lappend east $name
    }
    incr count $size
  }
  set order {}
  foreach half [list $west $east] direction {1 -1} {
    set ys [dict create]
    foreach name $half {
      set path [lindex [dict get $groups_info $name] 1]
      foreach inst [dict get $groups $name] {
        foreach net $path {
          dict lappend ys $net [lindex [centre_of $inst] 1]
        }
      }
    }
    set heights [dict map {net values} $ys {expr {[tcl::mathop::+ {*}$values] / double([llength $values])}}]
    foreach name [lsort -command tree_order $half] {
      lappend order {*}[lsort -command flop_order [dict get $groups $name]]
    }
  }
  return $order
}

sta::worst_slack_cmd max
set flops {}
set domain [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    dict set domain $inst [clock_port_of $net]
    dict lappend groups [$net getName] $inst
    lappend flops $inst
  }
}
set groups_info [dict create]
dict for {name members} $groups {
  set xs [lmap inst $members {lindex [centre_of $inst] 0}]
  set path [lrange [lmap net [clock_path [[[lindex $members 0] findITerm CLK] getNet]] {$net getName}] 1 end]
  dict set groups_info $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $path \
    [pin_arrival [[lindex $members 0] findITerm CLK] FF]]
}

# A synchronizer's first stage ends no chain, as in the scan stage.
set first_stages {}
foreach inst $flops {
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source eq ""} continue
  lassign $source kind what
  if {$kind eq "port" && $what in {rst_core_n rst_reg_n}} {
    lappend first_stages $inst
  } elseif {$kind eq "inst" && [dict exists $domain $what] && [dict get $domain $what] ne [dict get $domain $inst]} {
    lappend first_stages $inst
  }
}

# The scan stage left each chain's input net at its head and a buffer towards scan_out at its tail.
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  while {$head eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$head eq "" && $next eq ""} {
      error "scan_in\[$chain\] reaches no scan input"
    }
    set net $next
  }
  lappend heads $head
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail ""
  while {$tail eq ""} {
    set input [[net_driver $net] findITerm A]
    if {![string match BUF* [[[net_driver [$input getNet]] getMaster] getName]]} {
      set tail $input
    }
    set net [$input getNet]
  }
  lappend tails $tail
}

# Chains 0 to 14 take clk_core in stripes of whole clock nets, and chain 15 clk_reg.
set core_chains [expr {$scan_chains - 1}]
set core_count 0
set core_groups {}
set reg_groups {}
dict for {name members} $groups {
  if {[dict get $domain [lindex $members 0]] eq "clk_core"} {
    lappend core_groups [list $name [lindex [dict get $groups_info $name] 0] [llength $members]]
    incr core_count [llength $members]
  } else {
    lappend reg_groups $name
  }
}
set stripes [lrepeat $core_chains {}]
set count 0
foreach entry [lsort -real -index 1 $core_groups] {
  lassign $entry name x size
  set chain [expr {min($core_chains - 1, int(($count + $size / 2.0) * $core_chains / $core_count))}]
  lset stripes $chain [concat [lindex $stripes $chain] [list $name]]
  incr count $size
}
set orders [lmap names [concat $stripes [list $reg_groups]] {stitch_order $names}]

foreach inst $flops {
  [$inst findITerm SI] disconnect
}
# chain ends near the mean clock arrival
# A chain's first flop takes scan_in and its last drives scan_out, so both are registers on port
# paths, which the port budgets hold within 5% of the period of the mean clock arrival. The tree's
# order puts whichever flop sorts first or last at the ends, and in run 032 after the SRAM clock
# repeater chain 0 ended on spare_grid_0_0_sdfh_1, alone on a leaf that the gate tree had emptied,
# 44.8 ps before the mean at SS after global route against the limit of 44.4. Among the last and
# the first end_candidates flops of each chain, the one nearest the mean at SS and FF therefore
# goes to the end, and then the one so nearest among the first goes to the front; each move costs
# one link out of the tree's order. First stages of a crossing or reset are left out before the
# window is taken, since chain 15 is mostly read data registers from clk_core and its last 16 were
# all such first stages after one placement.
set end_candidates 16
proc chain_window {order skip count at_end} {
  set kept {}
  foreach inst $order {
    if {$inst ni $skip} {
      lappend kept $inst
    }
  }
  if {$at_end} {
    return [lrange $kept end-[expr {$count - 1}] end]
  }
  return [lrange $kept 0 [expr {$count - 1}]]
}
set chain_means [dict create]
foreach clock_name {clk_core clk_reg} {
  lassign [::clock_arrival::measure $clock_name] clock pins means
  dict set chain_means $clock_name $means
}
proc end_distance {inst means} {
  set distance 0.0
  foreach corner {SS FF} {
    set arrival [pin_arrival [$inst findITerm CLK] $corner]
    if {$arrival eq ""} {
      error "no clock arrival at [$inst getName]/CLK"
    }
    set distance [expr {max($distance, abs($arrival - [dict get $means $corner] * 1e12))}]
  }
  return $distance
}
proc nearest_mean {candidates means skip} {
  set best ""
  set best_distance 0.0
  foreach inst $candidates {
    if {$inst in $skip} continue
    set distance [end_distance $inst $means]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set report [open $out/reports/cts_scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $orders $chain]
  set means [dict get $chain_means [dict get $domain [lindex $order 0]]]
  set was_last [[lindex $order end] getName]
  set was_first [[lindex $order 0] getName]
  lassign [nearest_mean [chain_window $order $first_stages $end_candidates 1] $means $first_stages] last last_distance
  if {$last eq ""} {
    error "chain $chain has no flop to end on"
  }
  set order [concat [lsearch -all -inline -not -exact $order $last] [list $last]]
  lassign [nearest_mean [chain_window $order [concat $first_stages [list $last]] $end_candidates 0] $means [concat $first_stages [list $last]]] first first_distance
  if {$first eq ""} {
    error "chain $chain has no flop to start on"
  }
  set order [concat [list $first] [lsearch -all -inline -not -exact $order $first]]
  puts $report [format "chain %d ends: first %s (%.1f ps from the mean, was %s), last %s (%.1f ps, was %s)" \
    $chain [$first getName] $first_distance $was_first [$last getName] $last_distance $was_last]
  set net [lindex $heads $chain]
  set index 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_${chain}_tree_$index]
      $output connect $net
    }
    incr index
  }
  [lindex $tails $chain] disconnect
  [lindex $tails $chain] connect $net
  puts $report [format "chain %2d %-8s %5d flops, first %s, last %s" $chain [dict get $domain [lindex $order 0]] \
    [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# repair buffers that served only a scan input
set idle 1
while {$idle} {
  set idle 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]] ||
        [regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set idle 1
    break
  }
}

estimate_parasitics -placement
report_clock_skew -setup > $out/reports/cts_skew_before_repair.txt
set before [open $out/reports/cts_before_repair.txt w]
foreach scene [sta::scenes] {
  puts $before [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $scene \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
close $before

# setup, then hold at both corners with a small margin
# The shift paths into the scan inputs are repaired in a second pass with the scan enable free.
# With the functional margin on them too, thousands of chain links that already met hold took
# 5,332 buffers, so that pass repairs only what misses by more than its own small margin.
repair_timing -setup -verbose

# The resizer builds all hold delay from one cell, the best delay for its area among those allowed,
# and the platform's pattern for weak cells also bars the kit's delay cells, which left BUFx2 at
# about 15 ps each at FF. The inputs need 35 to 50 ps each, because their minimum delay of 0
# counts from the mean clock arrival with the derates on the whole clock path, so the delay cells
# are allowed for the hold passes. On the same tree they took 1,037 HB4xp67 (106 um2) where
# 2,219 BUFx2 took 162 um2, with the same slack at both corners.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $hold_margin -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $shift_hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]

# Scan links keep BUFx2, since the floorplan check follows a scan link through BUF and INV cells
# only. Delay cells between a scan input and the flop or port that shifts into it become BUFx2,
# and both hold passes run again without the delay cells.
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
set plain [$db findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    if {[string match HB* [[$driver getMaster] getName]]} {
      $driver swapMaster $plain
    }
    set net [[$driver findITerm A] getNet]
  }
}
repair_timing -hold -hold_margin $hold_margin -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $shift_hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]
source flow/supplies.tcl

join_feed_regions $block
detailed_placement
optimize_mirroring
check_placement -verbose

file mkdir $out/cts
write_db $out/cts/cts.odb

# timing with the built tree, each corner
estimate_parasitics -placement
set reports $out/reports
set summary [open $reports/cts_timing.txt w]
foreach scene [sta::scenes] {
  foreach {check side} {setup max hold min} {
    puts $summary [format "%s %s wns %.1f ps tns %.1f ps" $scene $check \
      [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_hold_$scene.txt
}
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end > $reports/cts_endpoints.txt
unset_case_analysis [get_ports scan_en]
foreach scene [sta::scenes] {
  puts $summary [format "%s hold wns %.1f ps tns %.1f ps with the scan enable free" $scene \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
set_case_analysis 0 [get_ports scan_en]
foreach scene [sta::scenes] {
  report_clock_skew -setup -scenes $scene > $reports/cts_skew_$scene.txt
  report_clock_skew -hold -scenes $scene >> $reports/cts_skew_$scene.txt
  report_clock_latency -scenes $scene > $reports/cts_latency_$scene.txt
}

# registers on port paths against the mean clock arrival at each corner
lassign [::clock_arrival::measure clk_core] clock pins means
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
    lappend inputs $port
  }
}
set on_ports [dict create]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  dict set on_ports [get_full_name $cell] 1
}
set furthest 0.0
set furthest_at ""
dict for {pin corners} $pins {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $on_ports $name]} continue
  dict for {corner time} $corners {
    set offset [expr {($time - [dict get $means $corner]) * 1e12}]
    if {abs($offset) > abs($furthest)} {
      set furthest $offset
      set furthest_at "$corner, $name"
    }
  }
}
puts $summary [format "port registers %d, furthest %.1f ps from the mean clock arrival at %s" \
  [dict size $on_ports] $furthest $furthest_at]
set spread [dict create]
dict for {pin corners} $pins {
  dict for {corner time} $corners {
    dict lappend spread $corner [expr {$time * 1e12}]
  }
}
dict for {corner times} $spread {
  puts $summary [format "%s register clock arrival %.1f to %.1f ps, mean %.1f ps" $corner \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[dict get $means $corner] * 1e12}]]
}

# slew at every clock pin of the tree, each corner
set clock_pins {}
foreach net [$block getNets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] && [lindex $loads 0] ne "NULL" && [sta::is_clock [lindex $loads 0]]} {
    lappend clock_pins {*}$loads
  }
}
set register_clocks [sta::all_registers -clock_pins]
foreach scene [sta::scenes] {
  foreach {label pins} [list "tree pin" $clock_pins "register clock pin" $register_clocks] {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      if {$pin eq "NULL"} continue
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [sta::Vertex_slew_scenes_string $vertex $edge [sta::find_scene $scene] max 0 3]
          if {$slew > $worst} {
            set worst $slew
            set worst_pin [sta::get_full_name $pin]
          }
        }
      }
    }
    puts $summary [format "%s worst slew %.1f ps at %s of %d, %s" $scene $worst $label [llength $pins] $worst_pin]
  }
}

# cells and area after the tree
set counts [dict create clock 0 hold 0]
set areas [dict create clock 0.0 hold 0.0]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
    dict incr counts clock
    dict set areas clock [expr {[dict get $areas clock] + $area}]
  } elseif {[string match hold* [$inst getName]]} {
    dict incr counts hold
    dict set areas hold [expr {[dict get $areas hold] + $area}]
  }
}
puts $summary [format "placed cells %d (taps excluded), clock buffers %d (%.1f um2), hold buffers %d (%.1f um2)" \
  $cells [dict get $counts clock] [dict get $areas clock] [dict get $counts hold] [dict get $areas hold]]

# hold buffers by the endpoint they serve, followed down each chain
proc hold_endpoint {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm Y] getNet]
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        set next $load
        continue
      }
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$load getMaster] isBlock]} {
        return "SRAM input"
      } elseif {[string match ICG* $master]} {
        return "clock gate enable"
      } elseif {$pin eq "SI"} {
        return "scan input"
      } elseif {[[$load getMaster] isSequential]} {
        return "register data input"
      }
      return "logic"
    }
    if {$next eq ""} {
      return "port or none"
    }
    set inst $next
  }
  return "chain over 64"
}
set classes [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr classes [hold_endpoint $inst]
  }
}
dict for {class count} $classes {
  puts $summary "hold buffers serving $class: $count"
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts $summary [format "cell area %.0f um2 with taps and spares, macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary
