source flow/lib.tcl
source flow/route_lib.tcl
source flow/ldpc_decoder/lib.tcl
set corners {slow fast}
source flow/ldpc_decoder/setup.tcl
source flow/ldpc_decoder/picture.tcl

read_platform
read_corners $corners
read_partition_views $corners
if {[llength $timed_partitions] != [llength $partitions]} {
  error "the tree is balanced against the partitions' timing views, and only '$timed_partitions' have both corners"
}
read_db [stage_file $level place]
set_platform_rc
# The platform's clock wire is 51 ohm/um; the tree runs on M5 at 19.
set_wire_rc -clock -layer M5
set_repair_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# Repair sees the scan enable free, so that the shift paths into and out of the partitions get hold repair.
read_repair_constraints $sdc
unset_case_analysis [get_ports scan_en]

# CLOCK TREE
# The builder makes the tree of the top's registers and clock gates alone. Left to it, the partitions went
# on a macro tree whose buffers and balancing delays stood over the partitions and in the channels, where
# no row is, and legalization failed. The staging macros join the register tree after the build.
set partition_clock_pins [detach_macro_clock_pins {^clk$} {^(check|symbol)_partition$}]
set staging_clock_pins [detach_macro_clock_pins {^clk$} {^fakeram_}]
set clock_net [[find_port clk] getNet]
# The builder cannot time a generated clock's sinks (CTS-0179), and it delayed the AXI clock gate by
# 14 buffers to balance them. Without the generated clock the AXI registers are timed through the gate
# on clk, and the constraints are read again after the tree.
delete_generated_clock [get_clocks axi_clk]
# The builder's obstruction handling moved the leaf buffers of every cluster above the staging row to
# the bottom row under it, 105 um from their sinks, which gave 120 ps of clock slew at TT. Without it
# the buffers stand at their clusters and legalization moves them a short way.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -no_obstruction_aware -repair_clock_nets
attach_macro_clock_pins $staging_clock_pins BUFx12_ASAP7_75t_L
spare_hold_flops

# CLOCK PORT
# One buffer beside the clock pin feeds the tree's root and every partition branch. Fed straight from
# the port, the branch heads across the south region saw a slew of 300 ps at SS.
set port_loads [lsearch -all -inline -not [lmap iterm [$clock_net getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : ""}
}] ""]
set port_box [[lindex [[find_port clk] getBPins] 0] getBBox]
set port_buffer [insert_clock_buffer $clock_net $port_loads clkbuf_port_clk [$port_box xCenter] [$port_box yMax]]
set clock_net [[$port_buffer findITerm Y] getNet]

# PARTITION DRIVERS
# Each partition's clock pin gets a buffer of its own at the nearest row to it, fed from the port buffer.
# Where that row is a repeater row in a channel, each lower repeater row in turn and then the top of
# the south region get a buffer that feeds the one above. Heads holds the pins that the port feeds for
# each branch.
set south_top [[[lindex [instances_of symbol_partition] 0] getBBox] yMin]
set heads {}
foreach pair $partition_clock_pins {
  set iterm [lindex $pair 0]
  set name [[$iterm getInst] getName]
  lassign [pin_center $iterm] x y
  set driver [insert_clock_buffer $clock_net [list $iterm] clkbuf_partition_$name $x $y]
  lassign [$driver getLocation] driver_x driver_y
  set index 0
  while {$driver_y > $south_top} {
    set driver [insert_clock_buffer $clock_net [list [$driver findITerm A]] \
      clkbuf_partition_repeater_${name}_$index $driver_x $driver_y $driver_y]
    lassign [$driver getLocation] driver_x driver_y
    incr index
  }
  dict set heads $name [list [$driver findITerm A]]
}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clkbuf_partition_* [[$iterm getInst] getName]]} {
    dict lappend heads top $iterm
  }
}
global_connect
set_propagated_clock [all_clocks]

# LATENCY BALANCE
# A partition clocks its registers its measured latency (partition_latency) after its pin, which is more than the top's
# tree takes. The long channel wires to the north partitions scale less between corners than buffers do,
# so no count of buffers balances both corners. The branch whose registers are clocked last at both
# corners is the reference. Every other branch takes the count of buffers that brings it closest to
# the reference at the worse corner.
estimate_parasitics -placement
set arrivals [corner_clock_arrivals $partition_views $corners]
set reference ""
set latest -inf
dict for {branch time} [dict get $arrivals slow] {
  set total [expr {$time + [dict get $arrivals fast $branch]}]
  if {$total > $latest} {
    set reference $branch
    set latest $total
  }
}
puts "clock balance: reference $reference, arrivals $arrivals"
set added {}
foreach branch [concat top [lsearch -all -inline -not [dict keys [dict get $arrivals slow]] top]] {
  if {$branch eq $reference} {
    continue
  }
  # One buffer goes in first and its measured delay gives the count of the rest, which is measured
  # again until no further buffer brings the branch closer. Delays assumed for every branch put the
  # top 38 ps after the reference at SS, and the first buffer of a branch is slower than the next.
  set buffer_delays {slow 22.0 fast 13.0}
  set count 0
  while {$count < 40} {
    set more [balance_buffer_count $arrivals $branch $reference $buffer_delays]
    if {$more == 0} {
      break
    }
    if {$count == 0} {
      set more 1
    }
    set before $arrivals
    add_balance_buffers heads $clock_net $branch $count $more
    incr count $more
    estimate_parasitics -placement
    set arrivals [corner_clock_arrivals $partition_views $corners]
    foreach corner $corners {
      dict set buffer_delays $corner [expr {([dict get $arrivals $corner $branch] \
        - [dict get $before $corner $branch]) / $more}]
    }
    if {[tcl::mathfunc::min {*}[dict values $buffer_delays]] < 1.0} {
      break
    }
  }
  dict set added $branch $count
}
estimate_parasitics -placement
set arrivals [corner_clock_arrivals $partition_views $corners]
puts "clock balance: buffers $added, arrivals $arrivals"
detailed_placement

# PORT BUDGETS
# The budgets count from the built tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_repair_constraints $sdc
unset_case_analysis [get_ports scan_en]
# With both corners loaded, axi_clk takes the slow corner's latency up to its clock gate at the fast corner
# too, which showed 138 ps of hold misses into the AXI registers that a session of the fast corner alone
# does not see. Repair leaves that hold check out, and the stage's timing target judges it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]

# CHANNEL NETS
# A net between two partitions crosses a channel without rows. Repair would buffer it from the south
# region at the end of a long detour (a hold buffer there drove 30 fF with a 700 ps slew), so these
# nets stay as they are. Their skew is the partitions' balance above.
set channel_nets 0
foreach net [[block] getNets] {
  set iterms [$net getITerms]
  if {[$net getSigType] ne "SIGNAL" || [llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set inside 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set inside 0
      break
    }
  }
  if {$inside} {
    $net setDoNotTouch 1
    incr channel_nets
  }
}
puts "clock: $channel_nets nets between partitions left untouched"

# TIMING REPAIR
estimate_parasitics -placement
spare_free repair_timing -setup -repair_tns 100
report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file $level clock_hold_before_repair.rpt]
# Scan shift paths into and out of the partitions need more hold buffers than the default share of 20%
# of the top's cells (RSZ-0060 at 1,676 buffers).
spare_free repair_timing -hold -hold_margin 15 -max_buffer_percent 60
detailed_placement
check_placement -verbose
save_stage $level clock

# REPORTS
estimate_parasitics -placement
set file [report_file $level clock.rpt]
report_placed_level $level clock
report_corner_slack $file
report_port_register_skew $file [signal_ports]
report_partition_clock_balance $file $partition_views
report_clock_skew >> $file
report_check_types -max_slew -max_capacitance -max_fanout >> $file
puts [exec cat $file]
save_picture [report_file $level clock.png]
