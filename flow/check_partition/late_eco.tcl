source flow/lib.tcl
source flow/route_lib.tcl
source flow/check_partition/setup.tcl
package require json

set frozen_dir $::env(FROZEN_DIR)
set eco_dir $::env(ECO_DIR)
set file $eco_dir/reports/late_eco.rpt
file mkdir $eco_dir/reports
set stream [open $file w]
close $stream

proc note {text} {
  global file
  set stream [open $file a]
  puts $stream $text
  close $stream
  puts $text
}

# Finds a database object by a netlist name, whose brackets the database holds escaped.
proc find_instance {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "late_eco: instance $name not in the frozen database"
  }
  return $inst
}

# The database holds a netlist name's brackets escaped, as read_verilog writes them; a name made here
# with bare brackets no longer matches its cell or net in a SPEF or in OpenSTA (on the fifth build,
# 48 nets of the added registers read no parasitics at sign-off).
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "late_eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# SCRATCH ROOT
# The frozen flow's extraction, ECO check and finish stages run in a root of their own, whose
# build/check_partition is the ECO's folder, so that they read and write the ECO's databases and
# views under the partition's name.
set root $eco_dir/root
file delete -force $root
file mkdir $root/build
foreach folder {flow constraints} {
  file link -symbolic $root/$folder [file normalize $folder]
}
file link -symbolic $root/build/views [file normalize build/views]
file link -symbolic $root/build/$level ../..

# FROZEN DATABASE
file copy -force $frozen_dir/finish.odb $eco_dir/frozen.odb
read_platform
read_db $eco_dir/frozen.odb

set frozen_cells {}
foreach inst [[block] getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set frozen_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set die [[block] getDieArea]
set die_before [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
note "frozen database $frozen_dir/finish.odb: [dict size $frozen_cells] cells without fill"

remove_fillers
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# PATCH
# Built from the patch of flow/eco_patch.py: new gates and nets from the changed netlist, and
# registers, clock gates and ports of the frozen database at their edge.
set stream [open $eco_dir/patch.json]
set patch [json::json2dict [read $stream]]
close $stream

set eco_nets {}
set reached {}
proc patch_net {reference} {
  global eco_nets reached
  if {[dict exists $reference net]} {
    set name [dict get $reference net]
    if {![dict exists $eco_nets $name]} {
      dict set eco_nets $name [odb::dbNet_create [block] [db_name $name]]
    }
    return [dict get $eco_nets $name]
  }
  if {[dict exists $reference port]} {
    set port [dict get $reference port]
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} {
      error "late_eco: port $port not in the frozen database"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] $port]
      $bterm connect $net
    }
    dict set reached [$net getName] $net
    return $net
  }
  if {[dict exists $reference clock_of]} {
    set iterm [find_iterm [find_instance [dict get $reference clock_of]] [dict get $reference pin]]
  } else {
    set iterm [find_iterm [find_instance [dict get $reference instance]] [dict get $reference pin]]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] eco_net_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
    $iterm connect $net
  }
  dict set reached [$net getName] $net
  return $net
}

# Registers: the added ones are created, the changed ones lose their old input nets.
set added {}
set added_registers {}
set old_nets {}
set changed_registers 0
foreach register [dict get $patch registers] {
  set name [dict get $register name]
  if {[dict get $register added]} {
    # An added register takes the scan twin of its flop, as the frozen flow's scan_swap_flops gives
    # every flop, and joins a chain once it is placed (SCAN below).
    set master_name [dict get $register master]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
      error "late_eco: added register $name is a $master_name, which has no scan twin"
    }
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set inst [odb::dbInst_create [block] $master [db_name $name]]
    lappend added $inst
    lappend added_registers $inst
  } else {
    set inst [find_instance $name]
    incr changed_registers
  }
  dict for {pin reference} [dict get $register pins] {
    set iterm [find_iterm $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend old_nets $old
    }
    $iterm connect [patch_net $reference]
  }
}

foreach cell [dict get $patch cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "late_eco: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create [block] $master [db_name [dict get $cell name]]]
  lappend added $inst
  dict for {pin reference} [dict get $cell pins] {
    [find_iterm $inst $pin] connect [patch_net $reference]
  }
}
note "patch: [llength $added] cells added ([expr {[llength $added] - [llength [dict get $patch cells]]}] registers),\
 $changed_registers registers with new inputs, [dict size $eco_nets] nets added"

# SWEEP
# Gates left without a load, back from the changed registers' old input nets, are removed. The sweep
# keeps to those cones, and a dont_touch cell (every spare) is never removed, though a spare's output
# is open. Nets that lost a load keep a wire to the removed pin, so they are routed again too.
# The work list holds names, since a net can be reached twice and may be gone by then.
# Empty nets go only after incremental routing, which keeps a list of the nets that it must route.
set removed 0
set removed_names {}
set touched {}
set empty {}
set work {}
foreach net $old_nets {
  lappend work [$net getName]
}
while {[llength $work] > 0} {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  set net [[block] findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {$loads > 0} {
    dict set touched $name 1
    continue
  }
  set kept 0
  foreach iterm $drivers {
    set inst [$iterm getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      set kept 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend work [[$input getNet] getName]
      }
    }
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
    incr removed
  }
  if {!$kept && [llength [$net getITerms]] == 0} {
    dict unset touched $name
    lappend empty $name
  } else {
    dict set touched $name 1
  }
}
note "sweep: $removed cells removed"
# The removed cells, one a line, for the sign-off configuration's [frozen] except list
# (flow/eco_except.py writes it from this file).
set stream [open $eco_dir/reports/removed_cells.txt w]
puts $stream [join [lsort $removed_names] \n]
close $stream

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of its neighbours, with the frozen cells fixed, after a few rounds
# of averaging. Legalization then moves only the new cells.
set neighbours_of {}
foreach inst $added {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend neighbours [$other getInst]
      }
    }
  }
  dict set neighbours_of $inst $neighbours
}
set core [[block] getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set new {}
foreach inst $added {
  dict set new $inst $center
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set x 0.0
    set y 0.0
    set count 0
    foreach other [dict get $neighbours_of $inst] {
      if {[dict exists $new $other]} {
        lassign [dict get $new $other] ox oy
      } else {
        lassign [$other getLocation] ox oy
      }
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
    if {$count > 0} {
      dict set new $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $new $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [[block] getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set displacement 0.0
foreach inst $added {
  lassign [dict get $new $inst] x y
  lassign [$inst getLocation] lx ly
  set displacement [expr {max($displacement, abs($lx - $x) + abs($ly - $y))}]
}
note "placement: largest move in legalization [format %.1f [microns $displacement]] um"

# SCAN
# Each added register goes into the chain just ahead of the frozen scan flop nearest to it: it takes
# that flop's scan input net and scan enable net, and its QN drives that flop's SI. A chain that
# takes one gets one flop longer and one inversion more (SDFH has only QN); make scan_shift reads
# both from the final netlist.
set scan_nets {}
set frozen_scan_flops {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $frozen_cells [$inst getName]]} {
    lappend frozen_scan_flops $inst
  }
}
foreach inst $added_registers {
  lassign [$inst getLocation] x y
  set nearest {}
  set best inf
  foreach flop $frozen_scan_flops {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  set si [$nearest findITerm SI]
  set chain_net [$si getNet]
  set enable_net [[$nearest findITerm SE] getNet]
  if {$chain_net eq "NULL" || $enable_net eq "NULL"} {
    error "late_eco: scan flop [$nearest getName] has no chain or enable net"
  }
  $si disconnect
  [$inst findITerm SI] connect $chain_net
  [$inst findITerm SE] connect $enable_net
  $si connect [[$inst findITerm QN] getNet]
  foreach net [list $chain_net $enable_net [[$inst findITerm QN] getNet]] {
    dict set scan_nets [$net getName] $net
  }
  note "scan: [$inst getName] ahead of [$nearest getName], [format %.1f [microns $best]] um away"
}

# WIRES OF CHANGED NETS
set rerouted {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $reached {
  dict set rerouted $name $net
}
dict for {name net} $scan_nets {
  dict set rerouted $name $net
}
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net ne "NULL"} {
    dict set rerouted $name $net
  }
}
foreach net [dict values $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion_eco.rpt
foreach name [lsort -unique $empty] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
note "routing: [dict size $rerouted] nets routed again, [llength [lsort -unique $empty]] empty nets removed"

# FROZEN EDGES
# Outline and macros must stay as the frozen partition has them, since the top places four copies.
set die [[block] getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $die_before} {
  error "late_eco: the die area has changed"
}
foreach inst [macro_instances] {
  if {[lindex [dict get $frozen_cells [$inst getName]] 1] ne [$inst getLocation]} {
    error "late_eco: macro [$inst getName] has moved"
  }
}
write_db $eco_dir/placed.odb
