# Liberty of one corner

# Read every threshold flavor of the kit's cells at the corner, then the macros' own views
# The macros have one typical view, which serves every corner under the SDC's macro derate.
proc read_corner_libraries {platform corner} {
  if {$corner ni {SS FF}} {
    error "corner $corner is neither SS nor FF"
  }
  set library_dir $platform/lib/NLDM
  foreach flavor {LVT SLVT RVT} {
    foreach {group date suffix} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz SEQ 220123 lib
        SIMPLE 211120 lib.gz} {
      read_liberty $library_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.$suffix
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_liberty $library_dir/$macro.lib
  }
}
