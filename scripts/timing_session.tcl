# Timing session of one corner

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# Print progress with the time spent
set session_start [clock seconds]
proc progress {message} {
  puts [format "%s: %s (%d s)" $::check $message [expr {[clock seconds] - $::session_start}]]
}

set corner [require_env TIMING_CORNER]
set layout_file [require_file [require_env LAYOUT_FILE]]
set sdc_file [require_file [require_env SDC_FILE]]
set parasitics [require_env PARASITICS]
set platform [require_env FLOW_HOME]/platforms/asap7
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
progress "corner $corner, layout $layout_file, parasitics $parasitics"

# Read the layout
if {[file extension $layout_file] eq ".odb"} {
  read_db $layout_file
} else {
  read_lef [require_file $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavor {R L SL} {
    read_lef [require_file $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_lef [require_file $platform/lef/$macro.lef]
  }
  read_def $layout_file
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "mctnr"} {
  error "the layout holds no block named mctnr"
}

# Sort the cells by threshold flavor
set flavors {}
set physical_only {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
    error "cell $master of [$inst getName] is no ASAP7 standard cell"
  }
  dict set flavors [dict get {SL SLVT L LVT R RVT} $suffix] 1
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical_only $master 1
  }
}
progress "threshold flavors in use: [lsort [dict keys $flavors]]"

# Read the Liberty of this corner
set library_dir $platform/lib/NLDM
foreach flavor [lsort [dict keys $flavors]] {
  foreach {group date suffix} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz SEQ 220123 lib
      SIMPLE 211120 lib.gz} {
    read_liberty [require_file $library_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.$suffix]
  }
}
# The macros have one typical view, which serves every corner under the SDC's macro derate.
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_liberty [require_file $library_dir/$macro.lib]
}

# Check that every logic cell has a timing view
set unlinked {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {[dict exists $physical_only $master]} continue
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    lappend unlinked $master
  }
}
if {[llength $unlinked]} {
  error "no Liberty cell for [join $unlinked {, }]"
}

# Load the functional constraints
# Time the functional mode alone, as sign-off does: the flow's variable would add scan_clk behind every mux.
unset -nocomplain ::env(SCAN_PATHS_TIMED)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Load the parasitics
# Read them after the constraints, because a port load set after read_spef is timed wrongly.
if {$parasitics eq "placement"} {
  source [require_file $platform/setRC.tcl]
  estimate_parasitics -placement
} else {
  read_spef [require_file $parasitics]
}
if {[sta::unit_scale_abbreviation time] ne "p"} {
  error "the session's time unit is not 1 ps"
}

# Find a pin or a port by name
proc pin_of {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    return $pin
  }
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "no pin or port named $name"
  }
  return [sta::get_port_pin_error pin $port]
}

# Check the annotation of the clock network
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated_clock_drivers {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ } $name]} continue
  set pin [pin_of $name]
  if {![sta::is_clock $pin]} continue
  # skip the tree builder's dummy loads, whose outputs drive nothing
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
  lappend unannotated_clock_drivers $name
}
progress [lindex [regexp -inline {Found \d+ unannotated drivers} $annotation] 0]
if {$parasitics ne "placement" && [llength $unannotated_clock_drivers]} {
  error "clock nets without parasitics, driven by [join [lrange $unannotated_clock_drivers 0 9] {, }]"
}

# Clock arrivals at a pin
# Give {clock edge early late} for each launching edge of a clock at the pin, in ps after that edge's
# ideal time and regardless of the transition at the pin, so inverted branches count too.
proc clock_edge_times {} {
  set times {}
  foreach clock [all_clocks] {
    dict set times [get_name $clock] ^ [sta::time_sta_ui [lindex [$clock waveform] 0]]
    dict set times [get_name $clock] v [sta::time_sta_ui [lindex [$clock waveform] 1]]
  }
  return $times
}
set edge_times [clock_edge_times]

proc arrivals {pin} {
  global edge_times
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    # Skip the arrival of no clock, which a register behind a held clock shows before the tree is built.
    if {[regexp {^r -?[0-9.]+:-?[0-9.]+ f -?[0-9.]+:-?[0-9.]+$} [string trim $line]]} continue
    set number {(-?[0-9.]+|---)}
    if {![regexp "^\\((\\S+) (\[v^\])\\) r $number:$number f $number:$number\$" [string trim $line] \
        -> clock edge rise_early rise_late fall_early fall_late]} {
      error "unparsed line from report_arrival [get_full_name $pin]: $line"
    }
    set early {}
    set late {}
    foreach {value side} [list $rise_early early $rise_late late $fall_early early $fall_late late] {
      if {$value ne "---"} {
        lappend $side $value
      }
    }
    if {![llength $early] || ![llength $late]} continue
    if {![dict exists $edge_times $clock $edge]} {
      error "report_arrival names clock $clock, which the constraints lack"
    }
    set offset [dict get $edge_times $clock $edge]
    lappend found [list $clock $edge [expr {[tcl::mathfunc::min {*}$early] - $offset}] \
      [expr {[tcl::mathfunc::max {*}$late] - $offset}]]
  }
  return $found
}

# Rising-edge clock arrivals at a pin, as a dict from clock to {early late}
proc rising_arrivals {pin} {
  set found {}
  foreach entry [arrivals $pin] {
    lassign $entry clock edge early late
    if {$edge eq "^"} {
      dict set found $clock [list $early $late]
    }
  }
  return $found
}

proc format_ps {value} {
  format %.1f $value
}
