#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_ci.sh   integration checks side by side, with a closing count
# ------------------------------------------------------------------
set -uo pipefail

groups="${CI_GROUPS:-lock,design,bench,mutants,coverage}"
passed=0
failed=0
log_dir=build/ci
mkdir -p "$log_dir"

# ------------------------------------------------------------------
# Thread shares
# ------------------------------------------------------------------

# THREADS is the whole budget, and the steps that run together never
# ask for more. The flow is single-threaded up to global placement,
# so the sign-off on the sources takes half the budget beside it. The
# early sign-off runs one single-threaded timer for each mode and
# corner, beside one single-threaded check at a time.
threads="${THREADS:-15}"
source_jobs=$(( threads / 2 > 0 ? threads / 2 : 1 ))
flow_threads=$(( threads - source_jobs > 0 ? threads - source_jobs : 1 ))
early_jobs=$(( threads - 1 > 0 ? threads - 1 : 1 ))

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------

declare -A pids

# Starts a step in the background with its own log. The step's wall
# time is written beside the log, since it may end long before it is
# collected.
start_step() {
    local name=$1
    shift
    echo "=== $name: $*"
    (
        begin=$(date +%s)
        "$@" >"$log_dir/$name.log" 2>&1
        status=$?
        echo $(( $(date +%s) - begin )) >"$log_dir/$name.seconds"
        exit $status
    ) &
    pids[$name]=$!
}

# Waits for a step and counts it
finish_step() {
    local name=$1
    if wait "${pids[$name]}"; then
        passed=$((passed + 1))
        echo "--- $name passed in $(cat "$log_dir/$name.seconds") s"
        tail -n 4 "$log_dir/$name.log"
    else
        failed=$((failed + 1))
        echo "--- $name FAILED in $(cat "$log_dir/$name.seconds" 2>/dev/null || echo '?') s"
        tail -n 40 "$log_dir/$name.log"
    fi
}

# ------------------------------------------------------------------
# Sources and flow
# ------------------------------------------------------------------

# Patched source copy, which the sign-off and the flow both read
start_step source make src
finish_step source

# Checks that must refuse bad input
start_step count_vt_refuses make test-count-vt

# Sign-off on the sources
start_step signoff_sources signoff run signoff/invar_emb.toml --only "$groups" -j "$source_jobs" \
    --out build/signoff/ci_sources

# Flow through global placement, which stops on an unmatched constraint,
# an unconstrained endpoint, an illegal macro or an unconnected supply
start_step flow_global_place make ci-place THREADS="$flow_threads"

finish_step count_vt_refuses

finish_step signoff_sources
finish_step flow_global_place

# ------------------------------------------------------------------
# Placed database
# ------------------------------------------------------------------

# Constraints and taps on the placed database
start_step signoff_early signoff run signoff/invar_emb.toml --early build/invar_emb/4_2_global_stitched.odb \
    -j "$early_jobs"

# Threshold voltages of every netlist written. The two make runs take
# turns, because each rewrites the stage stamps that both depend on.
start_step vt_count make check-vt
finish_step vt_count

# Floorplan and scan targets, and the check refusing bad targets
start_step floorplan_refuses make test-check-floorplan
finish_step floorplan_refuses

finish_step signoff_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
