# HAND-OFF VIEWS OF ONE LEVEL, ONE SESSION EACH
# TASK=sdc MODE=func|shift: the mode's constraints as OpenSTA reads them on the finished level, with the
#   port budgets resolved against the built tree (the reference register that the SDC helper picks),
#   written without the helper so that another tool reads them.
# TASK=liberty CORNER=slow|typical|fast: the top's timing model at one corner (the partitions write
#   their own in their finish stage), on sign-off's extracted wires, with the clock port undriven.
# TASK=pins: every port with its direction, layer, edge and position, edge by edge in order.
# LEVEL names the level, DATABASE its finished database, SPEF_DIR sign-off's parasitics folder and
# OUT the level's hand-off folder. A top reads its partitions' views from FLOW_ABSTRACTS.
source flow/lib.tcl
source flow/route_lib.tcl

set level $::env(LEVEL)
set task $::env(TASK)
set out $::env(OUT)
set spef_dir $::env(SPEF_DIR)
set spef_names {slow SS typical TT fast FF}

proc load_level {corner} {
  global level spef_dir spef_names
  read_platform
  read_corners [list $corner]
  if {$level eq "ldpc_decoder"} {
    # The top's setup reads its partitions' views itself unless corners is set; it runs at the global level.
    set ::corners [list $corner]
    uplevel #0 {source flow/ldpc_decoder/setup.tcl}
    uplevel #0 [list read_partition_views [list $corner]]
  }
  read_db $::env(DATABASE)
  read_spef $spef_dir/[dict get $spef_names $corner].spef
  set ::clock_tree_built 1
}

file mkdir $out
switch $task {
  sdc {
    set mode $::env(MODE)
    load_level slow
    read_sdc constraints/$level.$mode.sdc
    write_sdc -no_timestamp $out/$level.$mode.sdc
    puts "wrote $out/$level.$mode.sdc"
  }
  liberty {
    set corner $::env(CORNER)
    load_level $corner
    read_sdc constraints/$level.func.sdc
    # As the partitions' views: the clock port undriven, so that no driving cell counts into every arc.
    set_input_transition 0 [get_ports clk]
    write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
    puts "wrote $out/${level}_$corner.lib"
  }
  pins {
    read_platform
    read_db $::env(DATABASE)
    set die [[block] getDieArea]
    set rows {}
    foreach bterm [[block] getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [lindex [$pin getBoxes] 0]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set distances [list west [expr {$x - [microns [$die xMin]]}] east [expr {[microns [$die xMax]] - $x}] \
          south [expr {$y - [microns [$die yMin]]}] north [expr {[microns [$die yMax]] - $y}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        set along [expr {$edge in {north south} ? $x : $y}]
        lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
          [[$box getTechLayer] getName] $x $y]
      }
    }
    set stream [open $out/$level.pins.tsv w]
    puts $stream "# ports of $level by edge, in order along it (west to east, south to north); written by flow/handoff/views.tcl"
    puts $stream [join {edge port direction layer x_um y_um} \t]
    foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
      lassign $row edge along name direction layer x y
      puts $stream [join [list $edge $name $direction $layer [format %.3f $x] [format %.3f $y]] \t]
    }
    close $stream
    puts "wrote $out/$level.pins.tsv ([llength $rows] pins)"
  }
  default {
    error "handoff: TASK is sdc, liberty or pins, not $task"
  }
}
