#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_signoff_eco.sh   releases 1.0 and 1.1, sign-off and own checks
# ------------------------------------------------------------------
set -uo pipefail

# RECORD=1 and RELEASE=1 go to release 1.1's sign-off. The release
# bars compare its figures with the committed record, so the two are
# refused together, before hours of build.
record_args=()
if [ "${RECORD:-0}" = 1 ]; then
    record_args=(--record)
fi
if [ "${RELEASE:-0}" = 1 ]; then
    if [ "${RECORD:-0}" = 1 ]; then
        echo "run_signoff_eco: RECORD=1 and RELEASE=1 exclude each other; record first, commit runs/signoff.csv, then release"
        echo "0 passed, 1 failed: arguments"
        exit 2
    fi
    record_args+=(--release)
fi

# ------------------------------------------------------------------
# Thread shares
# ------------------------------------------------------------------

# The machine has CORES cores. THREADS goes to the job on the critical
# path: the release build, then the ECO build, then the ECO's sign-off.
# The rest goes to the jobs beside it: the checks on the patched RTL
# (one thread each) beside the release build, and the views and own
# checks beside the ECO's sign-off. The release's sign-off runs last,
# alone, so no two jobs ever ask for more than CORES.
cores="${CORES:-15}"
threads="${THREADS:-8}"
side_threads="${OWN_THREADS:-$(( cores - threads ))}"
if [ "$side_threads" -lt 1 ] || [ $(( threads + side_threads )) -gt "$cores" ]; then
    echo "run_signoff_eco: THREADS=$threads and OWN_THREADS=$side_threads do not fit $cores cores"
    echo "0 passed, 1 failed: arguments"
    exit 2
fi

passed=0
failed=0
failures=""
log_dir=build/signoff_steps_eco
mkdir -p "$log_dir"

declare -A pids

# Starts a step in the background with its own log and wall time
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

# Waits for a step and counts it, and returns its result
finish_step() {
    local name=$1
    if wait "${pids[$name]}"; then
        passed=$((passed + 1))
        echo "--- $name passed in $(cat "$log_dir/$name.seconds") s"
        tail -n 6 "$log_dir/$name.log"
        return 0
    fi
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name FAILED in $(cat "$log_dir/$name.seconds" 2>/dev/null || echo '?') s"
    tail -n 40 "$log_dir/$name.log"
    return 1
}

# A step whose input failed is counted as failed without a run
not_run() {
    local name
    for name in "$@"; do
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name FAILED: not run, since its input failed"
    done
}

step() {
    start_step "$@"
    finish_step "$1"
}

# The command exits 0 on SIGNOFF OPEN as well, and only SIGNOFF PASS
# signs a release off, so the verdict line decides.
signoff_pass() {
    local name=$1
    shift
    signoff run "$@" 2>&1 | tee "$log_dir/$name.verdict"
    [ "${PIPESTATUS[0]}" -eq 0 ] && tail -n 1 "$log_dir/$name.verdict" | grep -q '^SIGNOFF PASS'
}

summary() {
    echo "$passed passed, $failed failed:$failures"
    [ "$failed" -eq 0 ]
    exit
}

# ------------------------------------------------------------------
# Release 1.0, with the checks on the patched RTL beside it
# ------------------------------------------------------------------

# The patched source copy needs no database, so its four-state
# simulations and mutant proofs run beside the release build, one
# thread each. They use checkouts of their own and no stage stamp of
# the release.
start_step build make gds THREADS="$threads"
rtl_steps="four_state four_state_refuses mutant_proofs"
if step eco_source make status-eco-src; then
    start_step four_state         make status-eco-four-state
    start_step four_state_refuses make status-eco-test-four-state
    start_step mutant_proofs      make status-eco-prove-mutants
else
    not_run $rtl_steps
    rtl_steps=""
fi
finish_step build
build_status=$?
for name in $rtl_steps; do
    finish_step "$name"
done

# A failed build stops here, since nothing after it has a database.
if [ "$build_status" -ne 0 ]; then
    not_run eco_build signoff_release signoff_eco
    summary
fi

# ------------------------------------------------------------------
# Release 1.1
# ------------------------------------------------------------------

# The ECO's detailed route holds the whole design, about 36 GB, so
# nothing large runs beside it.
start_step eco_build make status-eco THREADS="$threads"
if ! finish_step eco_build; then
    not_run signoff_eco signoff_release
    summary
fi

# ------------------------------------------------------------------
# Sign-off of release 1.1, with its views and own checks beside it
# ------------------------------------------------------------------

start_step signoff_eco signoff_pass signoff_eco signoff/invar_emb_eco.toml -j "$threads" "${record_args[@]}"

step views              make status-eco-views THREADS="$side_threads"
step views_check        make status-eco-check-views THREADS="$side_threads"
step views_refuse       make status-eco-test-check-views THREADS="$side_threads"
step vt_count           make status-eco-vt
step scan_shift         make status-eco-scan-sim THREADS="$side_threads"
step scan_refuses       make status-eco-test-scan-sim THREADS="$side_threads"
step floorplan          make status-eco-floorplan
step clock_report       make status-eco-clock-report THREADS="$side_threads"
step paths              make status-eco-path-report THREADS="$side_threads"
step slack_table        make status-eco-slack THREADS="$side_threads"
step exceptions         make status-eco-exception-report THREADS="$side_threads"
step exceptions_refuse  make status-eco-test-exception-report THREADS="$side_threads"
step hold_report        make status-eco-hold-report THREADS="$side_threads"

finish_step signoff_eco

# ------------------------------------------------------------------
# Release 1.0
# ------------------------------------------------------------------

# A plain whole run of the release's configuration, as make signoff
# gives it, at every core once the rest has ended
step signoff_release signoff_pass signoff_release signoff/invar_emb.toml -j "$cores"

summary
