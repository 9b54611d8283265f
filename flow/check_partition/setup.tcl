set level check_partition

# INPUTS
set netlist build/$level/synth.v
set sdc constraints/$level.func.sdc

# FLOORPLAN
set utilization 0.54
set aspect_ratio 2.0                ;# height over width, pins on the long east edge
set core_margin 1.08
set macro_channel 12.96             ;# between the store and FIFO columns
set macro_halo 2.0
set tap_distance 25
set fence_density 0.5

# PLACEMENT
set placement_density 0.62
set spare_pitch 20.0
set scan_edge east
