#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mutant=0
old_revision=67ff322
while [ $# -gt 0 ]; do
  case $1 in
    --mutant) mutant=1; shift ;;
    --old) old_revision=$2; shift 2 ;;
    -*) echo "usage: slice_power_gating.sh [--mutant] [--old REVISION] [WORK]" >&2; exit 2 ;;
    *) break ;;
  esac
done
work=${1:-$root/build/formal/slice_power_gating}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# OLD SLICE FROM GIT
git -C "$root" show "$old_revision:rtl/dsp_slice.sv" \
  | sed 's/^module dsp_slice$/module dsp_slice_old/' > "$work/dsp_slice_old.sv"
if [ "$(grep -c '^module dsp_slice_old$' "$work/dsp_slice_old.sv")" != 1 ]; then
  echo "slice_power_gating: module dsp_slice not found at $old_revision" >&2
  exit 1
fi

# NEW SLICE, OR THE MUTANT WITH THE PASS BITS REVERSED
cp "$root/rtl/dsp_slice.sv" "$work/dsp_slice_new.sv"
if [ $mutant = 1 ]; then
  sed -i 's/assign pass_select = {a2_pass, a1_pass, m3_pass, m2_pass};/assign pass_select = {m2_pass, m3_pass, a1_pass, a2_pass};/' "$work/dsp_slice_new.sv"
  if cmp -s "$root/rtl/dsp_slice.sv" "$work/dsp_slice_new.sv"; then
    echo "slice_power_gating: pass_select line not found, no mutant made" >&2
    exit 1
  fi
fi

# RUN
cd "$root"
SLICE_WORK=$work sby -f -j 3 --prefix "$work/slice_power_gating" \
  tests/formal/slice_power_gating.sby prove pdr bmc cover > "$work/sby.log" 2>&1 || true
grep -E 'summary: (successful|counterexample|  failed|  reached|engine_0 .* returned)|DONE' "$work/sby.log" || true

# VERDICT
failed=0
for task in prove pdr bmc cover; do
  status=$(cut -d' ' -f1 "$work/slice_power_gating_$task/status" 2>/dev/null || echo MISSING)
  echo "slice_power_gating: $task $status"
  [ "$status" = PASS ] || failed=1
done

trace=$work/slice_power_gating_bmc/engine_0/trace.vcd
if [ -f "$trace" ]; then
  python3 "$root/tests/formal/trace_table.py" "$trace"
fi

if [ $failed = 1 ]; then
  echo "slice_power_gating: FAIL"
  exit 1
fi
echo "slice_power_gating: PASS"
