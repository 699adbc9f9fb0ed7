source $::env(FLOW_DIR)/corners.tcl

# One corner a session, since with several loaded every view gets the slow
# corner's clock-to-output. The boundary constraints leave the clock port's
# driving cell out, which the timing model would count into every arc.
set corner [lindex $corners 0]
set abstract_views 1
set ::clock_tree_built 1

read_db $::env(IN_DB)
read_constraints
file mkdir $out/views

extract_corners $out/views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib

# abstract, netlist and constraints, once
if {$corner eq "SS"} {
  set lef $out/views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The top places lanes mirrored, so the view allows both mirror axes.
  set file [open $lef r]
  set text [read $file]
  close $file
  set file [open $lef w]
  puts -nonewline $file [string map [list "CLASS BLOCK ;\n" "CLASS BLOCK ;\n  SYMMETRY X Y ;\n"] $text]
  close $file

  file copy -force $out/final.v $out/views/$design.v
  file copy -force $out/final.sdc $out/views/$design.sdc
}
