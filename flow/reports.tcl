# timing, electrical and area reports of a stage, under reports/STAGE_*
proc report_stage {reports stage} {
  report_worst_slack -max -digits 1 > $reports/${stage}_wns_setup.txt
  report_worst_slack -min -digits 1 > $reports/${stage}_wns_hold.txt
  report_tns -max -digits 1 > $reports/${stage}_tns_setup.txt
  report_tns -min -digits 1 > $reports/${stage}_tns_hold.txt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_paths_setup.txt
  report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_paths_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  utl::redirectFileBegin $reports/${stage}_area.txt
  report_design_area
  utl::redirectFileEnd
  foreach report [glob $reports/${stage}_wns_*.txt $reports/${stage}_tns_*.txt $reports/${stage}_area.txt] {
    puts "[file tail $report]: [string trim [exec cat $report]]"
  }
}
