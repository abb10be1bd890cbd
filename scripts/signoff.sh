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

# TESTBENCH SOURCES
step bench-sources make --no-print-directory bench-sources

# TILE
step tile-flow make tile-place
step tile-final make --no-print-directory -f flow/dsp_tile/tile.mk tile-final
step tile-views make --no-print-directory -f flow/dsp_tile/tile.mk tile-views TILE_STAGE=6_final
step tile-port-cells make --no-print-directory -f flow/dsp_tile/tile.mk tile-port-cells TILE_STAGE=6_final
step tile-spares make --no-print-directory -f flow/dsp_tile/tile.mk tile-spares TILE_STAGE=6_final
step tile-clock make --no-print-directory -f flow/dsp_tile/tile.mk tile-clock TILE_STAGE=6_final

# SEGMENT
# The tile's sign-off, and the metal-only change stage's refusals on the
# tile's database, run beside the segment's flow, which reads only the tile's
# views.
(
    step tile-signoff signed_off build/signoff_logs/dsp_tile.log signoff run signoff/dsp_tile.toml -j 4 --record
    step eco-refusals make --no-print-directory eco-refusals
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

# SEGMENT SIGN-OFF AND PROJECT SCRIPTS
# Two groups beside the segment's sign-off, each shorter than it. With four,
# the OOM killer once stopped a job while three flat timing sessions
# (3.7 GB each) and the scan simulation's build (4.1 GB in Verilator, then the
# C++ compile) ran beside the sign-off.
step segment-signoff signed_off build/signoff_logs/dsp_segment.log signoff run signoff/dsp_segment.toml -j "$JOBS" --record &
(
    step segment-scan-shift python3 scripts/scan_shift.py --work build/sims/scan_segment --design dsp_segment $SEGMENT_RESULTS/6_final.v $SEGMENT_REPORTS/scan_chains.txt --design dsp_tile build/dsp_tile/views/dsp_tile.v build/dsp_tile/views/scan_chains.txt --model models/fakeregfile_128x64.sv --model models/row_driver.sv
    step tile-scan-shift python3 scripts/scan_shift.py --work build/sims/scan_tile --design dsp_tile $TILE_RESULTS/6_final.v $TILE_REPORTS/scan_chains.txt
    step four-state-rtl python3 scripts/four_state.py --work build/sims/four_state_rtl
    step four-state-netlist python3 scripts/four_state.py --work build/sims/four_state_netlist --netlist $SEGMENT_RESULTS/1_2_yosys.v --netlist build/dsp_tile/views/dsp_tile.v
) &
(
    step segment-flat-timing python3 scripts/flat_timing.py --level segment --jobs 3 --out build/flat_timing
    step tile-flat-clocks python3 scripts/flat_timing.py --level tile --jobs 3 --out build/flat_timing
    step tile-floorplan $OPENROAD_PYTHON scripts/check_floorplan.py --level tile --stage final --odb $TILE_RESULTS/6_final.odb --config flow/dsp_tile/config.mk
    step segment-floorplan $OPENROAD_PYTHON scripts/check_floorplan.py --level segment --stage final --odb $SEGMENT_RESULTS/6_final.odb --config flow/dsp_segment/config.mk
    step vt-mix $OPENROAD_PYTHON scripts/check_vt_mix.py --tile $TILE_RESULTS/6_final.odb --segment $SEGMENT_RESULTS/6_final.odb
    step tile-views-flat make --no-print-directory -f flow/dsp_tile/tile.mk tile-views-flat
    step segment-views make --no-print-directory segment-views
    step segment-stack make --no-print-directory segment-stack JOBS=2
    step segment-views-flat make --no-print-directory segment-views-flat JOBS=2
) &
wait

# HAND-OFF, SUPPLY PHASES AND WORST PATHS
# The hand-off SDCs are resolved from the segment's finished sign-off, and the
# phase sweep takes its activity and layer table.
step supply-phase-sweep python3 scripts/supply_phase_sweep.py --odb $SEGMENT_RESULTS/6_final.odb --out build/supply_phase_sweep --jobs 4 --check-committed &
step handoff make --no-print-directory handoff
step tile-worst-paths python3 scripts/worst_paths.py --level tile --signoff build/signoff/dsp_tile --out build/worst_paths --section-marks '~^'
step segment-worst-paths python3 scripts/worst_paths.py --level segment --signoff build/signoff/dsp_segment --out build/worst_paths --section-marks '~^'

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
