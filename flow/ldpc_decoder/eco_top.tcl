source flow/lib.tcl
source flow/route_lib.tcl
source flow/ldpc_decoder/lib.tcl
# No timing here: the partitions' views are not read.
set corners {}
source flow/ldpc_decoder/setup.tcl

# THE TOP WITH THE ECO PARTITION
# The frozen top's finished layout, read back from its DEF with the ECO partition's abstract in place of
# the frozen one, and streamed with the ECO partition's layout: netlist, placement, routing and supply
# straps are the frozen top's. The ECO keeps the partition's pins, pin order and outline; its abstract
# differs from the frozen one only in the extent of the bloated obstructions (M1 to M6 and the implant
# layers reach 48 nm further towards the partition's local west edge and 36 nm towards its south edge,
# which face the die edge in all four places). FLOW_ABSTRACTS names a folder whose check_partition is
# the ECO's; OUT is the output folder.
set out $::env(OUT)
file mkdir $out/logs

# A DEF holds no core area, and one read back takes it from the rows, which stand only south of the
# symbol partition: the frozen top's core is taken from its database in a session of its own.
set core_file $out/logs/core.txt
exec -ignorestderr openroad -no_init -no_splash -exit -log $out/logs/core.log flow/ldpc_decoder/eco_top_core.tcl \
  > /dev/null
set stream [open $core_file]
set core [string trim [read $stream]]
close $stream

read_platform
foreach partition $partitions {
  read_lef $abstracts/$partition/$partition.lef
}
read_def build/$level/finish.def
[ord::get_db_block] setCoreArea [odb::new_Rect {*}$core]
spare_hold_all
write_db $out/finish.odb
write_def $out/finish.def
file copy -force build/$level/finish.v $out/finish.v
set partition_lefs [lmap partition $partitions {file join $abstracts $partition $partition.lef}]
set partition_gds [lmap partition $partitions {file join $abstracts $partition finish.gds}]
stream_gds $level $out $partition_lefs $partition_gds
puts "wrote $out/finish.odb and $out/finish.gds"
