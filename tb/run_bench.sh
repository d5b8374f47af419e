#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Builds the top-level testbench and runs its tests
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TB_BUILD:-$root/build/tb}
period_ns=${PERIOD_NS:-0.709}
digests_ref=${DIGESTS_REF:-}

# One entry per run; the same list goes into design.json
runs=(
  "+test=workload"
  "+test=hist_repeat"
  "+test=delay"
  "+test=short_runs"
  "+test=snapshot"
  "+test=saturation +hist_preload=FFFFFFFE +hist_preload_ns=10"
  "+test=reset_core"
  "+test=reset_apb"
  "+test=reset_both +verilator+rand+reset+2"
  "+test=frames"
  "+test=alarm"
  "+test=hist_ctrl"
)

# Sources
mkdir -p "$build"
sources=()
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json"); do
  sources+=("$root/$file")
done
sources+=("$root"/sim/models/*.v "$root/tb/mim_top_tb.sv")

# Build
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 6 \
       --top-module mim_top_tb -Mdir "$build/obj" -o mim_top_tb \
       "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "build failed, see $build/build.log"
  exit 1
fi
printf 'build %43s %6.2f s\n' "" "$(echo "$(date +%s.%N) - $start" | bc)"

# Runs, optionally only those whose name contains an argument. Each run's
# stimulus digest goes to digests.txt, and with DIGESTS_REF set it must
# equal the line of that run in the reference file.
passed=0
failed=0
: > "$build/digests.txt"
if [ -n "$digests_ref" ] && [ ! -r "$digests_ref" ]; then
  echo "reference digests $digests_ref not readable"
  exit 1
fi
cd "$root"
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ $# -gt 0 ]; then
    selected=0
    for pattern in "$@"; do
      case "$name" in *"$pattern"*) selected=1 ;; esac
    done
    [ $selected -eq 1 ] || continue
  fi

  log="$build/${name%%,*}.log"
  log=${log/test=/}
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/mim_top_tb" $plusargs +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # The simulator prints its own lines, starting with '- ', after $finish
  last=$(grep -v '^- ' "$log" | tail -n 1)
  digest=$(sed -n 's/^INFO stimulus digest //p' "$log")
  echo "$name $digest" >> "$build/digests.txt"
  problem=""
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    problem="$log"
  elif [ -z "$digest" ]; then
    problem="no stimulus digest in $log"
  elif [ -n "$digests_ref" ] && ! grep -qxF "$name $digest" "$digests_ref"; then
    problem="stimulus digest differs from $digests_ref"
  fi
  if [ -z "$problem" ]; then
    passed=$((passed + 1))
    printf 'PASS  %-48s %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-48s %6.2f s  (%s)\n' "$name" "$seconds" "$problem"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
