#!/usr/bin/env bash
# RESET DEPTH
# The bench's core_reset run with a full clean codeword decoded after every
# one of the 192 unpaired LLR-beat resets (+clean_every=1), where the bench's
# own run, which sign-off's gate simulation and mutants repeat, decodes one
# after every 32nd. Verilator, zero delay, the RTL with the kit's RAM models
# (rtl/macros) and tb/reset_depth/cells.sv for the two kit cells.
#   tb/reset_depth/run.sh OUT [RTL] [CLEAN_EVERY]
set -euo pipefail

out=${1:-build/reset_depth}   # logs and the compiled bench
rtl=${2:-rtl}                 # a changed copy of rtl/ to test instead
clean_every=${3:-1}

mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/ldpc_decoder.json"))["files"]))')
files=$(for file in $files; do echo "$rtl/${file#rtl/}"; done)
bench=$(python3 -c 'import json,glob; print(" ".join(f for p in json.load(open("designs/ldpc_decoder.json"))["bench"]["files"] for f in sorted(glob.glob(p))))')
for file in tb/reset_depth/cells.sv $rtl/macros/*.v $files $bench; do
  [[ -f $file ]] || { echo "RESET DEPTH FAIL: missing $file"; exit 1; }
done

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module ldpc_decoder_tb --Mdir "$out/obj" -o bench -I$rtl -Itb \
    tb/reset_depth/cells.sv $rtl/macros/*.v $files $bench > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "RESET DEPTH FAIL: Verilator could not build the bench"
  exit 1
fi

# RUN
log=$out/core_reset.log
start=$(date +%s)
"$out/obj/bench" +test=core_reset +clean_every=$clean_every +period_ns=1 > "$log" 2>&1 || true
seconds=$(( $(date +%s) - start ))
last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1 || true)
if [[ $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
  grep '^core_reset:' "$log" || true
  echo "RESET DEPTH PASS: core_reset with a clean codeword after every ${clean_every} reset(s), $seconds s"
else
  grep -m 5 'BENCH FAIL\|ERROR\|%Error\|Assertion failed\|error' "$log" || true
  echo "RESET DEPTH FAIL: core_reset with +clean_every=$clean_every did not pass, see $log"
  exit 1
fi
