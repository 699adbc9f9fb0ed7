source $::env(FLOW_DIR)/platform.tcl

set_thread_count $::env(THREADS)

set level $::env(LEVEL)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
set top_layer [expr {$level eq "top" ? "M7" : "M6"}]

# physical views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $::env(SRAMS) {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}

# A partition view named *_SS.lib, *_TT.lib or *_FF.lib serves its own corner.
# A view without a corner in its name (the placed abstract) serves every corner.
proc partition_libraries {corner} {
  set files {}
  foreach lib $::env(PARTITION_LIBS) {
    if {[regexp {_(SS|TT|FF)\.lib$} $lib -> own] && $own ne $corner} {
      continue
    }
    lappend files $lib
  }
  return $files
}

# timing views by corner
# The SRAMs have a typical view only, so it is read at every corner.
source $platform/liberty_suppressions.tcl
# The fast RVT library is of a later release, whose arcs of a few unused
# cells differ from the slow one's, and the SRAM views repeat at each corner.
suppress_message STA 1111
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
  set icg [string map [list _SS_ _${corner}_] $icg_lib]
  foreach lib [lsort -unique [concat [cell_libraries $corner] $icg]] {
    read_liberty -corner $corner $lib
  }
  foreach macro $::env(SRAMS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  foreach lib [partition_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}

# The flow leaves the scan enable free, so that shift paths get hold repair
# along with the functional ones. The clock wires are estimated on M5, the
# layer of the trunks, in place of the platform's average of 51 ohm/um.
proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use [get_lib_cells $::env(DONT_USE)]
  unset_case_analysis [get_ports scan_en]
}

# A figure that the constraints give, read from the level's constraint file
# so that no script writes it again: the first number that follows the
# pattern, which is a regular expression on one line. A figure that is not
# there stops the stage.
proc constraint_figure {pattern what} {
  set file [open $::env(SDC) r]
  set text [read $file]
  close $file
  if {![regexp -line "^\\s*${pattern}\\s+(\\d+(?:\\.\\d+)?)\\M" $text -> value]} {
    error "the constraints $::env(SDC) give no $what (pattern: $pattern)"
  }
  return $value
}

# One extraction serves every corner, since the kit has one set of rules.
# The router's patches are dropped from the database by the extraction, so a
# stage writes its database first.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
