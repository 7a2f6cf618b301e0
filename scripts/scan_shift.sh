#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh    Scan shift simulation through every chain of a netlist
# ============================================================================
#
# Usage: scripts/scan_shift.sh [--top-ports] OUT_DIR TOP CHAINS NETLIST..
# CHAINS lists the stitch step's chain reports as FILE@OFFSET, separated by
# commas, where OFFSET is the first scan port bit of that report's chains.
# The simulator command comes from SIMULATOR_CMD.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

top_ports=0
if [ "${1:-}" = "--top-ports" ]; then
  top_ports=1
  shift
fi
[ $# -ge 4 ] || { echo "usage: $0 [--top-ports] OUT_DIR TOP CHAINS NETLIST.." >&2; exit 2; }
out=$1
top=$2
chains=$3
shift 3
netlists=("$@")

# Simulator
if [ -z "${SIMULATOR_CMD:-}" ]; then
  echo "scan_shift: SIMULATOR_CMD is not set" >&2
  exit 1
fi
read -r -a simulator <<< "$SIMULATOR_CMD"
command -v "${simulator[0]}" > /dev/null || { echo "scan_shift: ${simulator[0]} not found" >&2; exit 1; }

mkdir -p "$out"
out=$(cd "$out" && pwd)

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# Each report holds a header line per chain and one indented line per flop
plusargs=()
declare -A lengths=()
IFS=',' read -r -a reports <<< "$chains"
for report in "${reports[@]}"; do
  file=${report%@*}
  offset=${report##*@}
  [ -s "$file" ] || { echo "scan_shift: chain report $file is missing" >&2; exit 1; }
  parsed=$(awk -v offset="$offset" '
    /^chain [0-9]+ / {
      if (name != "") { print name, length_given, flops }
      if ($7 != "length" || $8 !~ /^[0-9]+$/) { bad = NR; exit }
      name = $2 + offset; length_given = $8; flops = 0; next
    }
    /^  [^ ]/ { flops++; next }
    { bad = NR; exit }
    END {
      if (bad) { print "unparsed", bad; exit }
      if (name != "") { print name, length_given, flops }
    }' "$file")
  if grep -q '^unparsed' <<< "$parsed" || [ -z "$parsed" ]; then
    echo "scan_shift: $file line $(awk '{print $2}' <<< "$parsed") is not a chain report line" >&2
    exit 1
  fi
  while read -r chain length_given flops; do
    if [ "$length_given" != "$flops" ]; then
      echo "scan_shift: $file chain $((chain - offset)) claims $length_given flops and lists $flops" >&2
      exit 1
    fi
    if [ -n "${lengths[$chain]:-}" ]; then
      echo "scan_shift: scan bit $chain is given twice" >&2
      exit 1
    fi
    lengths[$chain]=$length_given
    plusargs+=("+length$chain=$length_given")
  done <<< "$parsed"
done

width=${#lengths[@]}
for ((chain = 0; chain < width; chain++)); do
  [ -n "${lengths[$chain]:-}" ] || { echo "scan_shift: no report for scan bit $chain" >&2; exit 1; }
done

# ----------------------------------------------------------------------------
# Files and run
# ----------------------------------------------------------------------------

"$root/scripts/scan_shift_models.sh" "$out/models" > "$out/models.log"

list=$out/files.f
ls "$out"/models/*.v > "$list"
ls "$root"/rtl/macros/*.sv >> "$list"
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || { echo "scan_shift: netlist $netlist is missing" >&2; exit 1; }
  realpath "$netlist" >> "$list"
done
echo "$root/tests/scan_shift_tb.sv" >> "$list"

defines=(-D "SCAN_TOP=$top" -D "SCAN_WIDTH=$width")
if [ "$top_ports" -eq 1 ]; then
  defines+=(-D TOP_PORTS)
fi

# A run that hangs ends as a failure (exit 124)
status=0
timeout 1800 "${simulator[@]}" -f "$list" --top scan_shift_tb -nospecify "${defines[@]}" "${plusargs[@]}" \
  > "$out/simulation.log" 2>&1 || status=$?

grep '^SCAN-SHIFT\|^ERROR' "$out/simulation.log" | head -40 || true
if [ "$status" -ne 0 ] || ! grep -q "^SCAN-SHIFT PASS $width chains" "$out/simulation.log"; then
  echo "scan_shift: FAIL on $top (simulator exit $status), see $out/simulation.log" >&2
  exit 1
fi
echo "scan_shift: PASS, $width chains of $top"
