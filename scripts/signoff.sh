#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs the sign-off command on each and then the
# project's own sign-off scripts. Goes on after a failure and ends with a count.
set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-4}
TILE_RESULTS=build/dsp_tile/results/asap7/dsp_tile/base
TILE_REPORTS=build/dsp_tile/reports/asap7/dsp_tile/base
SEGMENT_RESULTS=build/dsp_segment/results/asap7/dsp_segment/base
SEGMENT_REPORTS=build/dsp_segment/reports/asap7/dsp_segment/base
OPENROAD_PYTHON="openroad -python -exit -no_splash"

STEPS=build/signoff_logs/steps
rm -rf "$STEPS"
mkdir -p "$STEPS"

# Each step leaves its log and exit code in $STEPS, so that steps can run side
# by side and are counted at the end.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: start"
    "$@" > "$STEPS/$name.log" 2>&1
    local code=$?
    echo "$code" > "$STEPS/$name.rc"
    echo "=== $name: $([ "$code" -eq 0 ] && echo pass || echo FAIL) ($((SECONDS - start)) s)"
    tail -n 3 "$STEPS/$name.log" | sed "s/^/    $name | /"
}

# Exit 0 also comes with SIGNOFF OPEN and PARTIAL, so the verdict line is read.
signed_off() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    [ "${PIPESTATUS[0]}" -eq 0 ] && grep -Eq '^SIGNOFF PASS' "$log"
}

# TILE
step tile-flow make tile-place
step tile-final make --no-print-directory -f flow/dsp_tile/tile.mk tile-final
step tile-views make --no-print-directory -f flow/dsp_tile/tile.mk tile-views TILE_STAGE=6_final
step tile-port-cells make --no-print-directory -f flow/dsp_tile/tile.mk tile-port-cells TILE_STAGE=6_final
step tile-spares make --no-print-directory -f flow/dsp_tile/tile.mk tile-spares TILE_STAGE=6_final
step tile-clock make --no-print-directory -f flow/dsp_tile/tile.mk tile-clock TILE_STAGE=6_final

# SEGMENT
# The tile's sign-off, and the release 1.4 change of the tile (cascade
# subtract on its spares) with that change's views and own sign-off, run beside
# the segment's flow, which reads only the released tile's views.
SUBTRACT_TILE_RESULTS=build/dsp_tile/results/asap7/dsp_tile/subtract
SUBTRACT_SEGMENT_RESULTS=build/dsp_segment/results/asap7/dsp_segment/subtract
SUBTRACT_TILE_VIEWS=build/dsp_tile/views_subtract
(
    step tile-signoff signed_off build/signoff_logs/dsp_tile.log signoff run signoff/dsp_tile.toml -j 4 --record
    step eco-refusals make --no-print-directory eco-refusals
    step tile-subtract make --no-print-directory tile-subtract
    step tile-subtract-spares make --no-print-directory tile-subtract-spares
    step tile-subtract-synth make --no-print-directory tile-subtract-synth
    step tile-subtract-views make --no-print-directory tile-subtract-views
    step tile-subtract-signoff signed_off build/signoff_logs/dsp_tile_subtract.log signoff run signoff/dsp_tile_subtract.toml -j 4 --record --out build/signoff/dsp_tile_subtract
) &
step segment-flow make segment-final TILE_VIEW_STAGE=6_final
# The committed bump feed points must match the grid that was built.
power_sources_current() {
    SOURCES_ODB=$SEGMENT_RESULTS/6_final.odb SOURCES_OUT=build/power_sources.toml openroad -exit -no_splash flow/dsp_segment/power_sources.tcl &&
        diff build/power_sources.toml signoff/dsp_segment.sources.toml
}
step power-sources power_sources_current
step segment-spares make --no-print-directory segment-spares
wait

# SEGMENT SIGN-OFF, THE SEGMENT'S CHANGE AND PROJECT SCRIPTS
# The released segment's sign-off runs beside the segment's change (REVISION
# on its spares, with the changed tile's views) and the project's scripts on
# the changed design. Two groups beside the sign-off, each shorter than it:
# with four, the OOM killer once stopped a metal-only change while three flat
# timing sessions and the scan simulation's build ran beside the sign-off.
# The change's own sign-off waits until the released one is done, so that two
# sign-off runs of the segment never share the memory.
step segment-signoff signed_off build/signoff_logs/dsp_segment.log signoff run signoff/dsp_segment.toml -j "$JOBS" --record &
step segment-subtract make --no-print-directory segment-subtract
step segment-subtract-spares make --no-print-directory segment-subtract-spares
step segment-subtract-synth make --no-print-directory segment-subtract-synth
(
    step segment-scan-shift python3 scripts/scan_shift.py --work build/sims/scan_segment --design dsp_segment $SUBTRACT_SEGMENT_RESULTS/6_final.v $SEGMENT_REPORTS/scan_chains.txt --design dsp_tile $SUBTRACT_TILE_VIEWS/dsp_tile.v $SUBTRACT_TILE_VIEWS/scan_chains.txt --model models/fakeregfile_128x64.sv --model models/row_driver.sv
    step tile-scan-shift python3 scripts/scan_shift.py --work build/sims/scan_tile --design dsp_tile $SUBTRACT_TILE_RESULTS/6_final.v $TILE_REPORTS/scan_chains.txt
) &
(
    step segment-flat-timing python3 scripts/flat_timing.py --level segment --jobs 3 --out build/flat_timing \
        --segment-netlist $SUBTRACT_SEGMENT_RESULTS/6_final.v --segment-spef $SUBTRACT_SEGMENT_RESULTS/6_final.spef \
        --tile-netlist $SUBTRACT_TILE_RESULTS/6_final.v --tile-spef $SUBTRACT_TILE_RESULTS/6_final.spef
    step tile-flat-clocks python3 scripts/flat_timing.py --level tile --jobs 3 --out build/flat_timing \
        --tile-netlist $SUBTRACT_TILE_RESULTS/6_final.v --tile-spef $SUBTRACT_TILE_RESULTS/6_final.spef
    step tile-floorplan $OPENROAD_PYTHON scripts/check_floorplan.py --level tile --stage final --odb $SUBTRACT_TILE_RESULTS/6_final.odb --config flow/dsp_tile/config.mk
    step segment-floorplan $OPENROAD_PYTHON scripts/check_floorplan.py --level segment --stage final --odb $SUBTRACT_SEGMENT_RESULTS/6_final.odb --config flow/dsp_segment/config.mk
    step vt-mix $OPENROAD_PYTHON scripts/check_vt_mix.py --tile $SUBTRACT_TILE_RESULTS/6_final.odb --segment $SUBTRACT_SEGMENT_RESULTS/6_final.odb
    step tile-views-flat python3 scripts/check_tile_views_flat.py --views $SUBTRACT_TILE_VIEWS --out build/check_tile_views_flat \
        --segment-netlist $SUBTRACT_SEGMENT_RESULTS/6_final.v --segment-spef $SUBTRACT_SEGMENT_RESULTS/6_final.spef \
        --tile-netlist $SUBTRACT_TILE_RESULTS/6_final.v --tile-spef $SUBTRACT_TILE_RESULTS/6_final.spef
    step four-state-rtl python3 scripts/four_state.py --work build/sims/four_state_rtl --design build/subtract/dsp_segment.json
    step four-state-netlist python3 scripts/four_state.py --work build/sims/four_state_netlist --netlist build/dsp_segment/results/asap7/dsp_segment/subtract_synth/1_2_yosys.v --netlist $SUBTRACT_TILE_VIEWS/dsp_tile.v
    step segment-views make --no-print-directory segment-views SEGMENT_RESULTS=$SUBTRACT_SEGMENT_RESULTS TILE_RESULTS=$SUBTRACT_TILE_RESULTS SEGMENT_VIEWS=$PWD/build/dsp_segment/views_subtract TILE_VIEWS=$PWD/$SUBTRACT_TILE_VIEWS
    step segment-stack make --no-print-directory segment-stack SEGMENT_RESULTS=$SUBTRACT_SEGMENT_RESULTS TILE_RESULTS=$SUBTRACT_TILE_RESULTS SEGMENT_VIEWS=$PWD/build/dsp_segment/views_subtract TILE_VIEWS=$PWD/$SUBTRACT_TILE_VIEWS JOBS=2
    step segment-views-flat make --no-print-directory segment-views-flat SEGMENT_RESULTS=$SUBTRACT_SEGMENT_RESULTS TILE_RESULTS=$SUBTRACT_TILE_RESULTS SEGMENT_VIEWS=$PWD/build/dsp_segment/views_subtract TILE_VIEWS=$PWD/$SUBTRACT_TILE_VIEWS JOBS=2
) &
wait

# THE CHANGE'S SIGN-OFF, HAND-OFF, SUPPLY PHASES AND WORST PATHS
# The hand-off SDCs are resolved from the changed segment's finished sign-off,
# and the phase sweep takes its activity and layer table.
step segment-subtract-signoff signed_off build/signoff_logs/dsp_segment_subtract.log signoff run signoff/dsp_segment_subtract.toml -j "$JOBS" --record --out build/signoff/dsp_segment_subtract
step supply-phase-sweep python3 scripts/supply_phase_sweep.py --odb $SUBTRACT_SEGMENT_RESULTS/6_final.odb --out build/supply_phase_sweep --jobs 4 --check-committed \
    --signoff build/signoff/dsp_segment_subtract --tile-report build/signoff/dsp_tile_subtract/report.json --tile-views $SUBTRACT_TILE_VIEWS &
step handoff make --no-print-directory handoff-subtract
step tile-worst-paths python3 scripts/worst_paths.py --level tile --signoff build/signoff/dsp_tile_subtract --signoff-config signoff/dsp_tile_subtract.toml --name dsp_tile-subtract --out build/worst_paths --section-marks '~^'
step segment-worst-paths python3 scripts/worst_paths.py --level segment --signoff build/signoff/dsp_segment_subtract --signoff-config signoff/dsp_segment_subtract.toml --name dsp_segment-subtract --out build/worst_paths --section-marks '~^'

wait

# COUNT
passed=0
failed=0
for result in "$STEPS"/*.rc; do
    name=$(basename "$result" .rc)
    if [ "$(cat "$result")" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "failed: $name (log $STEPS/$name.log)"
    fi
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
