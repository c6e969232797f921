set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# slow corner: the first library read sets the units (ps, fF)
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $::env(LIB_DIR)/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $::env(LIB_DIR)/$macro.lib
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
