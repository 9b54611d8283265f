# PARTITION OUTPUT HOLD BUDGETS
# A partition's constraints hold each output's external minimum delay to 0 from its reference register,
# the one nearest the mean clock arrival at its registers, at that register's late clock arrival: the
# data at the pin may change from then on, and whatever captures it outside must still hold. Where a
# partition output feeds the top's own cells, that side of the budget is the top's. A minimum input
# delay at the partition's output pin, at the late reference time, makes a session's hold check the
# budget's, and hold repair then adds delay on the top's side of the pin only.
#
# The late reference is the late clock arrival at the partition's clock pin plus its measured latency
# (partition_latency) under the constraints' 5% late derate. On the fifth build's routed top at SS this
# estimate lay 3 to 5 ps before the late reference that flat timing found, and the mean (the midpoint
# at the pin plus the latency) within 0.5 ps of flat timing's mean, at both corners.
#
# Flat timing of the fifth build found 12 such budgets broken at SS (by up to 33.8 ps) and 6 at FF,
# all symbol partition outputs into the top's sequencer and the last check-node partition's scan
# outputs into the top's chains: the top's registers are clocked 25 to 44 ps after the partitions'
# at SS, since buffers and the channel wires scale apart between corners.
#
# Call it in a session of one corner, after the SDC, with the partitions' views as partition_views
# gives them ({master {corner file}}). Returns the pins it constrained.
proc add_partition_output_hold_budgets {views corner} {
  ::clock_arrival::measure clk
  set pins {}
  foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    if {![dict exists $views $master]} {
      continue
    }
    set name [$inst getName]
    set vertex [lindex [[lindex [get_pins $name/clk] 0] vertices] 0]
    set late {}
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      if {[lindex $key 0] eq "clk"} {
        set late [sta::time_sta_ui $time]
      }
    }
    if {$late eq ""} {
      error "add_partition_output_hold_budgets: no rising clk edge at $name/clk"
    }
    set latency [partition_latency [dict get $views $master $corner] [pin_transition $vertex $corner]]
    set reference [expr {$late + 1.05 * $latency}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set top_loads 0
      foreach other [$net getITerms] {
        if {$other ne $iterm && [$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
          incr top_loads
        }
      }
      if {$top_loads > 0} {
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        set_input_delay -min $reference -clock clk -add_delay $pin
        lappend pins $pin
      }
    }
  }
  puts "budgets: [llength $pins] partition outputs into the top's cells held to their late reference"
  return $pins
}
