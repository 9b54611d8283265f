source flow/lib.tcl
source flow/route_lib.tcl

# CLOCK LATENCY OF A FINISHED PARTITION, AS THE TOP BALANCES AGAINST IT
# The mean clock arrival at the partition's own registers, from its clock pin, at one corner, for a
# range of transitions at that pin. The top's tree brings each partition's registers to the mean of
# the top's own registers with this figure, at the transition that the top's driver gives the pin.
#
# The timing view's minimum and maximum clock tree paths gave a midpoint of 164 ps at SS for the symbol
# partition of the fourth build, while flat timing found its registers' mean 245 ps after a sharp edge
# at the pin, and the top's registers were clocked early against them by the difference. This is the
# same mean that the partition's sign-off SDC counts its port budgets from (the SDC helper's
# ::clock_arrival::measure over the registers that clk reaches, macros left out).
#
# As the timing views (flow/partition/view.tcl): the finished database, the ECO stage's extracted wires,
# the view SDC (clock port undriven), one corner a session. Writes build/LEVEL/LEVEL_CORNER.latency, a line
# 'transition_ps mean_ps' for each transition.
set level $::env(LEVEL)
set corner $::env(CORNER)
set transitions {0 20 40 60 80 100 140}
read_platform
read_corners [list $corner]
read_db [stage_file $level finish]
read_spef build/$level/eco.spef
set ::clock_tree_built 1
read_sdc constraints/$level.view.sdc

set lines {}
foreach transition $transitions {
  set_input_transition $transition [get_ports clk]
  lassign [::clock_arrival::measure clk] name pins means
  if {[dict size $means] != 1} {
    error "clock_latency: no single mean arrival of clk at $corner ($means)"
  }
  set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
  lappend lines [format "%g %.2f" $transition $mean]
}
set file build/$level/${level}_$corner.latency
set stream [open $file w]
puts $stream "# clock latency of $level at $corner: transition at the clk pin (ps), mean arrival at the registers (ps);\
 [dict size $pins] registers, written by flow/partition/clock_latency.tcl"
puts $stream [join $lines \n]
close $stream
puts [exec cat $file]
