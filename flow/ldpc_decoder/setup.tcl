set level ldpc_decoder
set partitions {check_partition symbol_partition}

# INPUTS
set netlist build/$level/synth.v
set sdc constraints/$level.func.sdc
set abstracts build
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist $::env(FLOW_NETLIST)
}
if {[info exists ::env(FLOW_SDC)]} {
  set sdc $::env(FLOW_SDC)
}
if {[info exists ::env(FLOW_ABSTRACTS)]} {
  set abstracts $::env(FLOW_ABSTRACTS)
}

# FLOORPLAN
set channel 12.0                    ;# between a check partition and the symbol partition
set port_band 8.1                   ;# at least, for the port registers under the staging row
set sequencer_band 10.8             ;# sequencer and load registers above it
set shared_pin_channel 8.1          ;# between two staging macros whose pins face each other
set single_pin_channel 5.4
set top_density 0.45
set pin_pitch 0.24                  ;# five M5 tracks
set tap_distance 25
set repeater_reach 60.0              ;# longest clock wire up a channel to a partition pin

# POWER
set bump_pitch 40.0                 ;# VDD and VSS alternate in both directions
set bump_pad 16.0

# PLACEMENT
set placement_density 0.55
set placement_bins 64
set spare_pitch 20.0

# PARTITION VIEWS
# Every session of this level reads the timing views of the partitions for its corners. Without them the
# partitions are black boxes and the paths through their pins go untimed. A session of one corner reads
# them here. One with several defines its corners first and then calls read_partition_views itself, so
# that each view joins its own corner.
proc read_partition_views {corners} {
  global abstracts partitions timed_partitions partition_views
  set timed_partitions {}
  set partition_views {}
  foreach partition $partitions {
    set found 0
    foreach corner $corners {
      set view $abstracts/$partition/${partition}_$corner.lib
      if {![file exists $view]} {
        puts "note: no $corner timing view of $partition, the paths through its pins are untimed"
        continue
      }
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $view
      } else {
        read_liberty $view
      }
      dict set partition_views $partition $corner $view
      incr found
    }
    if {$found == [llength $corners]} {
      lappend timed_partitions $partition
    }
  }
}

if {![info exists corners]} {
  read_partition_views [list [expr {[info exists corner] ? $corner : "slow"}]]
}
