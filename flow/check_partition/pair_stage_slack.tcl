source flow/lib.tcl
source flow/route_lib.tcl
source flow/check_partition/setup.tcl

# Setup slack of the stage after the pair minimum register in both merge trees of each unit, on the
# database's extracted wires (the ECO stage's eco.spef, flow/partition/extract.tcl) at the slow corner
# alone. The pair offset's adder goes into this stage by ECO, so the frozen database must keep 350 ps
# there (RESERVE_PS); the ECO database must keep a positive slack (RESERVE_PS=0).
# Before the fifth build this script extracted again without the via resistances that extract.tcl
# sets, so every via was 0 ohm and the slack read high.
set frozen_dir $::env(FROZEN_DIR)
set reserve_ps [expr {[info exists ::env(RESERVE_PS)] ? $::env(RESERVE_PS) : 350.0}]
read_platform
read_corners {slow}
read_db $frozen_dir/finish.odb
read_spef $frozen_dir/eco.spef
set ::clock_tree_built 1
read_sdc constraints/$level.view.sdc

file mkdir build/eco
set file [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/eco/pair_stage_slack.rpt"}]
set stream [open $file w]
puts $stream "database $frozen_dir/finish.odb, corner slow, extracted parasitics"
set missed 0
foreach unit {0 1} {
  foreach tree {input output} {
    set registers [get_cells -quiet "g_unit?$unit?.u_unit.u_${tree}_tree.pair_min_q*"]
    if {[llength $registers] != 90} {
      close $stream
      error "unit $unit $tree tree: [llength $registers] pair minimum registers, not 90"
    }
    set paths [find_timing_paths -from $registers -to [all_registers -data_pins] -path_delay max -group_path_count 1]
    if {[llength $paths] != 1} {
      close $stream
      error "unit $unit $tree tree: no timed path from the pair minimum registers"
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack]}]
    set verdict [expr {$slack >= $reserve_ps ? "met" : "MISSED"}]
    if {$slack < $reserve_ps} {
      incr missed
    }
    puts $stream [format "unit %d %s tree: worst slack %.1f ps from %s to %s, reserve %.0f ps, %s" $unit $tree \
      $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      $reserve_ps $verdict]
  }
}
close $stream
puts [exec cat $file]
if {$missed > 0} {
  error "$missed merge trees keep less than $reserve_ps ps after the pair minimum"
}
