# Last setup repair of the final stage: threshold-voltage swaps on the extracted parasitics.
#
# The ECO's incremental route moves setup by up to 25 ps against its own estimate (run 023: +20.0
# ps estimated, -5.0 ps extracted at SS, and -11.0 ps on three outputs in the sign-off command's
# slack check). The cells of the kit come in R, L and SL flavours with one footprint, the same pins
# and the same layout but for the threshold-voltage layer, so a swap needs no placement or routing
# and keeps the extracted parasitics. For every path within vt_swap_margin of failing at SS, each
# combinational cell on its data path moves one flavour faster (R to L, L to SL), for a few passes.
# Flops, clock gates, clock-network cells and cells of other types stay as they are in these
# swaps, so that they leave the clock tree alone; only the clock-slew swaps below touch leaf drivers.
#
# A session of its own, which flow/final.tcl starts once it has written the filled database and the
# SPEF: the database is read again, because extraction drops the router's patches from the one in
# memory, and the SPEF stays valid, since no wire moves. This session writes the final database,
# DEF and netlists again, and the final timing reports.

# setup margin of the swaps, in ps: the flow's extracted timing read 3.4 ps better than the sign-off
# command's on run 023's worst output path
set vt_swap_margin 20
# slew limit of the kit's Liberty at SS, and the margin below it, in ps
set vt_slew_limit 320
set vt_slew_margin 20

proc vt_faster {master} {
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} next]} {
    return $next
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} next]} {
    return $next
  }
  return ""
}

proc vt_swap {margin report} {
  set block [ord::get_db_block]
  set handle [open $report w]
  set total 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    set swapped {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} continue
        set name [get_full_name $inst]
        if {$name in $swapped} continue
        set db_inst [$block findInst $name]
        if {$db_inst eq "NULL" || [[$db_inst getMaster] getType] ne "CORE"} continue
        set master [[$db_inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|TAPCELL|FILLER)} $master]} continue
        set clock 0
        foreach iterm [$db_inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
          }
        }
        if {$clock} continue
        set next [vt_faster $master]
        if {$next eq ""} continue
        replace_cell $name $next
        puts $handle "pass $pass: $name $master -> $next"
        lappend swapped $name
      }
    }
    set total [expr {$total + [llength $swapped]}]
    puts $handle [format "pass %d: %d endpoints within %.1f ps, %d cells one flavour faster; worst setup %.1f ps at SS" \
      $pass [llength $ends] $margin [llength $swapped] [expr {[sta::worst_slack_scene SS max] * 1e12}]]
    flush $handle
    if {![llength $swapped]} {
      break
    }
  }
  puts $handle "threshold-voltage swaps $total"
  close $handle
  return $total
}

# Drivers of nets whose slew at SS comes within slew_margin of the Liberty limit move one flavour
# faster, which drives the same wire harder (run 023: an AND5x1 drove 88 um to a far-load buffer,
# 323 ps against 320). The pins are those that report_check_types lists against a limit lowered by
# the margin for the search only.
proc slew_swap {limit margin report} {
  set block [ord::get_db_block]
  set handle [open $report a]
  set total 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set_max_transition [expr {$limit - $margin}] [current_design]
    report_check_types -max_slew -violators -digits 1 -scenes SS > $report.slew
    set_max_transition $limit [current_design]
    set slew_handle [open $report.slew]
    set text [read $slew_handle]
    close $slew_handle
    file delete $report.slew
    set swapped {}
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        if {$name in $swapped} continue
        set db_inst [$block findInst $name]
        if {$db_inst eq "NULL" || [[$db_inst getMaster] getType] ne "CORE"} continue
        set master [[$db_inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|TAPCELL|FILLER)} $master]} continue
        set next [vt_faster $master]
        if {$next eq ""} continue
        replace_cell $name $next
        puts $handle "slew pass $pass: $name $master -> $next for $pin_name"
        lappend swapped $name
      }
    }
    set total [expr {$total + [llength $swapped]}]
    if {![llength $swapped]} {
      break
    }
  }
  puts $handle "slew swaps $total"
  close $handle
  return $total
}

# Register clock-pin slew is judged at TT against 60 ps. At a leaf clock gate that drives a long
# wire the slew at the far flops exceeded it (run 040: ICGx4 to 18 flops, 64.6 ps at TT, the same
# in this session as in the sign-off command). Each leaf driver with a register clock pin over
# clock_slew_target at TT therefore moves one flavour faster, for a few passes. The swap leaves
# footprint and wires as they are, and its small change of those flops' clock arrival is covered
# by the hold figures reported after it. The 5 ps below the limit are kept for the flops that
# B0 may add to a clock leaf.
set clock_slew_target 55.0
proc clock_slew_swap {target report} {
  set handle [open $report w]
  set total 0
  set fastest {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set swapped {}
    foreach pin [sta::all_registers -clock_pins] {
      set slew 0.0
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [expr {max($slew, [sta::Vertex_slew_scenes_string $vertex $edge [sta::find_scene TT] max 0 3])}]
        }
      }
      if {$slew <= $target} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {$name in $swapped || $name in $fastest} continue
        set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
        set next [vt_faster $master]
        if {$next eq ""} {
          lappend fastest $name
          puts $handle [format "clock pass %d: %s %s has no faster flavour (%.1f ps at %s)" $pass $name $master $slew [get_full_name $pin]]
          continue
        }
        replace_cell $name $next
        puts $handle [format "clock pass %d: %s %s -> %s (%.1f ps at %s)" $pass $name $master $next $slew [get_full_name $pin]]
        lappend swapped $name
      }
    }
    set total [expr {$total + [llength $swapped]}]
    if {![llength $swapped]} {
      break
    }
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [sta::Vertex_slew_scenes_string $vertex $edge [sta::find_scene TT] max 0 3]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
  puts $handle [format "clock swaps %d, worst register clock slew %.1f ps at TT at %s" $total $worst $worst_pin]
  close $handle
  return [list $total $worst $worst_pin]
}

set flow_corners {SS FF TT}
source flow/platform.tcl
source flow/settings.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set reports $out/reports

read_db $out/final.odb
set ::clock_tree_built 1
foreach scene [sta::scenes] {
  read_spef -corner $scene $out/final.spef
}

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# when it is read, so it is read on the extracted parasitics, as sign-off reads it.
read_sdc constraints/erg_func.sdc

set summary [open $reports/final_timing.txt w]
proc timing_summary {channel label} {
  foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
      puts $channel [format "%s%s %s wns %.1f ps tns %.1f ps" $label $scene $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  flush $channel
}
timing_summary $summary "before threshold-voltage swaps "
lassign [clock_slew_swap $clock_slew_target $reports/vt_clock_swaps.txt] clock_swaps clock_slew clock_slew_pin
puts $summary [format "clock swaps %d for register clock slew over %.1f ps at TT, worst %.1f ps at %s" \
  $clock_swaps $clock_slew_target $clock_slew $clock_slew_pin]
timing_summary $summary "after clock swaps "
set swaps [vt_swap $vt_swap_margin $reports/vt_swaps.txt]
set slew_swaps [slew_swap $vt_slew_limit $vt_slew_margin $reports/vt_swaps.txt]
puts $summary "threshold-voltage swaps $swaps for setup (margin $vt_swap_margin ps), $slew_swaps for slew (margin $vt_slew_margin ps)"

if {![design_is_routed -verbose]} {
  error "nets without wires in the final database"
}
write_db $out/final.odb
write_def $out/final.def
set removed {TAPCELL_ASAP7_75t_R}
foreach vt $vt_flavours {
  lappend removed FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -include_pwr_gnd $out/final_pg.v
write_verilog -remove_cells $removed $out/final.v

# timing, each corner
timing_summary $summary ""
foreach scene [sta::scenes] {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_hold_$scene.txt
}
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end > $reports/final_endpoints.txt
puts $summary "antenna violations [string trim [read [open $reports/final_antenna_count.txt]]]"
close $summary
