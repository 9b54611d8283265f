#!/usr/bin/env bash
# Usage: flow/place_repeat.sh LEVEL RUNS
# Runs LEVEL's placement stage RUNS more times on the build's floorplan, each in a scratch root of its
# own, and fails unless every run writes the build's place.odb byte for byte.
set -euo pipefail
level=$1
runs=$2
here=$(pwd)
reference=build/$level/place.odb
[[ -f $reference && -f build/$level/floorplan.odb ]] || { echo "FAIL place_repeat $level: no placed build"; exit 1; }
expected=$(sha256sum < "$reference" | cut -d' ' -f1)

failed=0
for run in $(seq 1 "$runs"); do
  root=build/place_repeat/$level.$run
  rm -rf "$root"
  mkdir -p "$root/build/$level/logs"
  for folder in flow constraints rtl designs; do
    ln -s "$here/$folder" "$root/$folder"
  done
  ln -s "$here/build/views" "$root/build/views"
  for other in check_partition symbol_partition; do
    [[ $other == "$level" ]] || ln -s "$here/build/$other" "$root/build/$other"
  done
  cp build/$level/synth.v build/$level/floorplan.odb "$root/build/$level/"
  (cd "$root" && LEVEL=$level openroad -no_init -no_splash -exit -threads 4 -log build/$level/logs/place.log \
    flow/$level/place.tcl > /dev/null)
  found=$(sha256sum < "$root/build/$level/place.odb" | cut -d' ' -f1)
  if [[ $found == "$expected" ]]; then
    echo "PASS place_repeat $level run $run: place.odb equals the build's"
  else
    echo "FAIL place_repeat $level run $run: place.odb differs from the build's ($found against $expected)"
    failed=1
  fi
done
exit $failed
