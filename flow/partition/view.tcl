# TIMING VIEW OF A FINISHED PARTITION
# Writes the partition's Liberty at one corner, in a session of that corner alone (with several corners
# loaded, every view got the slow corner's clock-to-output), on the wires that the ECO stage extracted
# (build/LEVEL/eco.spef, flow/partition/extract.tcl). Fill adds no wire, so that extraction serves the
# finished database.
#
# The views of the fourth build were written by write_partition_view (flow/route_lib.tcl), which
# extracts again in the view's session without the via resistances that extract.tcl sets, so every
# via was 0 ohm: the symbol partition's registers came 148 ps after a sharp edge at its clock pin
# where the extracted SPEF, the same as sign-off's, gives 245 ps. The views understated every delay
# inside the partitions, and the top balanced and repaired against them.
proc write_partition_view_from_spef {level corner sdc} {
  read_platform
  read_corners [list $corner]
  read_db [stage_file $level finish]
  read_spef build/$level/eco.spef
  set ::clock_tree_built 1
  read_sdc $sdc
  write_timing_model -library_name ${level}_$corner -cell_name $level build/$level/${level}_$corner.lib
  set file [report_file $level finish.$corner.rpt]
  report_checks -path_delay min_max -group_path_count 10 -digits 1 > $file
  report_wns -max -digits 1 >> $file
  report_tns -max -digits 1 >> $file
  report_wns -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  puts "wrote build/$level/${level}_$corner.lib"
}
