#!/usr/bin/env bash
# ============================================================================
# scan_shift_models.sh    Kit cell models of every threshold flavour
# ============================================================================
#
# Usage: scripts/scan_shift_models.sh OUT_DIR
# The kit ships RVT models only. The LVT and SLVT copies differ in the cell
# names alone. Every flop and latch output gets 50 ps, because in a
# zero-delay netlist a flop behind a clock gate can sample its neighbour's
# new value.

set -euo pipefail

out=${1:?usage: $0 OUT_DIR}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

count=0
for group in AO INVBUF OA SEQ SIMPLE; do
  source_file=$(ls "$models"/asap7sc7p5t_"$group"_RVT_TT_*.v 2> /dev/null | sort | tail -1)
  [ -n "$source_file" ] || { echo "scan_shift_models: no $group model in $models" >&2; exit 1; }
  for flavour in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.05 (\2, \3);/' \
        "$source_file" > "$out/${group}_$flavour.v"
    count=$((count + 1))
  done
done

# Taps, fillers and decaps have no pins
[ -f "$models/empty.v" ] || { echo "scan_shift_models: no empty.v in $models" >&2; exit 1; }
for flavour in R L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$models/empty.v" > "$out/EMPTY_$flavour.v"
  count=$((count + 1))
done

delayed=$(grep -c 'buf #0.05' "$out/SEQ_R.v" || true)
[ "$delayed" -gt 0 ] || { echo "scan_shift_models: no flop output found to delay" >&2; exit 1; }
echo "scan_shift_models: $count files, $delayed flop and latch outputs delayed per flavour"
