# ======================================================================
# report_timing.tcl
# Slack of one mode at one corner
# ======================================================================

source flow/setup.tcl
source flow/reports.tcl
set mode $::env(MODE)
set corner $::env(CORNER)

read_db $out/$::env(STAGE).odb
read_libraries $corner
source $platform_dir/setRC.tcl
read_sdc_strict $::env(MODE_SDC)
estimate_parasitics -placement

set path $out/reports/timing/${::env(STAGE)}_${mode}_$corner
set report [open $path.txt w]
puts $report [format "%-8s %-6s %10s %12s %10s %12s" mode corner setup_ps setup_tns_ps hold_ps hold_tns_ps]
puts $report [format "%-8s %-6s %10s %12s %10s %12s" $mode $corner \
  [slack_ps max] [tns_ps max] [slack_ps min] [tns_ps min]]
close $report
write_worst_paths $path.worst.txt 40
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $path.setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $path.hold_paths.txt
