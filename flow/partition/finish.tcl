source flow/lib.tcl
source flow/route_lib.tcl

# The timing views come from sessions of one corner each, which this script starts below, on the
# ECO stage's extracted wires (flow/partition/view.tcl).
set view_sdc constraints/$level.view.sdc
if {[info exists ::env(VIEW_CORNER)]} {
  source flow/partition/view.tcl
  write_partition_view_from_spef $level $::env(VIEW_CORNER) $view_sdc
  return
}

read_platform
read_db [stage_file $level eco]

# FILL AND SUPPLIES
# Each threshold flavour has its own implant layer, so every gap takes a filler of the flavour beside it.
set fillers {}
foreach flavor $threshold_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
save_stage $level finish
write_def build/$level/finish.def
write_verilog build/$level/finish.v
write_abstract_lef -bloat_occupied_layers build/$level/$level.lef

# LAYOUT
stream_gds $level

# TIMING VIEWS
foreach corner {slow typical fast} {
  exec -ignorestderr env VIEW_CORNER=$corner openroad -no_init -no_splash -exit -threads $thread_count \
    -log build/$level/logs/finish.$corner.log flow/$level/finish.tcl > /dev/null
  puts [exec grep -E {^(wns|tns|worst slack)} [report_file $level finish.$corner.rpt]]
}
report_placed_level $level finish
