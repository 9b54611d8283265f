# Writes the outline, blocks, macros, cells and pins of the loaded layout as boxes in microns and draws
# them into a PNG with KLayout, since the GUI's own save_image writes no file on this machine. Given the
# level's DEF, the picture also shows the level's own signal wires.
proc save_picture {png {def_file ""}} {
  set boxes $png.boxes
  set stream [open $boxes w]
  set die [[ord::get_db_block] getDieArea]
  puts $stream [format "die %.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] \
    [microns [$die xMax]] [microns [$die yMax]]]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind [expr {[$master getHeight] > [dbu 60.0] ? "partition" : "macro"}]
    } elseif {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    } elseif {[$master isSequential]} {
      set kind register
    } else {
      set kind cell
    }
    set box [$inst getBBox]
    puts $stream [format "%s %.3f %.3f %.3f %.3f %s" $kind [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]] [$inst getName]]
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $stream [format "pin %.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] \
          [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
  close $stream
  exec klayout -zz -r flow/ldpc_decoder/picture.py -rd boxes=$boxes -rd png=$png -rd def_file=$def_file
  file delete $boxes
  puts "picture $png"
}
