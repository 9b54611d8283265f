# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threshold_flavors {R L SL}
set macro_masters {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}
set thread_count 4
set_thread_count $thread_count

proc read_platform {} {
  global platform_dir threshold_flavors macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Corner is slow (SS, 0.63 V, 100 C) or fast (FF). The macros have one typical view each, which
# serves every corner behind the SDC's 10% derate.
proc read_corner {corner} {
  global platform_dir threshold_flavors macro_masters
  source $platform_dir/liberty_suppressions.tcl
  set tag [dict get {slow SS fast FF} $corner]
  foreach flavor $threshold_flavors {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_$date.lib.gz
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty [macro_view $master]
  }
}

# Run-time copies with zero internal energy, else the kit's own view until make has written them.
proc macro_view {master} {
  global platform_dir
  set copy build/views/$master.lib
  if {[file exists $copy]} {
    return $copy
  }
  puts "note: $copy not written yet, reading the kit's view"
  return $platform_dir/lib/NLDM/$master.lib
}

proc set_platform_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc make_platform_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
}

# STAGES
proc stage_file {level stage} {
  return build/$level/$stage.odb
}

proc load_stage {level stage corner sdc} {
  read_platform
  read_corner $corner
  read_db [stage_file $level $stage]
  read_sdc $sdc
  set_platform_rc
}

proc save_stage {level stage} {
  file mkdir build/$level
  write_db [stage_file $level $stage]
  puts "saved [stage_file $level $stage]"
}

proc report_file {level name} {
  file mkdir build/$level/reports
  return build/$level/reports/$name
}

# FLOORPLAN
proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Rounds up to a multiple of step, plus offset.
proc snap_up {value step {offset 0.0}} {
  return [expr {ceil(($value - $offset) / $step - 1e-9) * $step + $offset}]
}

proc snap_down {value step {offset 0.0}} {
  return [expr {floor(($value - $offset) / $step + 1e-9) * $step + $offset}]
}

proc standard_cell_area {} {
  set area 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc macro_instances {} {
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return [lsort -command compare_names $macros]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc macro_area {} {
  set area 0
  foreach inst [macro_instances] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc instances_of {master_name} {
  set found {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Places a column of macros from (x, y) upward, gap apart, each origin on the M4 track pitch so that
# the macro's M4 pins sit on tracks.
proc place_macro_column {macros x y orientation {gap 0.0}} {
  foreach inst $macros {
    set y [snap_up $y 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $gap}]
  }
}

# Port names as the pin order writes them. A netlist with split ports escapes the brackets.
proc port_name {bterm} {
  return [string map {\\ {}} [$bterm getName]]
}

proc find_port {name} {
  foreach bterm [[block] getBTerms] {
    if {[port_name $bterm] eq $name} {
      return $bterm
    }
  }
  error "no port $name"
}

# Pins is a list of {port layer x y}. Edge is the die side the pins sit on.
proc place_edge_pins {pins edge} {
  set length 0.192
  foreach pin $pins {
    lassign $pin port layer x y
    set port [[find_port $port] getName]
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    if {$edge in {east west}} {
      set size [list $length $width]
    } else {
      set size [list $width $length]
    }
    set inward [expr {$length / 2}]
    switch $edge {
      east  { set x [expr {$x - $inward}] }
      west  { set x [expr {$x + $inward}] }
      south { set y [expr {$y + $inward}] }
      north { set y [expr {$y - $inward}] }
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary -placed_status
  }
}

# POWER GRID
# Partitions carry VDD and VSS pins on their M6 straps. M5 straps cross every macro and pick up its
# horizontal M4 supply bars, so no macro depends on core straps that happen to pass over it.
proc partition_power_grid {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}

  pdngen
}

# Stops the flow if a supply shape on M1 to M3 crosses a macro, where it would short the macro's
# obstructions.
proc check_grid_clear_of_macros {} {
  set over_macros 0
  foreach inst [macro_instances] {
    set macro [$inst getBBox]
    foreach name {VDD VSS} {
      foreach swire [[[block] findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] in {M1 M2 M3} &&
              [$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] &&
              [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
            incr over_macros
          }
        }
      }
    }
  }
  if {$over_macros > 0} {
    error "$over_macros supply shapes on M1 to M3 cross a macro"
  }
}

# PORT REGISTERS
proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

proc is_buffer_or_inverter {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Registers that a signal port reaches directly or through buffers and inverters, with those cells.
proc port_registers {ports} {
  set found {}
  foreach port $ports {
    set bterm [find_port $port]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      lappend found {*}[registers_behind $net [expr {[$bterm getIoType] eq "INPUT"}] 3]
    }
  }
  return [lsort -unique -command compare_names $found]
}

# Walks from a port net towards the logic (downstream for an input) over at most depth buffers and
# inverters, and returns the registers reached and the cells on the way.
proc registers_behind {net downstream depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$downstream != [$iterm isInputSignal]} {
      continue
    }
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && [is_buffer_or_inverter $inst]} {
      set next [expr {$downstream ? [output_net $inst] : [input_net $inst]}]
      if {$next ne "NULL"} {
        set behind [registers_behind $next $downstream [expr {$depth - 1}]]
        if {[llength $behind] > 0} {
          lappend found $inst {*}$behind
        }
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Fences the port registers of one edge into a strip along it. A density-spreading placer would
# otherwise pull them towards their fan-in and fan-out, off the pins.
proc fence_port_registers {name box insts} {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "fence $name: [llength $insts] cells in [format {%.2f %.2f %.2f %.2f} $x0 $y0 $x1 $y1]"
}

# Width of a strip of the given length that holds the cells at the given density.
proc strip_depth {insts length density} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [expr {$area / $density / $length}]
}

# REPORTS
proc report_placed_level {level stage} {
  set file [report_file $level $stage.rpt]
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cells 0
  set slvt 0
  set cell_area 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set utilization [expr {100.0 * ($cell_area + [macro_area]) / $core_area}]

  set stream [open $file w]
  puts $stream "level $level stage $stage"
  puts $stream [format "core_area_um2 %.1f" $core_area]
  puts $stream [format "cell_area_um2 %.1f" $cell_area]
  puts $stream [format "macro_area_um2 %.1f" [macro_area]]
  puts $stream [format "utilization_pct %.1f" $utilization]
  puts $stream "cells $cells"
  puts $stream [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
  close $stream
  puts [exec cat $file]
}

# PLACEMENT CHECKS
# Stops the flow on an unconstrained endpoint, a register without a clock, an
# illegal macro or a supply pin left off its net, so CI fails at global placement.
proc check_placed_level {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "check_setup: unconstrained endpoints, unclocked registers, loops or bad generated clocks"
  }

  set core [[block] getCoreArea]
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      error "macro [$inst getName] is turned to [$inst getOrient]"
    }
  }

  set unconnected 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
        if {$unconnected <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins meet no net"
  }
}

# MIRRORING
# optimize_mirroring takes its nets in the order of a hash map keyed by their addresses, so nets of equal
# length come in a different order from run to run, and the top's placement once mirrored one flop the
# other way. This pass takes the cells by name and mirrors one where that shortens its nets.
proc mirror_cells {} {
  set flip {R0 MY MY R0 MX R180 R180 MX}
  set cells {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$inst isFixed]} {
      continue
    }
    lappend cells [list [$inst getName] $inst]
  }
  set sizes {}
  set mirrored 0
  set signal_nets [lsearch -all -inline -not [lmap net [[block] getNets] {
    expr {[$net getSigType] eq "SIGNAL" ? $net : ""}
  }] ""]
  set start_length [nets_half_perimeter $signal_nets]
  foreach entry [lsort -index 0 $cells] {
    set inst [lindex $entry 1]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set name [$net getName]
      if {![dict exists $sizes $name]} {
        dict set sizes $name [llength [$net getITerms]]
      }
      if {[dict get $sizes $name] <= 100} {
        dict set nets $name $net
      }
    }
    if {[dict size $nets] == 0} {
      continue
    }
    set before [nets_half_perimeter [dict values $nets]]
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $flip $orient]
    set after [nets_half_perimeter [dict values $nets]]
    if {$after < $before} {
      incr mirrored
    } else {
      $inst setLocationOrient $orient
    }
  }
  set end_length [nets_half_perimeter $signal_nets]
  puts [format "mirroring: %d of %d cells mirrored, half perimeter %.1f to %.1f um (%+.2f%%)" $mirrored \
    [llength $cells] [microns $start_length] [microns $end_length] [expr {100.0 * ($end_length - $start_length) / $start_length}]]
}

proc nets_half_perimeter {nets} {
  set length 0
  foreach net $nets {
    set box [$net getTermBBox]
    incr length [expr {[$box dx] + [$box dy]}]
  }
  return $length
}

source flow/spares.tcl
