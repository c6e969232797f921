set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# the first library read sets the units (ps, fF); the fast corner is read only where hold is repaired
set corner_names {slow}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) eq "slow fast"} {
  set corner_names {slow fast}
  define_corners {*}$corner_names
}
set corner_files {slow SS fast FF}
foreach corner $corner_names {
  set corner_args {}
  if {[llength $corner_names] > 1} {
    set corner_args [list -corner $corner]
  }
  set kit_corner [dict get $corner_files $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty {*}$corner_args $::env(LIB_DIR)/asap7sc7p5t_[format $group $vt $kit_corner]
    }
  }
  # the macros have a typical view only, derated in the constraints
  foreach macro $::env(MACRO_NAMES) {
    read_liberty {*}$corner_args $::env(LIB_DIR)/$macro.lib
  }
}

if {[file extension $::env(INPUT)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach macro $::env(MACRO_NAMES) {
    read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
  }
  read_verilog $::env(INPUT)
  link_design $::env(DESIGN)
} else {
  read_db $::env(INPUT)
}

# constraints: an object that matches nothing stops the stage
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $sdc_messages line]} {
  error "constraints: $line"
}

source $::env(PLATFORM_DIR)/setRC.tcl
