source flow/lib.tcl
source flow/route_lib.tcl


# Repair runs on the timing view's constraints, whose free scan enable gives the shift paths hold repair too.
set view_sdc constraints/$level.view.sdc
read_platform
read_corners {slow fast}
read_db [stage_file $level place]
read_repair_constraints $view_sdc
set_repair_rc
# The platform's clock wire is 51 ohm/um; the tree runs on M5 at 19.
set_wire_rc -clock -layer M5
set_repair_cells
# Hold repair takes one cell type for every fix. Given HB4xp67, it put 80 ps at FF, and 187 ps at SS, on
# port inputs that lacked 22 ps, and those paths then missed setup at sign-off: only the smallest stays.
set_dont_use {HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set setup_margin 30
set hold_margin 15

# SCAN ENABLE AND SLEW
# Placement repaired with the enable held low, which left its net unbuffered.
estimate_parasitics -placement
bar_delay_cells
spare_free repair_design

# CLOCK TREE
# Macro clock pins join the register tree after the build. On a macro tree of their own they were
# clocked well ahead of the flops around them. Each macro's buffer drives its two clock pins (25 fF
# each) and a short wire, so it is a BUFx6f: on the check partition's third build a BUFx12 there, beside
# a FIFO macro 3 um below the north edge, was the worst static IR drop (0.772% against 0.75%).
set macro_clock_pins [detach_macro_clock_pins]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -repair_clock_nets
attach_macro_clock_pins $macro_clock_pins BUFx6f_ASAP7_75t_L
spare_hold_flops

# CLOCK PIN BUFFER
# The tree hangs on one buffer beside the clock pin, so the port sees one input and a short wire. With
# the tree's root tens of microns inside, the top's long clock wire to a north check-node partition
# drove that wire too, and flat timing at FF found the partition clocked 67 ps later than its view said.
set clock_port [[block] findBTerm clk]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [[block] getCoreArea]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set buffer_x [expr {min(max($pin_x, [$core xMin] + [dbu 2.0]), [$core xMax] - [dbu 4.0])}]
set buffer_y [expr {min(max($pin_y, [$core yMin] + [dbu 2.0]), [$core yMax] - [dbu 2.0])}]
set pin_buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_pin]
set tree_net [odb::dbNet_create [block] clknet_pin]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm Y] connect $tree_net
$pin_buffer setLocation $buffer_x $buffer_y
$pin_buffer setPlacementStatus PLACED
puts [format "clock: pin buffer at %.2f %.2f um" [microns $buffer_x] [microns $buffer_y]]
global_connect
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The budgets count from the built tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_repair_constraints $view_sdc
estimate_parasitics -placement
detailed_placement

# TIMING REPAIR
# Setup keeps a margin over the estimate, and hold repair may not spend it: on the first routed
# partitions, hold cells on port inputs took up to 62 ps of setup slack that the estimate did not show.
estimate_parasitics -placement
spare_free repair_timing -setup -setup_margin $setup_margin -repair_tns 100
allow_hold_cells
spare_free repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
save_stage $level clock

# REPORTS
estimate_parasitics -placement
set file [report_file $level clock.rpt]
report_placed_level $level clock
report_corner_slack $file
report_port_register_skew $file [signal_ports]
report_clock_skew >> $file
report_check_types -max_slew -max_capacitance -max_fanout >> $file
puts [exec cat $file]
