source $::env(FLOW_DIR)/setup.tcl

# The boundary constraints leave the clock port's driving cell out of views.
set abstract_views 1

read_db $::env(IN_DB)
read_constraints
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $out/abstract/$design.lef
write_timing_model -library_name ${design}_ss -cell_name $design $out/abstract/$design.lib

# The top places lanes mirrored, so the view allows both mirror axes.
set file [open $out/abstract/$design.lef r]
set text [read $file]
close $file
set file [open $out/abstract/$design.lef w]
puts -nonewline $file [string map [list "CLASS BLOCK ;\n" "CLASS BLOCK ;\n  SYMMETRY X Y ;\n"] $text]
close $file
