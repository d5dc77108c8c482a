# Shared steps of the view sessions

# Take a setting from the environment, which make passes
proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

# Read a database as it is, or a DEF with the kit's and the macros' abstracts
proc read_layout {layout_file platform} {
  if {[file extension $layout_file] eq ".odb"} {
    read_db $layout_file
  } else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_256x32} {
      read_lef $platform/lef/$macro.lef
    }
    read_def $layout_file
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne "mctnr"} {
    error "$layout_file holds no block named mctnr"
  }
  return $block
}

# Read every threshold flavor of the kit's cells at the corner, then the macros' own views
# The macros have one typical view, which serves every corner under the SDC's macro derate. A folder given as
# sequential_dir holds copies of the sequential libraries that take their place.
proc read_corner_libraries {platform corner {sequential_dir ""}} {
  if {$corner ni {SS FF}} {
    error "corner $corner is neither SS nor FF"
  }
  set library_dir $platform/lib/NLDM
  foreach flavor {LVT SLVT RVT} {
    foreach {group date suffix} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz SEQ 220123 lib
        SIMPLE 211120 lib.gz} {
      set file asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.$suffix
      if {$group eq "SEQ" && $sequential_dir ne ""} {
        read_liberty $sequential_dir/$file
      } else {
        read_liberty $library_dir/$file
      }
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_liberty $library_dir/$macro.lib
  }
}
