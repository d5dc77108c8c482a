# Layout views of the routed block

source [file join [file dirname [info script]] common.tcl]

set start [clock seconds]
proc progress {message} {
  puts [format "layout_views: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

set layout_file [require_env LAYOUT_FILE]
set views_dir [require_env VIEWS_DIR]
set wanted [require_env VIEWS]
set platform [require_env FLOW_HOME]/platforms/asap7
file mkdir $views_dir

# Read the layout
set block [read_layout $layout_file $platform]
progress "read $layout_file, [llength [$block getInsts]] instances"

# Write the LEF abstract
# Block every layer that the block uses over the whole die, so that the top routes no signal across it.
# Then take the M9 obstruction out again, because the top's M9 straps must land on the supply pins there.
if {"lef" in $wanted} {
  set lef_file $views_dir/mctnr.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set handle [open $lef_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set in_obstructions 0
  set skipping 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && [string match "LAYER *" $words]} {
      set skipping [expr {$words eq "LAYER M9 ;"}]
    } elseif {$in_obstructions && $words eq "END"} {
      set in_obstructions 0
      set skipping 0
    }
    if {!$skipping} {
      lappend kept $line
    }
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  progress "wrote $lef_file, M9 left to the supply pins"
}

# Write the netlists
# The simulation netlist leaves out cells without signal pins (taps, fill, decaps), whose models have no
# function. The LVS netlist keeps every cell with its supply pins.
if {"verilog" in $wanted} {
  set physical_only {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    set signal_pins 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only $master
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/mctnr.v
  write_verilog -include_pwr_gnd $views_dir/mctnr_lvs.v
  progress "wrote the netlists, without [llength $physical_only] physical-only cells for simulation: $physical_only"
}

# Extract the parasitics
# The platform's extraction rules hold one process model, so the slow and the fast corner get the same
# resistance and capacitance.
if {"spef" in $wanted} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views_dir/mctnr_SS.spef
  file copy -force $views_dir/mctnr_SS.spef $views_dir/mctnr_FF.spef
  progress "wrote $views_dir/mctnr_SS.spef and mctnr_FF.spef"
}
