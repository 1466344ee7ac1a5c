# One corner a session: with both loaded, the fast view takes the slow clock-to-output and hides
# hold misses at the top.
set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
source flow/platform.tcl
source flow/settings.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set views $out/views
file mkdir $views

read_db $out/final.odb

# constraints without port drivers
# write_timing_model adds the clock port's driving cell to every arc, so the model is written from
# a copy of the constraints with set_driving_cell taken out.
set model_sdc $out/model_sdc/$corner
file mkdir $model_sdc
file copy -force constraints/erg_func.sdc $model_sdc/erg_func.sdc
set source [open constraints/erg_common.sdc]
set text [read $source]
close $source
if {![regsub -all -line {^set_driving_cell .*$} $text {} text]} {
  error "no set_driving_cell found in constraints/erg_common.sdc"
}
set copy [open $model_sdc/erg_common.sdc w]
puts -nonewline $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $model_sdc/erg_func.sdc
read_spef $out/final.spef

write_timing_model -library_name erg_$corner -cell_name erg $views/erg_$corner.lib

# the abstract is the same at every corner, so only the slow session writes it
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/erg.lef
}
