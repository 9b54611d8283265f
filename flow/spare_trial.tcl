source flow/lib.tcl
source flow/route_lib.tcl
source flow/check_partition/setup.tcl

set step $::env(STEP)
if {$step ni {edit route time}} {
  error "spare_trial: STEP is $step, not edit, route or time"
}
set trial_dir build/spare_trial
set selection_file $trial_dir/selection.txt
set plan_figure 60.0                ;# ps, one spare level with its route at SS
set slack_floor 100.0               ;# ps, endpoints with less are not tried

# Worst setup path: slack and {name arrival pin} of each point
proc worst_path {endpoint} {
  set paths [find_timing_paths -to $endpoint -path_delay max -group_path_count 1]
  if {[llength $paths] != 1} {
    error "spare_trial: no timed path to [get_full_name $endpoint]"
  }
  set path [lindex $paths 0]
  set points {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    lappend points [list [get_full_name $pin] [get_property $point arrival] $pin]
  }
  return [list [get_property $path slack] $points]
}

proc arrival_at {points pin} {
  foreach point $points {
    if {[lindex $point 0] eq $pin} {
      return [lindex $point 1]
    }
  }
  error "spare_trial: $pin is not on the path"
}

proc point_before {points pin} {
  set previous ""
  foreach point $points {
    if {[lindex $point 0] eq $pin} {
      if {$previous eq ""} {
        error "spare_trial: $pin starts the path"
      }
      return $previous
    }
    set previous $point
  }
  error "spare_trial: $pin is not on the path"
}

proc routed_length {net_name} {
  utl::teeStringBegin
  report_wire_length -net $net_name -detailed_route
  set output [utl::teeStringEnd]
  if {![regexp {detailed route wire length: (\S+)um} $output -> length]} {
    error "spare_trial: no routed length for $net_name"
  }
  return $length
}

proc require_parasitics {pin spef} {
  if {![sta::parasitics_annotated $pin [sta::find_scene slow]]} {
    error "spare_trial: the net of [get_full_name $pin] has no parasitics in $spef"
  }
}

proc table_row {stream figure before after change} {
  puts $stream [string trimright [format "%-38s %9s %9s %9s" $figure $before $after $change]]
}

proc read_selection {} {
  global selection_file
  set stream [open $selection_file]
  set selection [read $stream]
  close $stream
  return $selection
}

# EDIT
if {$step eq "edit"} {
  set source_dir $::env(SOURCE_DIR)
  read_platform
  read_corners {slow}
  read_db $source_dir/finish.odb
  read_spef $source_dir/eco.spef
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc

  # Free spare XOR2 gates
  set gates {}
  set used 0
  foreach inst [lsort -command compare_names [spare_instances xor2_*]] {
    set tie_net [[$inst findITerm A] getNet]
    if {$tie_net eq "NULL" || ![string match spare_*_low [$tie_net getName]] ||
        [[$inst findITerm B] getNet] ne $tie_net || [[$inst findITerm Y] getNet] ne "NULL"} {
      incr used
      continue
    }
    lassign [pin_center [$inst findITerm A]] x y
    lappend gates [list $inst $x $y]
  }
  if {[llength $gates] == 0} {
    error "spare_trial: no free spare XOR2 in $source_dir/finish.odb"
  }

  # ENDPOINT
  # Every D pin of the design's own scan flops with at least the slack floor gets its nearest free XOR2,
  # measured along the wires to the gate's A pin. Measured so, no point lies more than one pitch from the
  # nearest point of a square grid, and the pitch bounds the search. The endpoint whose nearest gate lies
  # farthest is taken.
  set reach [dbu $spare_pitch]
  set registers 0
  set tried {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "D" || ![string match SDFH* [[$inst getMaster] getName]] ||
        [string match spare_* [$inst getName]]} {
      continue
    }
    incr registers
    set net [$iterm getNet]
    set slack [get_property $pin slack_max]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$inst isDoNotTouch] || $slack < $slack_floor || $slack > 1e20} {
      continue
    }
    lassign [pin_center $iterm] x y
    set nearest ""
    foreach gate $gates {
      lassign $gate candidate gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set xor $candidate
      }
    }
    lappend tried [list [get_full_name $pin] $nearest $pin $iterm $xor]
  }
  set within {}
  foreach entry $tried {
    if {[lindex $entry 1] <= $reach} {
      lappend within $entry
    }
  }
  if {[llength $within] == 0} {
    error "spare_trial: none of [llength $tried] endpoints with $slack_floor ps has a free XOR2 within $spare_pitch um"
  }
  # Farthest first, then by name
  set chosen [lindex [lsort -integer -decreasing -index 1 [lsort -index 0 $within]] 0]
  lassign $chosen endpoint_name distance endpoint iterm xor
  set data_net [$iterm getNet]
  set tie_net [[$xor findITerm A] getNet]
  puts [format "spare_trial: %s of %d register inputs (%d with %.0f ps, %d of them within %.1f um), %s at %.2f um" \
    $endpoint_name $registers [llength $tried] $slack_floor [llength $within] $spare_pitch [$xor getName] [microns $distance]]

  # Timing before
  lassign [worst_path $endpoint] slack points
  lassign [point_before $points $endpoint_name] driver driver_arrival driver_pin
  require_parasitics $driver_pin $source_dir/eco.spef
  report_checks -to $endpoint -path_delay max -fields {slew cap input_pins fanout} -digits 1 > $trial_dir/before.rpt
  set driver_term [lindex [$data_net getBTerms] 0]
  foreach term [$data_net getITerms] {
    if {[$term isOutputSignal]} {
      set driver_term $term
    }
  }
  lassign [pin_center $driver_term] driver_x driver_y
  lassign [pin_center [$xor findITerm A]] gate_x gate_y
  set written [clock format [file mtime $source_dir/finish.odb] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
  set stream [open $selection_file w]
  puts $stream [list source $source_dir written $written \
    endpoint $endpoint_name driver $driver xor [$xor getName] data_net [$data_net getName] \
    tie_net [$tie_net getName] output_net [$xor getName]_output \
    distance [microns $distance] driver_distance [microns [expr {abs($gate_x - $driver_x) + abs($gate_y - $driver_y)}]] \
    registers $registers tried [llength $tried] within [llength $within] gates [llength $gates] used $used \
    slack $slack arrival [arrival_at $points $endpoint_name] driver_arrival $driver_arrival \
    data_length [routed_length [$data_net getName]]]
  close $stream

  # Rewiring
  # B stays on the tie net, so the gate passes A. The tie net loses its wire as well, since that wire
  # still reaches the A pin, which is now on the data net.
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route -start_incremental
  $xor setDoNotTouch 0
  $tie_net setDoNotTouch 0
  $iterm disconnect
  [$xor findITerm A] disconnect
  [$xor findITerm A] connect $data_net
  set output_net [odb::dbNet_create [block] [$xor getName]_output]
  if {$output_net eq "NULL"} {
    error "spare_trial: a net [$xor getName]_output exists already"
  }
  [$xor findITerm Y] connect $output_net
  $iterm connect $output_net
  foreach net [list $data_net $tie_net] {
    if {[$net getWire] eq "NULL"} {
      error "spare_trial: [$net getName] has no wire in $source_dir/finish.odb"
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $trial_dir/congestion.rpt
  $xor setDoNotTouch 1
  $tie_net setDoNotTouch 1
  foreach net [list $data_net $tie_net $output_net] {
    if {[llength [$net getGuides]] == 0} {
      error "spare_trial: global route left [$net getName] without guides"
    }
  }
  write_db $trial_dir/edited.odb
}

# DETAILED ROUTE
# On the routed partition the router can stop with DRT-1231 at a pin that the edit did not touch. As in
# the late ECO's route, each attempt is a session of its own: the cells named in trial.destroy lose the
# wires of their signal nets first, and an attempt that stops so adds its cell there and fails, for make
# to start the next.
if {$step eq "route"} {
  set selection [read_selection]
  read_platform
  read_db $trial_dir/edited.odb
  set_thread_count 8
  set destroy_file $trial_dir/trial.destroy
  if {[file exists $destroy_file]} {
    set stream [open $destroy_file]
    set names [split [string trim [read $stream]] \n]
    close $stream
    foreach name $names {
      set inst [[block] findInst $name]
      if {$inst eq "NULL"} {
        set inst [[block] findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "spare_trial: cell $name of $destroy_file not in the design"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }

  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $trial_dir/route_drc.rpt -droute_end_iter 64 -verbose 1} message options]
  set output [utl::teeStringEnd]
  if {$failed} {
    if {$message eq "DRT-1231" && [regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
      set stream [open $destroy_file a]
      puts $stream [string range $pin 0 [expr {[string last / $pin] - 1}]]
      close $stream
      error "spare_trial: DRT-1231 at $pin; its cell goes to $destroy_file for the next attempt"
    }
    error $message [dict get $options -errorinfo]
  }

  # Markers on the edited nets
  foreach net [routed_marker_nets $trial_dir/route_drc.rpt] {
    if {[$net getName] in [dict values [dict filter $selection key *_net]]} {
      error "spare_trial: the detailed route left a marker on [$net getName]"
    }
  }
  write_db $trial_dir/trial.odb
}

# TIMING AFTER
if {$step eq "time"} {
  set selection [read_selection]
  read_platform
  read_corners {slow}
  read_db $trial_dir/trial.odb
  read_spef $trial_dir/trial.spef
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc

  # Endpoint, as the only load of the new net
  set xor [dict get $selection xor]
  set loads [get_pins -of_objects [get_nets [dict get $selection output_net]] -filter "direction == input"]
  if {[llength $loads] != 1 || [get_full_name $loads] ne [dict get $selection endpoint]} {
    error "spare_trial: [dict get $selection output_net] does not drive [dict get $selection endpoint] alone"
  }
  set endpoint [dict get $selection endpoint]
  lassign [worst_path $loads] slack points
  if {[lindex [point_before $points $endpoint] 0] ne "$xor/Y" || [lindex [point_before $points $xor/Y] 0] ne "$xor/A" ||
      [lindex [point_before $points $xor/A] 0] ne [dict get $selection driver]} {
    error "spare_trial: the worst path to $endpoint does not run from [dict get $selection driver] through $xor"
  }
  require_parasitics [get_pins $xor/Y] $trial_dir/trial.spef
  require_parasitics [lindex [point_before $points $xor/A] 2] $trial_dir/trial.spef
  report_checks -to $loads -path_delay max -fields {slew cap input_pins fanout} -digits 1 > $trial_dir/after.rpt

  # REPORT
  set arrival [arrival_at $points $endpoint]
  set driver_arrival [arrival_at $points [dict get $selection driver]]
  set gate_in [arrival_at $points $xor/A]
  set gate_out [arrival_at $points $xor/Y]
  set cost [expr {$arrival - [dict get $selection arrival]}]
  set summary [format "spare level on %s: %+.1f ps at SS (the plan's figure: %.0f ps)" $endpoint $cost $plan_figure]
  set markers [regexp -all -line {^\s*violation type:} [exec cat $trial_dir/route_drc.rpt]]
  set destroyed {}
  if {[file exists $trial_dir/trial.destroy]} {
    set destroyed [string trim [exec cat $trial_dir/trial.destroy]]
  }

  set stream [open $trial_dir/trial.rpt w]
  puts $stream $summary
  puts $stream ""
  puts $stream "slow corner (SS, 0.63 V, 100 C), constraints/$level.func.sdc, extracted wires"
  puts $stream "before: [dict get $selection source]/finish.odb of [dict get $selection written], with eco.spef"
  puts $stream "after:  $trial_dir/trial.odb with trial.spef"
  puts $stream ""
  puts $stream "endpoint   $endpoint"
  puts $stream "driver     [dict get $selection driver]"
  puts $stream "data net   [dict get $selection data_net]"
  puts $stream "spare      $xor, A on the data net, B on [dict get $selection tie_net], Y on [dict get $selection output_net]"
  puts $stream [format "distance   %.2f um from the D pin and %.2f um from the driver to the gate's A pin, along the wires" \
    [dict get $selection distance] [dict get $selection driver_distance]]
  puts $stream [format "search     %d free XOR2s; %d register inputs, %d with %.0f ps of slack or more, %d of these within %.1f um" \
    [dict get $selection gates] [dict get $selection registers] [dict get $selection tried] $slack_floor \
    [dict get $selection within] $spare_pitch]
  puts $stream ""
  table_row $stream figure before after change
  table_row $stream "arrival at D (ps)" [format %.1f [dict get $selection arrival]] [format %.1f $arrival] \
    [format %+.1f $cost]
  table_row $stream "slack at D (ps)" [format %.1f [dict get $selection slack]] [format %.1f $slack] \
    [format %+.1f [expr {$slack - [dict get $selection slack]}]]
  table_row $stream "arrival at the driver's output (ps)" [format %.1f [dict get $selection driver_arrival]] \
    [format %.1f $driver_arrival] [format %+.1f [expr {$driver_arrival - [dict get $selection driver_arrival]}]]
  table_row $stream "wire, driver to D (ps)" \
    [format %.1f [expr {[dict get $selection arrival] - [dict get $selection driver_arrival]}]] "" ""
  table_row $stream "wire, driver to XOR2 A (ps)" "" [format %.1f [expr {$gate_in - $driver_arrival}]] ""
  table_row $stream "XOR2, A to Y (ps)" "" [format %.1f [expr {$gate_out - $gate_in}]] ""
  table_row $stream "wire, XOR2 Y to D (ps)" "" [format %.1f [expr {$arrival - $gate_out}]] ""
  set data_length [routed_length [dict get $selection data_net]]
  table_row $stream "routed length of the data net (um)" [format %.2f [dict get $selection data_length]] \
    [format %.2f $data_length] [format %+.2f [expr {$data_length - [dict get $selection data_length]}]]
  table_row $stream "routed length of the new net (um)" "" [format %.2f [routed_length [dict get $selection output_net]]] ""
  puts $stream ""
  puts $stream [format "The spare level costs %.1f ps, %.1f ps %s the plan's %.0f ps." $cost [expr {abs($plan_figure - $cost)}] \
    [expr {$cost <= $plan_figure ? "within" : "over"}] $plan_figure]
  puts $stream "The data net, the tie net and the new net were routed again, every other wire is the finished partition's."
  puts $stream "Delays carry the 5% late derate of the constraints."
  puts $stream "Detailed route: $markers markers left."
  if {$destroyed ne ""} {
    puts $stream "After DRT-1231, the nets of these cells were routed again too: [join $destroyed {, }]"
  }
  puts $stream ""
  puts $stream "BEFORE"
  puts $stream [exec cat $trial_dir/before.rpt]
  puts $stream ""
  puts $stream "AFTER"
  puts $stream [exec cat $trial_dir/after.rpt]
  close $stream
  puts $summary
}
