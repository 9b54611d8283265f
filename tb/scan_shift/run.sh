#!/usr/bin/env bash
set -euo pipefail

level=$1       # design to shift
out=$2         # build folder of the check
shift 2        # netlists, the level's own first and then its blocks'
netlists=("$@")
kit=${FLOW_HOME:?is not set}/platforms/asap7/verilog/stdcell
work=$out/$level
mkdir -p "$work"
rm -f "$work/chains.svh" "$work/instance.svh" "$work/scan_shift.vvp" "$work/shift.log"

for netlist in "${netlists[@]}"; do
  [[ -f $netlist ]] || { echo "SCAN SHIFT FAIL $level: missing netlist $netlist"; exit 1; }
done
echo "scan shift $level: ${netlists[*]}"

# CELL MODELS
# The kit gives Verilog for RVT only, so each flavour gets a renamed copy. Every flop output gets 10 ps,
# so that a flop behind a deeper clock branch cannot sample its neighbour's new value in the same step.
cells=$out/cells
mkdir -p "$cells"
models=()
for flavour in R L SL; do
  for group in INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 empty; do
    source_file=$kit/asap7sc7p5t_$group.v
    [[ $group == empty ]] && source_file=$kit/empty.v
    [[ -f $source_file ]] || { echo "SCAN SHIFT FAIL $level: missing $source_file"; exit 1; }
    copy=$cells/${group%%_*}_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' "$source_file" > "$copy"
    models+=("$copy")
  done
done
outputs=$(grep -c '^\s*buf (QN\?,' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" || true)
delayed=$(grep -c '^\s*buf #(0.01) (QN\?,' "$cells/SEQ_L.v" || true)
if [[ $outputs == 0 || $delayed != "$outputs" ]]; then
  echo "SCAN SHIFT FAIL $level: $delayed of $outputs flop outputs in the kit's models got a delay"
  exit 1
fi

# CHAINS
if python3 tb/scan_shift/chains.py --top "$level" --out "$work" "${netlists[@]}" | tee "$work/chains.txt"; then
  traced=1
else
  traced=0
  [[ -f $work/chains.svh && -f $work/instance.svh ]] || { echo "SCAN SHIFT FAIL $level: no chains traced"; exit 1; }
fi

# BUILD
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
    tb/scan_shift/scan_shift_tb.sv "${models[@]}" rtl/macros/*.v "${netlists[@]}" > "$work/build.log" 2>&1; then
  grep -i -m 20 'error' "$work/build.log" || true
  echo "SCAN SHIFT FAIL $level: Icarus could not build the bench, see $work/build.log"
  exit 1
fi

# SHIFT
start=$SECONDS
status=0
vvp -n "$work/scan_shift.vvp" > "$work/shift.log" 2>&1 || status=$?
grep -E '^(chain|  scan_out|SCAN SHIFT)' "$work/shift.log" || true
echo "simulation: $((SECONDS - start)) s"
if [[ $status != 0 ]] || ! grep -q '^SCAN SHIFT PASS' "$work/shift.log" || grep -q '^SCAN SHIFT FAIL' "$work/shift.log"; then
  echo "SCAN SHIFT FAIL $level: see $work/shift.log"
  exit 1
fi
if [[ $traced == 0 ]]; then
  echo "SCAN SHIFT FAIL $level: the chain trace failed, see $work/chains.txt"
  exit 1
fi
echo "SCAN SHIFT PASS $level"
