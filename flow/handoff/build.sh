#!/usr/bin/env bash
# Hand-off views of one design, frozen or eco, in build/handoff/DESIGN: for each level its database,
# GDS, LEF, Liberty at every corner, netlist, SPEF at every corner, SDC for each mode, the port budgets
# (partitions), the pin order and the spare cells, and MANIFEST.txt, a plain list of what is there. Every file comes
# from the finished levels and their sign-off runs, which must exist; a missing one stops the build.
set -euo pipefail
design=$1
threads=${NUM_THREADS:-4}
out=build/handoff/$design
case $design in
  frozen) check_dir=build/check_partition; check_signoff=build/signoff/check_partition
          top_dir=build/ldpc_decoder; top_signoff=build/signoff/ldpc_decoder ;;
  eco)    check_dir=build/check_partition_eco; check_signoff=build/signoff/check_partition_eco
          top_dir=build/ldpc_decoder_eco; top_signoff=build/signoff/ldpc_decoder_eco ;;
  *) echo "handoff: design is frozen or eco, not $design"; exit 1 ;;
esac
rm -rf "$out"
mkdir -p "$out"

# The top reads the partitions' views of this design from a folder of links.
abstracts=$out/.abstracts
mkdir -p "$abstracts"
ln -s "$PWD/$check_dir" "$abstracts/check_partition"
ln -s "$PWD/build/symbol_partition" "$abstracts/symbol_partition"

session() {
  openroad -no_init -no_splash -exit -threads "$threads" -log "$1" flow/handoff/views.tcl > /dev/null
}

for level in check_partition symbol_partition ldpc_decoder; do
  case $level in
    check_partition) dir=$check_dir; signoff_dir=$check_signoff ;;
    symbol_partition) dir=build/symbol_partition; signoff_dir=build/signoff/symbol_partition ;;
    ldpc_decoder) dir=$top_dir; signoff_dir=$top_signoff ;;
  esac
  level_out=$out/$level
  mkdir -p "$level_out/logs"
  lef=$dir/$level.lef
  [[ $level == ldpc_decoder ]] && lef=build/ldpc_decoder/ldpc_decoder.lef
  for file in "$dir/finish.odb" "$dir/finish.gds" "$dir/finish.v" "$lef" \
      "$signoff_dir/parasitics/SS.spef" "$signoff_dir/parasitics/TT.spef" "$signoff_dir/parasitics/FF.spef"; do
    [[ -f $file ]] || { echo "handoff: missing $file"; exit 1; }
  done
  cp "$dir/finish.odb" "$level_out/$level.odb"
  cp "$dir/finish.gds" "$level_out/$level.gds"
  cp "$dir/finish.v" "$level_out/$level.v"
  cp "$lef" "$level_out/$level.lef"
  for pair in slow:SS typical:TT fast:FF; do
    cp "$signoff_dir/parasitics/${pair#*:}.spef" "$level_out/${level}_${pair%%:*}.spef"
  done
  export LEVEL=$level DATABASE=$dir/finish.odb SPEF_DIR=$signoff_dir/parasitics OUT=$level_out FLOW_ABSTRACTS=$abstracts
  if [[ $level == ldpc_decoder ]]; then
    for corner in slow typical fast; do
      TASK=liberty CORNER=$corner session "$level_out/logs/liberty.$corner.log"
    done
  else
    for corner in slow typical fast; do
      [[ -f $dir/${level}_$corner.lib ]] || { echo "handoff: missing $dir/${level}_$corner.lib"; exit 1; }
      cp "$dir/${level}_$corner.lib" "$level_out/"
    done
  fi
  for mode in func shift; do
    TASK=sdc MODE=$mode session "$level_out/logs/sdc.$mode.log"
  done
  TASK=pins session "$level_out/logs/pins.log"
  LEVEL=$level REPORT=$level_out/$level.spares.tsv openroad -no_init -no_splash -exit -threads "$threads" \
    -log "$level_out/logs/spares.log" flow/spares_check.tcl > /dev/null
  if [[ $level != ldpc_decoder ]]; then
    { echo "# Port budgets of $level in func mode: the external delays of every port, counted from the"
      echo "# reference register nearest the partition's mean clock arrival; from $level.func.sdc"
      grep -E '^(set_input_delay|set_output_delay)' "$level_out/$level.func.sdc"; } > "$level_out/$level.budgets.sdc"
  fi
done
rm -rf "$abstracts"

describe() {
  case $1 in
    *.odb) echo "OpenROAD database of the finished level" ;;
    *.gds) echo "layout, the level's cells and wires (register files have no layout in the kit)" ;;
    *.lef) echo "abstract: outline, pins and blockages" ;;
    *_slow.lib|*_typical.lib|*_fast.lib) echo "timing model at the corner in its name" ;;
    *.v) echo "gate netlist of the finished level" ;;
    *_slow.spef|*_typical.spef|*_fast.spef) echo "sign-off's extracted wires at the corner in its name" ;;
    *.func.sdc) echo "functional-mode constraints, budgets resolved" ;;
    *.shift.sdc) echo "scan shift constraints, budgets resolved" ;;
    *.budgets.sdc) echo "port budgets of the partition (func)" ;;
    *.pins.tsv) echo "pin order: each port's edge, layer and position" ;;
    *.spares.tsv) echo "spare cells: each one's cluster, master, position and orientation" ;;
    *.log) echo "log of the session that wrote a view" ;;
    *) echo "" ;;
  esac
}
{
  echo "Hand-off of the $design design, written by flow/handoff/build.sh from the finished levels and their sign-off runs."
  echo "check_partition from $check_dir ($check_signoff), symbol_partition from build/symbol_partition, ldpc_decoder from $top_dir ($top_signoff)."
  echo
  (cd "$out" && find . -type f ! -name MANIFEST.txt | sort) | while read -r file; do
    printf '%-44s %12s  %s\n' "${file#./}" "$(stat -c %s "$out/$file")" "$(describe "$file")"
  done
} > "$out/MANIFEST.txt"
echo "handoff: $out ($(grep -c '' "$out/MANIFEST.txt") lines in MANIFEST.txt)"
