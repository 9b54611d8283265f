# CORNERS
# Repair sees the slow and the fast corner in one session. Views and sign-off-like reports load one.
proc read_corners {corners} {
  global platform_dir threshold_flavors macro_masters
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach flavor $threshold_flavors {
      foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_$date.lib.gz
      }
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
    }
    foreach master $macro_masters {
      read_liberty -corner $corner [macro_view $master]
    }
  }
}

# Reads a routed or placed stage after the tree, with the port budgets taken from the built tree.
proc load_clocked_stage {level stage corners sdc} {
  read_platform
  read_corners $corners
  read_db [stage_file $level $stage]
  set ::clock_tree_built 1
  read_repair_constraints $sdc
  set_repair_rc
  set_wire_rc -clock -layer M5
}

# The signal nets named in a detailed router's marker report. A report that cannot be read, or a
# marker whose nets cannot all be found, stops the stage.
proc routed_marker_nets {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers [regexp -all -line {^\s*violation type:} $text]
  set nets {}
  set found 0
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    incr found
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        # The router escapes the brackets of names that the database may hold escaped or not.
        set name [string range $source 4 end]
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
          set net [[block] findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          error "routed_marker_nets: net $name of $report not in the design"
        }
        if {[$net getSigType] ni {POWER GROUND} && $net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  if {$found != $markers} {
    error "routed_marker_nets: $markers markers but $found source lines in $report"
  }
  return $nets
}

# DETAILED ROUTE ON A ROUTED DATABASE
# The router's pass over a routed partition can stop with DRT-1231 (a pin without access point) on a
# net that the ECO did not touch: on the check partition's third build it stopped twice at the scan
# enable pin of an unchanged flop, whose pin access had reported every pin accessible. On that error the
# wires of every signal net on the named cell are destroyed, so that the router takes them from their
# global routes too, and the route runs again, at most `attempts` times. Any other error, or a message
# that names no cell of the design, stops the stage. Returns the names of the nets routed again so.
proc detailed_route_retrying {attempts args} {
  set rerouted {}
  for {set attempt 1} {1} {incr attempt} {
    # The error itself reads only DRT-1231, so the router's output is kept to find the pin.
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message options]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return $rerouted
    }
    if {$message ne "DRT-1231"} {
      return -options $options $message
    }
    if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
      error "detailed_route_retrying: DRT-1231 without a pin named in the router's output"
    }
    if {$attempt >= $attempts} {
      error "detailed_route_retrying: still DRT-1231 after $attempts attempts: $message"
    }
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [[block] findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "detailed_route_retrying: the cell of pin $pin is not in the design"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      if {[$net getName] ni $rerouted} {
        lappend rerouted [$net getName]
      }
    }
    puts "detailed_route_retrying: attempt $attempt stopped at $pin; wires of [llength $rerouted] nets destroyed"
  }
}

# WIRE PARASITICS AFTER THE TREE
# The platform's layer values were fitted on smaller designs. On the symbol partition's second build,
# the kit's RCX rules gave 14 to 18% more wire capacitance than the global-route estimate on its 11,128
# nets above 1 fF, with resistance within 8%, and setup at the register-file write pins fell by up to
# 109 ps between the two (load_write_address and write_rotation fanout). Repair after the tree sees the
# signal layers' capacitance raised by the measured factor; the resistance stays the platform's.
set extraction_cap_scale 1.17
proc set_repair_rc {} {
  global platform_dir extraction_cap_scale
  source $platform_dir/setRC.tcl
  set stream [open $platform_dir/setRC.tcl]
  set lines [split [read $stream] \n]
  close $stream
  set scaled 0
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (M[2-9]) -resistance (\S+) -capacitance (\S+)\s*$} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $extraction_cap_scale}]
      incr scaled
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)\s*$} $line -> r c]} {
      set_wire_rc -signal -resistance $r -capacitance [expr {$c * $extraction_cap_scale}]
      incr scaled
    }
  }
  if {$scaled != 7} {
    error "set_repair_rc: scaled $scaled of the platform's 6 signal layers and 1 signal wire"
  }
}

# The timing view leaves the scan enable free, so that repair sees the chains' hold checks, which the
# flops' Liberty ties to SE. Every sign-off mode holds the enable constant, so its own paths, timed at
# the functional clock, are left out here; they would only waste repair on a signal that never switches.
proc read_repair_constraints {sdc} {
  read_sdc $sdc
  set_false_path -from [get_ports scan_en]
}

proc set_repair_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICGx*DC*}
  # The hold delay cells carry the xp67 size, which the line above bars.
  unset_dont_use {HB*xp67_ASAP7*}
}

# Delay cells serve hold repair only. Left free, repair_design buffered wires of up to 40 um with
# HB1xp67 in the symbol partition's ECO stage (28 cells, slews up to 569 ps at SS), and setup there fell
# from -47.1 to -69.7 ps. Hold repair takes only the smallest (see the clock stage).
proc bar_delay_cells {} {
  set_dont_use {HB*xp67_ASAP7*}
}
proc allow_hold_cells {} {
  unset_dont_use {HB1xp67_ASAP7*}
}

# MACRO CLOCK PINS
# Returns {iterm net} for each macro clock pin and takes the pins off their nets, so that the tree
# builder puts them on no macro tree of their own.
proc detach_macro_clock_pins {} {
  set detached {}
  foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
      if {![regexp {^[rw]clk$} [[$iterm getMTerm] getName]]} {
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

# Gives each macro a clock buffer of its own beside its clock pins, fed from the net that feeds the
# nearest leaf buffer of its former net's tree, so that the macro is clocked like the registers
# around it. Hung straight on a leaf, they came 180 ps after the registers, at the end of a long wire.
proc attach_macro_clock_pins {detached buffer_master} {
  set master [[ord::get_db] findMaster $buffer_master]
  set pins_of {}
  foreach pair $detached {
    lassign $pair iterm net
    dict lappend pins_of [[$iterm getInst] getName] $pair
  }
  dict for {name pairs} $pins_of {
    lassign [lindex $pairs 0] iterm net
    lassign [pin_center $iterm] x y
    set feed $net
    set best_distance inf
    foreach leaf [clock_leaf_nets $net] {
      set driver [leaf_driver $leaf]
      if {$driver eq "NULL" || ![is_buffer_or_inverter [$driver getInst]]} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set feed [input_net [$driver getInst]]
        set best_distance $distance
      }
    }
    set buffer [odb::dbInst_create [block] $master clkbuf_macro_$name]
    set clock_net [odb::dbNet_create [block] clknet_macro_$name]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    foreach pair $pairs {
      [lindex $pair 0] connect $clock_net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
  puts "clock: [dict size $pins_of] macros clocked by buffers beside their pins"
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets below net, through the tree's buffers and inverters, that reach a register clock pin.
proc clock_leaf_nets {net} {
  set leaves {}
  set reaches_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer_or_inverter $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend leaves {*}[clock_leaf_nets $next]
      }
    } elseif {[is_register $inst]} {
      set reaches_register 1
    }
  }
  if {$reaches_register} {
    lappend leaves $net
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# REPORTS
# Worst setup at the slow corner and worst hold at the fast one, with their totals.
proc report_corner_slack {file} {
  set stream [open $file a]
  foreach {corner delay} {slow max fast min} {
    set scene [sta::find_scene $corner]
    if {$scene eq "NULL" || $scene eq ""} {
      continue
    }
    set worst [sta::worst_slack_scene $scene $delay]
    set total [sta::total_negative_slack_scene_cmd $scene $delay]
    puts $stream [format "%s %s worst_slack_ps %.1f tns_ps %.1f" $corner $delay \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  }
  close $stream
}

# Clock arrival of the port registers against the mean of all registers, at each corner.
proc report_port_register_skew {file ports} {
  lassign [::clock_arrival::measure clk] name pins means
  # Registers that start or end a port path, through any logic.
  set port_names {}
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to $outputs -startpoints_only -only_cells]] {
    dict set port_names [get_full_name $cell] 1
  }
  set stream [open $file a]
  dict for {corner mean} $means {
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin corners} $pins {
      set instance [sta::get_full_name [$pin instance]]
      if {![dict exists $port_names $instance] || ![dict exists $corners $corner]} {
        continue
      }
      incr count
      set offset [expr {[dict get $corners $corner] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [sta::get_full_name $pin]
      }
    }
    puts $stream [format "%s mean_latency_ps %.1f port_registers %d worst_offset_ps %.1f at %s" $corner \
      [sta::time_sta_ui $mean] $count [sta::time_sta_ui $worst] $worst_pin]
  }
  close $stream
}

# Data ports: the clock, the reset and the scan ports reach every register.
proc signal_ports {} {
  set ports {}
  foreach bterm [[block] getBTerms] {
    set name [port_name $bterm]
    if {![regexp {^(clk|rst|scan_)} $name] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $name
    }
  }
  return $ports
}

# FINISH
proc fill_and_connect {} {
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  check_placement -verbose
}

# Streams the DEF out with klayout, whose technology file is made from the platform's and names the
# LEFs relative to the DEF's folder. The register files ship no layout, so their cells stay empty.
proc stream_gds {level {folder ""}} {
  global platform_dir threshold_flavors macro_masters
  if {$folder eq ""} {
    set folder build/$level
  }
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  set gds_files {}
  foreach flavor $threshold_flavors {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
  }
  foreach master $macro_masters {
    lappend lefs $platform_dir/lef/$master.lef
  }
  exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $folder/klayout.lyt --lef-files {*}$lefs --reference-dir $folder
  exec env GDS_ALLOW_EMPTY=fakeregfile.* klayout -zz -rd design_name=$level -rd in_def=$folder/finish.def \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$folder/finish.gds \
    -rd tech_file=$folder/klayout.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
    >& $folder/logs/stream.log
  puts "streamed $folder/finish.gds"
}

# Writes the partition's Liberty at one corner from extracted parasitics. With several corners loaded,
# every view got the slow corner's clock-to-output.
proc write_partition_view {level corner sdc} {
  global platform_dir
  read_platform
  read_corners [list $corner]
  read_db [stage_file $level finish]
  set_platform_rc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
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
