source flow/platform.tcl
source flow/settings.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]

read_db $out/place/spares.odb
set db [ord::get_db]
set block [ord::get_db_block]

# clock domain of a pin: walk back through clock gates, buffers and inverters to a clock port
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# what drives a pin through buffers and inverters: a port name or an instance
proc data_source {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {}
}

# scan flops by domain
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk_core clk_reg}} {
    error "[$inst getName] is clocked from '$clock'"
  }
  dict set domain $inst $clock
  lappend flops $inst
}

# A synchronizer's first stage takes a flop of the other domain or an asynchronous reset. A chain
# never ends on one, because the crossing check would then see scan_out as a second fan-out.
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Chains 0 to 14 take clk_core and chain 15 clk_reg, as the constraints assume. Core flops are cut
# into vertical stripes of equal count; each chain climbs the west half of its stripe and comes
# back down the east half, so that both of its ends lie near the scan pins on the south edge.
# Along a half stripe the flops are taken in bands of $scan_band um, and within a band the flops
# of one clock net follow each other. A link between two clock gates' flops carries their skew,
# and chains stitched by location alone took 5,332 hold buffers on their scan inputs. The clock
# tree stage stitches the chains again along the built tree, so this order serves placement only.
set core_flops {}
set reg_flops {}
foreach inst $flops {
  lassign [centre $inst] x y
  set band [expr {int($y / $scan_band)}]
  set clock [[[$inst findITerm CLK] getNet] getName]
  if {[dict get $domain $inst] eq "clk_core"} {
    lappend core_flops [list $inst $x $y $band $clock]
  } else {
    lappend reg_flops [list $inst $x $y $band $clock]
  }
}
proc band_order {entries direction} {
  set entries [lsort $direction -real -index 2 $entries]
  set entries [lsort -dictionary -index 4 $entries]
  return [lsort $direction -integer -index 3 $entries]
}
set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -real -index 1 $core_flops]
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set stripe [lrange $core_flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set up [band_order [lrange $stripe 0 [expr {$half - 1}]] -increasing]
  set down [band_order [lrange $stripe $half end] -decreasing]
  lappend chains [lmap entry [concat $up $down] {lindex $entry 0}]
}
set reg_flops [band_order $reg_flops -increasing]
lappend chains [lmap entry $reg_flops {lindex $entry 0}]

# A port gets a net of its own: the RTL ties every scan output low, so they arrive sharing the
# tie cell's net.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 1 && ![llength [$net getITerms]]} {
    return $net
  }
  if {$net ne "NULL" && [$bterm getIoType] eq "INPUT"} {
    return $net
  }
  $bterm disconnect

  # the RTL ties every scan output to one tie cell, which goes once its last port has left
  if {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength [lsearch -all -inline -not [lmap inst $drivers {[$inst getMaster] getName}] TIELO*]] == 0} {
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $net
    }
  }
  set net [odb::dbNet_create $block [string map {[ _ ] {}} $name]]
  $bterm connect $net
  return $net
}

# stitch: scan_in, SI, QN to the next SI, and a buffer from the last QN to scan_out
set report [open $out/reports/scan_chains.txt w]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  if {![llength $members]} {
    error "scan chain $chain is empty"
  }
  while {[lindex $members end] in $first_stages} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }
  set net [port_net "scan_in\[$chain\]"]
  set index 0
  foreach inst $members {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_${chain}_link_$index]
      $output connect $net
    }
    incr index
  }
  set port_net [port_net "scan_out\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_${chain}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [[lindex $members end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts $report [format "chain %2d %-8s %5d flops, first %s, last %s" $chain [dict get $domain [lindex $members 0]] \
    [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts $report "synchronizer first stages: [llength $first_stages]"
close $report
source flow/supplies.tcl

write_db $out/place/scan.odb
