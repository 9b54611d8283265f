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
# A port's net carries the port's own name, brackets bare, as the database holds bus bits of ports;
# renamed, it no longer meets its port in the written netlist (on the fifth build 220 inputs read
# as unread and 220 nets as undriven at sign-off). Those nets get their port's name back.
foreach net [[block] getNets] {
  set name [$net getName]
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set new [[lindex $bterms 0] getName]
    if {$new ne $name} {
      $net rename $new
      incr nets
    }
    continue
  }
  set new [escaped $name]
  if {$new ne $name} {
    $net rename $new
    incr nets
  }
}
write_db $eco_dir/$to.odb
set stream [open $eco_dir/reports/late_eco.rpt a]
puts $stream "names: $cells cells and $nets nets renamed (escaped brackets, port nets by their port)"
close $stream
