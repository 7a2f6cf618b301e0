#!/usr/bin/env bash
# ============================================================================
# four_state.sh    Control outputs known after minimum-length resets
# ============================================================================
#
# Usage: scripts/four_state.sh [--netlist] OUT_DIR SOURCE..
# SOURCE is the design of zone_scan, as RTL or as netlists. With --netlist
# the kit's cell models are added and timing checks are off. The simulator
# command comes from SIMULATOR_CMD.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

netlist=0
if [ "${1:-}" = "--netlist" ]; then
  netlist=1
  shift
fi
[ $# -ge 2 ] || { echo "usage: $0 [--netlist] OUT_DIR SOURCE.." >&2; exit 2; }
out=$1
shift

if [ -z "${SIMULATOR_CMD:-}" ]; then
  echo "four_state: SIMULATOR_CMD is not set" >&2
  exit 1
fi
read -r -a simulator <<< "$SIMULATOR_CMD"
command -v "${simulator[0]}" > /dev/null || { echo "four_state: ${simulator[0]} not found" >&2; exit 1; }

mkdir -p "$out"
out=$(cd "$out" && pwd)

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

list=$out/files.f
: > "$list"
options=()
if [ "$netlist" -eq 1 ]; then
  "$root/scripts/scan_shift_models.sh" "$out/models" > "$out/models.log"
  ls "$out"/models/*.v >> "$list"
  options+=(-nospecify)
else
  # The clock gate wrapper holds the kit's ICG, whose model is used as it is
  ls "${FLOW_HOME:?FLOW_HOME is not set}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v \
    | sort | tail -1 >> "$list"
fi
ls "$root"/rtl/macros/*.sv >> "$list"
for source in "$@"; do
  [ -s "$source" ] || { echo "four_state: $source is missing" >&2; exit 1; }
  realpath "$source" >> "$list"
done
echo "$root/tests/four_state_tb.sv" >> "$list"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# A run that hangs ends as a failure (exit 124)
status=0
timeout 600 "${simulator[@]}" -f "$list" --top four_state_tb --seed 1 "${options[@]}" > "$out/simulation.log" 2>&1 \
  || status=$?

grep '^FOUR-STATE\|^ERROR' "$out/simulation.log" | head -24 || true
if [ "$status" -ne 0 ] || ! grep -q '^FOUR-STATE PASS' "$out/simulation.log"; then
  echo "four_state: FAIL (simulator exit $status), see $out/simulation.log" >&2
  exit 1
fi
echo "four_state: PASS"
