#!/usr/bin/env bash
# ============================================================================
# run_bench.sh    Build the testbench once and run every run
# ============================================================================

# usage: scripts/run_bench.sh [--simulator] [TEST...]
# TEST picks runs by their +test name (workload, latency, ...); default all.
# BENCH_JOBS sets the build threads (default 3).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

mode=verilator
picked=()
for arg in "$@"; do
  case "$arg" in
    --simulator) mode=simulator ;;
    -*) echo "usage: $0 [--simulator] [TEST...]" >&2; exit 2 ;;
    *) picked+=("$arg") ;;
  esac
done
jobs=${BENCH_JOBS:-3}

# Runs of the bench, one per line
runs=(
  "+test=workload"
  "+test=latency"
  "+test=width8"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=skips"
  "+test=errors"
  "+test=pages"
  "+test=core_reset"
  "+test=fabric_reset"
  "+test=both_resets"
  "+test=registers"
  "+test=overlong"
  "+test=held_header_completes"
  "+test=held_header_lower"
  "+test=close_fabric_reset"
  "+test=quiet_start_fabric_reset"
  "+test=start_core_reset"
  "+test=stale_before_fetch"
  "+test=stale_at_presentation"
)

# Selection
if [ ${#picked[@]} -gt 0 ]; then
  all=("${runs[@]}")
  runs=()
  for args in "${all[@]}"; do
    for test in "${picked[@]}"; do
      case "$args" in
        "+test=$test"|"+test=$test "*) runs+=("$args") ;;
      esac
    done
  done
  if [ ${#runs[@]} -eq 0 ]; then
    echo "no run matches: ${picked[*]}" >&2
    exit 2
  fi
fi

build=build/bench
mkdir -p "$build/logs"

# Build
if [ "$mode" = verilator ]; then
  command -v verilator > /dev/null || { echo "verilator not found" >&2; exit 1; }
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
    --top-module zone_scan_tb -f tb/files.f \
    --Mdir "$build/obj" -o zone_scan_tb > "$build/logs/build.log" 2>&1 \
    || { tail -40 "$build/logs/build.log"; echo "bench build failed" >&2; exit 1; }
else
  # tools/tools.mk provides the simulator's command
  if [ -z "${SIMULATOR_CMD:-}" ]; then
    echo "SIMULATOR_CMD is not set (tools/tools.mk provides the simulator command)" >&2
    exit 1
  fi
fi

# Runs
failures=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  log="$build/logs/$mode.$name.log"
  seed=$(echo "$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  start=$(date +%s%N)
  if [ "$mode" = verilator ]; then
    # shellcheck disable=SC2086
    "$build/obj/zone_scan_tb" $args +period_ns=1 > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    $SIMULATOR_CMD -f tb/files.f --top zone_scan_tb --seed "${seed:-1}" $args +period_ns=1 > "$log" 2>&1
  fi
  status=$?
  end=$(date +%s%N)

  # The simulators' own trailer lines start with "- "
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -1)
  tenths=$(( (end - start) / 100000000 ))
  printf '%-28s %4d.%d s  %s\n' "$name" $((tenths / 10)) $((tenths % 10)) "$last"
  grep '^FIGURE ' "$log" | sed 's/^/    /'
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failures=$((failures + 1))
  elif [ "$mode" = simulator ] && [ $status -ne 0 ]; then
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "$failures of ${#runs[@]} runs failed"
  exit 1
fi
echo "all ${#runs[@]} runs passed"
