# MACRO CLOCK PINS
# Returns {iterm net} for each macro clock pin and takes the pins off their nets, so that the tree
# builder puts them on no macro tree of their own. The patterns select the masters and their pins.
proc detach_macro_clock_pins {{pin_pattern {^[rw]clk$}} {master_pattern {^fake}}} {
  set detached {}
  foreach inst [macro_instances] {
    if {![regexp $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp $pin_pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend detached [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  puts "clock: [llength $detached] macro clock pins taken off the tree"
  return $detached
}

# PARTITION CLOCKS
# Puts a clock buffer between feed and the given loads, at the row position nearest to (x, y) in dbu,
# on a row that starts below the limit.
proc insert_clock_buffer {feed loads name x y {below inf}} {
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set buffer [odb::dbInst_create [block] $master $name]
  set net [odb::dbNet_create [block] clknet_$name]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  lassign [nearest_row_point $x $y $below] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc nearest_row_point {x y {below inf}} {
  set best {}
  set best_distance inf
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $below} {
      continue
    }
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - [dbu 1.5])}]
    set row_y [$box yMin]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $row_x $row_y]
      set best_distance $distance
    }
  }
  return $best
}

# Clock arrival at the registers inside each partition at one corner, in ps, as the arrival at its clock
# pin plus the partition's measured latency at the transition there, and under the key top the mean of
# the top's own registers.
proc partition_clock_arrivals {views corner} {
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals [dict create top [sta::time_sta_ui [dict get $means $corner]]]
  foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    if {![dict exists $views $master]} {
      continue
    }
    set vertex [lindex [[lindex [get_pins [$inst getName]/clk] 0] vertices] 0]
    set pin_arrival [dict get [::clock_arrival::at_vertex $vertex rise] $name $corner]
    dict set arrivals [$inst getName] [expr {[sta::time_sta_ui $pin_arrival] \
      + [partition_latency [dict get $views $master $corner] [pin_transition $vertex $corner]]}]
  }
  return $arrivals
}

# Rising transition at a pin's vertex at one corner, in ps.
proc pin_transition {vertex corner} {
  set text [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 3]
  if {![string is double -strict $text]} {
    error "pin_transition: no transition at $corner ('$text')"
  }
  return $text
}

# Arrivals as partition_clock_arrivals gives them, for each corner: {corner {branch ps}}.
proc corner_clock_arrivals {views corners} {
  set arrivals {}
  foreach corner $corners {
    dict set arrivals $corner [partition_clock_arrivals $views $corner]
  }
  return $arrivals
}

# Puts count buffers ahead of a branch, numbered from first, and moves its head to the new first one.
proc add_balance_buffers {heads_name clock_net branch first count} {
  upvar $heads_name heads
  for {set index $first} {$index < $first + $count} {incr index} {
    set loads [dict get $heads $branch]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set buffer [insert_clock_buffer $clock_net $loads clkbuf_balance_${branch}_$index $x $y]
    dict set heads $branch [list [$buffer findITerm A]]
  }
}

# Number of buffers ahead of a branch that brings it closest to the reference at the worse corner.
proc balance_buffer_count {arrivals branch reference delays} {
  set best 0
  set best_offset inf
  for {set count 0} {$count <= 40} {incr count} {
    set offset 0.0
    dict for {corner times} $arrivals {
      set moved [expr {[dict get $times $branch] + $count * [dict get $delays $corner]}]
      set offset [expr {max($offset, abs($moved - [dict get $times $reference]))}]
    }
    if {$offset < $best_offset} {
      set best $count
      set best_offset $offset
    }
  }
  return $best
}

# Clock arrival at the registers inside each partition, taken as the arrival at its clock pin plus the
# partition's measured latency at the transition there, against the mean arrival at the top's own
# registers. Views is {master {corner file}}.
proc report_partition_clock_balance {file views} {
  lassign [::clock_arrival::measure clk] name pins means
  set stream [open $file a]
  foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    if {![dict exists $views $master]} {
      continue
    }
    set vertex [lindex [[lindex [get_pins [$inst getName]/clk] 0] vertices] 0]
    set arrivals [dict get [::clock_arrival::at_vertex $vertex rise] $name]
    dict for {corner mean} $means {
      set arrival [sta::time_sta_ui [dict get $arrivals $corner]]
      set transition [pin_transition $vertex $corner]
      set latency [partition_latency [dict get $views $master $corner] $transition]
      set registers [expr {$arrival + $latency}]
      puts $stream [format "%s %s pin_ps %.1f transition_ps %.1f latency_ps %.1f view_midpoint_ps %.1f registers_ps %.1f top_mean_ps %.1f offset_ps %.1f" \
        $corner [$inst getName] $arrival $transition $latency [view_insertion_delay [dict get $views $master $corner]] \
        $registers [sta::time_sta_ui $mean] [expr {$registers - [sta::time_sta_ui $mean]}]]
    }
  }
  close $stream
}

# A partition's clock latency from its clock pin to the mean of its registers at one corner, in ps, for
# the transition at the pin, from the table that flow/partition/clock_latency.tcl wrote beside the
# timing view: linear between the measured transitions. A transition outside the table stops the stage.
proc partition_latency {view transition} {
  global latency_tables
  set file [file rootname $view].latency
  if {![info exists latency_tables($file)]} {
    if {![file exists $file]} {
      error "partition_latency: no $file (make writes it from the finished partition)"
    }
    set stream [open $file]
    set table {}
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      if {![regexp {^([0-9.]+) ([0-9.]+)$} $line -> slew mean]} {
        error "partition_latency: $file: line '$line' not read"
      }
      lappend table [list $slew $mean]
    }
    close $stream
    if {[llength $table] < 2} {
      error "partition_latency: $file holds fewer than two transitions"
    }
    set latency_tables($file) $table
  }
  set table $latency_tables($file)
  for {set index 1} {$index < [llength $table]} {incr index} {
    lassign [lindex $table [expr {$index - 1}]] x0 y0
    lassign [lindex $table $index] x1 y1
    if {$transition >= $x0 && $transition <= $x1} {
      return [expr {$y0 + ($y1 - $y0) * ($transition - $x0) / ($x1 - $x0)}]
    }
  }
  error "partition_latency: transition $transition ps outside the table of $file"
}

# Midway between the shortest and the longest rising clock tree path of a written timing view, in ps.
# Reported beside the measured latency; the tree no longer balances against it.
proc view_insertion_delay {file} {
  global insertion_delays
  if {[info exists insertion_delays($file)]} {
    return $insertion_delays($file)
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set delays {}
  foreach type {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $text -> delay]} {
      error "$file gives no ${type}_clock_tree_path"
    }
    lappend delays $delay
  }
  set insertion_delays($file) [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
  return $insertion_delays($file)
}

# Streams the DEF out with klayout, whose technology file is made from the platform's and names the
# LEFs relative to the DEF's folder. The kit's RAMs and register files ship no layout, so their cells
# stay empty. A top passes its partitions' abstracts and layouts as extra files.
proc stream_gds {level {folder ""} {extra_lefs {}} {extra_gds {}}} {
  global platform_dir threshold_flavors macro_masters
  if {$folder eq ""} {
    set folder build/$level
  }
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  set gds_files $extra_gds
  foreach flavor $threshold_flavors {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
  }
  foreach master $macro_masters {
    lappend lefs $platform_dir/lef/$master.lef
  }
  lappend lefs {*}$extra_lefs
  exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $folder/klayout.lyt --lef-files {*}$lefs --reference-dir $folder
  exec env GDS_ALLOW_EMPTY=fake.* klayout -zz -rd design_name=$level -rd in_def=$folder/finish.def \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$folder/finish.gds \
    -rd tech_file=$folder/klayout.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
    >& $folder/logs/stream.log
  puts "streamed $folder/finish.gds"
}

# SHIFT-MODE HOLD AT THE AXI INPUTS
# Shift holds the enable high, which opens the AXI divider's clock gate, so the AXI registers run on clk
# 21 ps after clk's mean arrival, and the shift SDC counts the AXI inputs' budgets from that mean. With
# the gate's SE held at 1 OpenSTA passes no clock edge through it, so a shift-mode session leaves those
# registers untimed (it read +15.1 ps on the fourth build's top, whose sign-off found -1.0 ps from
# s_axi_rready). A func session sees the same registers on axi_clk through the same gate: a minimum
# input delay from clk's mean arrival, added beside the func budget, gives hold repair shift's check.
# Call it in a session of one corner, after the func SDC.
proc add_shift_axi_hold_budgets {} {
  set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay [get_ports s_axi_* -filter "direction == input"]
}
