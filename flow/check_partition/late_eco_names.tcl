source flow/lib.tcl

# NETLIST NAMES OF THE ECO
# The database holds a netlist name's brackets escaped, as read_verilog writes them. Cells and nets that
# the fifth build's late_eco.tcl made for the added registers kept bare brackets, and sign-off's
# extraction then matched none of their pins (48 nets with no or partial parasitics). late_eco.tcl now
# escapes them when it makes them; this stage escapes any that still carry bare brackets in FROM and
# writes TO, and is a no-op on a database made since.
set eco_dir $::env(ECO_DIR)
set from $::env(FROM)
set to $::env(TO)
read_platform
read_db $eco_dir/$from.odb
proc escaped {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}
set cells 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set new [escaped $name]
  if {$new ne $name} {
    $inst rename $new
    incr cells
  }
}
set nets 0
foreach net [[block] getNets] {
  set name [$net getName]
  set new [escaped $name]
  if {$new ne $name} {
    $net rename $new
    incr nets
  }
}
write_db $eco_dir/$to.odb
set stream [open $eco_dir/reports/late_eco.rpt a]
puts $stream "names: $cells cells and $nets nets given escaped brackets"
close $stream
