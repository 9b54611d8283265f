source flow/lib.tcl
source flow/scan.tcl
source flow/symbol_partition/setup.tcl
source flow/pins/symbol_partition.tcl

load_stage $level floorplan slow $sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICGx*DC*}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1
save_stage $level global_place

# TIE CELLS
# Synthesis leaves one tie cell for each constant, so the macros' write masks formed nets of over a
# thousand pins across the block. Each load gets a tie cell of its own beside it.
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L

# SPARE CELLS
spare_create $spare_pitch clk scan_en

# SCAN CHAINS
set scan_in_ports [lsearch -all -inline $south_order scan_in*]
set scan_out_ports [lsearch -all -inline $south_order scan_out*]
scan_stitch_chains [scan_flops] $scan_in_ports $scan_out_ports $scan_edge
global_connect
check_placed_level

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
mirror_cells
global_connect
check_placement -verbose
spare_fix
save_stage $level place

# REPORTS AND ABSTRACT
report_placed_level $level place
write_abstract_lef -bloat_occupied_layers build/$level/$level.lef
