#!/bin/bash
# ============================================================================
# handoff_check.sh    Hand-off constraints in a chip team's timer
# ============================================================================
# Usage: handoff_check.sh FOLDER MODE_FILE MODE CORNER OUTPUT TIMER...

set -u

folder=$1
mode_file=$2
mode=$3
corner=$4
output=$5
shift 5

mkdir -p "$output"
log=$output/${mode}_$corner.log

# One session a mode and corner
status=0
HANDOFF_DIR=$folder HANDOFF_MODE_SDC=$mode_file HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
  HANDOFF_REPORTS=$output/reports timeout 30m "$@" scripts/handoff_check.tcl > "$log" 2>&1 || status=1

# Messages while the constraints are read
if ! grep -q '^handoff_check: constraints end' "$log"; then
  echo "handoff_check: FAIL $mode $corner: the constraints were never read to their end"
  status=1
fi
messages=$(sed -n '/^handoff_check: constraints begin/,/^handoff_check: constraints end/p' "$log" \
  | grep -v '^handoff_check: ' | grep -Ei 'warning|error' || true)
if [ -n "$messages" ]; then
  echo "handoff_check: FAIL $mode $corner: $(echo "$messages" | wc -l) messages while the constraints were read"
  echo "$messages" | head -5 | sed 's/^/  /'
  status=1
fi

grep -h '^handoff_check:' "$log" | grep -v 'constraints \(begin\|end\)$'
if [ $status -eq 0 ] && ! grep -q "^handoff_check: PASS $mode $corner\$" "$log"; then
  echo "handoff_check: FAIL $mode $corner: no verdict, see $log"
  tail -5 "$log"
  status=1
fi
exit $status
