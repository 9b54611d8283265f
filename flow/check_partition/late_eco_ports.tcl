source flow/lib.tcl
source flow/route_lib.tcl
source flow/check_partition/setup.tcl

# PORT REGISTERS OF THE ECO
# An added register whose D comes straight from a port is a port register, and stands at its pin as the
# frozen partition's port registers do, in the fence along the pin edge (group pin_edge). late_eco.tcl
# places each added cell at the mean of its neighbours, which put the new pair-offset registers deep
# in their unit: on the fifth build their cfg_word inputs then crossed the partition, hold repair
# strung four HB1 cells along that wire, and setup missed by up to 98 ps at SS on the extracted route.
# On the routed ECO (FROM), each such register moves beside its port into the fence and takes the clock
# net of the nearest frozen register there; only they move in legalization, and their nets lose their
# wires for the detailed route that follows (late_eco_route.tcl writes TO).
set eco_dir $::env(ECO_DIR)
set from $::env(FROM)
set to $::env(TO)
set file $eco_dir/reports/late_eco.rpt
read_platform
read_db $eco_dir/$from.odb

package require json
set stream [open $eco_dir/patch.json]
set patch [json::json2dict [read $stream]]
close $stream
set fence [[block] findGroup pin_edge]
if {$fence eq "NULL"} {
  error "late_eco_ports: the frozen database has no pin_edge fence"
}
set fence_registers {}
foreach inst [$fence getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lappend fence_registers $inst
  }
}

set moved {}
foreach register [dict get $patch registers] {
  if {![dict get $register added] || ![dict exists $register pins D port]} {
    continue
  }
  set name [dict get $register name]
  set port [dict get $register pins D port]
  set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [[block] findInst $name]
  }
  set bterm [[block] findBTerm $port]
  if {$inst eq "NULL" || $bterm eq "NULL"} {
    error "late_eco_ports: port register $name or its port $port not in the database"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {[[[block] getCoreArea] xMax] - [[$inst getMaster] getWidth]}]
  set nearest {}
  set best inf
  foreach other $fence_registers {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect [[$nearest findITerm CLK] getNet]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $fence addInst $inst
  lappend moved $inst
  set stream [open $file a]
  puts $stream "port register: $name beside $port, clocked with [$nearest getName]"
  close $stream
}

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental
set locked {}
foreach inst [[block] getInsts] {
  if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion_ports.rpt
set stream [open $file a]
puts $stream "port registers: [llength $moved] moved into the pin fence, [dict size $changed] nets to route again"
close $stream
write_db $eco_dir/$to.odb
