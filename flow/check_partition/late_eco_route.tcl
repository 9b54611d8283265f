source flow/lib.tcl
source flow/route_lib.tcl
source flow/check_partition/setup.tcl

# Detailed route of the ECO's changed nets, in a session without timing libraries to keep the
# memory low, on the frozen route's eight threads
set eco_dir $::env(ECO_DIR)
set from $::env(FROM)
set to $::env(TO)
read_platform
read_db $eco_dir/$from.odb
set_thread_count 8

set retried [detailed_route_retrying 3 -output_drc $eco_dir/reports/$to.drc.rpt -droute_end_iter 64 -verbose 1]
check_antennas -report_file $eco_dir/reports/$to.antenna.rpt
write_db $eco_dir/$to.odb
set stream [open $eco_dir/reports/late_eco.rpt a]
puts $stream "detailed route to $to.odb: [regexp -all -line {^\s*violation type:} [exec cat $eco_dir/reports/$to.drc.rpt]] violations"
puts $stream "nets routed again after DRT-1231: [llength $retried]"
close $stream
