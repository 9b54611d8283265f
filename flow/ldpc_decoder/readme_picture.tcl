# The finished top as the README shows it: partitions, macros, the top's cells and pins, and the top's own
# signal wires from its DEF, without the supply mesh that covers everything in the GDS.
source flow/lib.tcl
source flow/ldpc_decoder/picture.tcl
read_db build/ldpc_decoder/finish.odb
save_picture $::env(PNG) build/ldpc_decoder/finish.def
