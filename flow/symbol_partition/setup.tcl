set level symbol_partition

# INPUTS
set netlist build/$level/synth.v
set sdc constraints/$level.func.sdc

# FLOORPLAN
set utilization 0.48
set aspect_ratio 2.0                ;# height over width, check-node pins on both long edges
set core_margin 1.08
set macro_channel 10.8              ;# between facing macro columns
set macro_row_gap 4.8               ;# between macro rows: 100 M4 and 133 M2 tracks across the block
set macro_halo 2.0
set tap_distance 25
set fence_density 0.5

# PLACEMENT
set placement_density 0.6
set spare_pitch 18.0             ;# at 20 um the grid meets the macro columns, and 10 clusters remain
set scan_edge south
