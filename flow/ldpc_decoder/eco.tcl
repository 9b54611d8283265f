source flow/lib.tcl
source flow/route_lib.tcl
source flow/ldpc_decoder/lib.tcl
set corners {fast}
source flow/ldpc_decoder/setup.tcl

# HOLD REPAIR ON THE ROUTED TOP
# The routed wires are extracted with the kit's rules, and hold is repaired on them at the fast corner
# alone, as sign-off times it, with shift mode's budgets at the AXI inputs added to the func SDC
# (add_shift_axi_hold_budgets). On the fourth build's views the top's sign-off missed hold by 1.0 ps
# in shift at FF, from s_axi_rready to u_axi_registers.read_response, where the global-route sessions
# had not timed those registers in shift mode. Cells that repair leaves unchanged keep their place and
# wires; the nets of new and moved cells are routed again.
set spef build/$level/route.spef
set file [report_file $level eco.rpt]
exec -ignorestderr env LEVEL=$level STAGE=route SPEF=$spef openroad -no_init -no_splash -exit \
  -threads $thread_count -log build/$level/logs/eco.route_extract.log flow/partition/extract.tcl > /dev/null

# The partitions' output hold budgets at SS, in a session of that corner (flow/ldpc_decoder/eco_budgets.tcl),
# which writes the top with any budget repair and lists the nets that it left to route.
set budgets_db build/$level/eco_budgets.odb
exec -ignorestderr env LEVEL=$level SPEF=$spef OUT=$budgets_db openroad -no_init -no_splash -exit \
  -threads $thread_count -log build/$level/logs/eco.budgets.log flow/ldpc_decoder/eco_budgets.tcl > /dev/null
set stream [open $budgets_db.nets]
set budget_nets [lsearch -all -inline -not [split [read $stream] \n] ""]
close $stream

read_platform
read_corners $corners
read_partition_views $corners
if {[llength $timed_partitions] != [llength $partitions]} {
  error "repair needs the partitions' timing views, and only '$timed_partitions' have one for $corners"
}
read_db $budgets_db
set ::clock_tree_built 1
read_spef $spef
read_repair_constraints $sdc
unset_case_analysis [get_ports scan_en]
add_shift_axi_hold_budgets
source flow/ldpc_decoder/budgets.tcl
add_partition_output_hold_budgets $partition_views fast
set_repair_rc
set_wire_rc -clock -layer M5
set_repair_cells

set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set stream [open $file a]
puts $stream "routed, extracted, FF alone, with the shift budgets at the AXI inputs and the partitions' output hold budgets"
puts $stream [format "fast min worst_slack_ps %.1f" $hold_slack]
close $stream
report_checks -path_delay min -digits 1 > [report_file $level eco.fast.before.rpt]

# A net whose loads break the slew limit on the extracted wires gets a buffer for the half of its loads
# that lie furthest from its driver, placed at their centre. repair_design found the one such net of a
# rebuild but changed nothing, since it judged its fixes on wire-load estimates (EST-0027), and the
# net was the wire's doing (17.7 ps at the driver, 326 ps at the far loads).
proc split_slow_nets {report file} {
  set stream [open $report]
  set pins {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $stream
  set nets {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "split_slow_nets: pin $name of $report not found"
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  set split 0
  foreach net_name [dict keys $nets] {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "split_slow_nets: $net_name has no single driving cell pin"
    }
    set origin [[[block] findInst [get_full_name [get_cells -of_objects $driver]]] getLocation]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set location [[[block] findInst [get_full_name [get_cells -of_objects $pin]]] getLocation]
      set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}]
      lappend loads [list $distance $pin $location]
    }
    set loads [lsort -integer -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set x 0
    set y 0
    foreach load $far {
      set x [expr {$x + [lindex $load 2 0]}]
      set y [expr {$y + [lindex $load 2 1]}]
    }
    set x [ord::dbu_to_microns [expr {$x / [llength $far]}]]
    set y [ord::dbu_to_microns [expr {$y / [llength $far]}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -load_pins [lmap load $far {lindex $load 1}] \
      -location [list $x $y] -buffer_name slew_split_$split -net_name slew_split_$split
    set stream [open $file a]
    puts $stream "slew: $net_name split, [llength $far] of [llength $loads] loads behind slew_split_$split at $x $y um"
    close $stream
    incr split
  }
}

# Slew and capacitance at FF on the extracted wires. The global-route sessions repair them on estimated
# wires. On a rebuild of the top, sign-off found one placement buffer's net of 51 loads at 326 ps of
# slew at FF against the limit of 320 ps (313 ps at SS), which those sessions had left under the limit.
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set stream [open $file a]
puts $stream "fast pins over the slew limit $slew_misses, over the capacitance limit $cap_misses"
close $stream
report_check_types -max_slew -max_capacitance -violators > [report_file $level eco.fast.electrical.rpt]

# The stage repairs where the routed top keeps less than 5 ps of hold at FF, or breaks a slew or
# capacitance limit there.
set repair_hold [expr {$hold_slack < 5.0}]
set repair_electrical [expr {$slew_misses > 0 || $cap_misses > 0}]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {$repair_hold || $repair_electrical} {
  set cells {}
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  if {$repair_electrical} {
    split_slow_nets [report_file $level eco.fast.electrical.rpt] $file
  }
  if {$repair_hold} {
    allow_hold_cells
    spare_free repair_timing -hold -hold_margin 10
  }

  # Only new and resized cells move in legalization.
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file [report_file $level congestion_eco.rpt]
  set stream [open $file a]
  puts $stream "repair: [expr {[llength [[block] getInsts]] - [dict size $cells]}] cells added, [dict size $changed] nets routed again"
  puts $stream [format "after repair, the new nets estimated: fast min worst_slack_ps %.1f" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
  puts $stream "after repair, the new nets estimated: fast pins over the slew limit\
    [sta::max_slew_violation_count], over the capacitance limit [sta::max_capacitance_violation_count]"
  close $stream
}
if {$repair_hold || $repair_electrical || [llength $budget_nets] > 0} {
  # The route stage's settings: eight threads, at most sixteen passes
  set_thread_count 8
  set retried [detailed_route_retrying 3 -output_drc [report_file $level eco_drc.rpt] -droute_end_iter 16 -verbose 1]
  set_thread_count $thread_count
  set stream [open $file a]
  puts $stream "router markers after the ECO route: [regexp -all -line {^\s*violation type:} [exec cat [report_file $level eco_drc.rpt]]]"
  puts $stream "nets routed again after DRT-1231: [llength $retried]"
  close $stream
  check_antennas -report_file [report_file $level eco_antenna.rpt]
} else {
  set stream [open $file a]
  puts $stream "repair: none needed"
  close $stream
}

# POWER GRID
# The floorplan draws the grid after tapcell has cut the rows at the macros. The stage proves that no
# followpin or strap on M1 to M3 crosses a staging macro or a partition.
check_grid_clear_of_macros
save_stage $level eco
puts [exec cat $file]
