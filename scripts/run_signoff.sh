#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_signoff.sh   full rebuild to GDS, sign-off and own checks
# ------------------------------------------------------------------
set -uo pipefail

threads="${THREADS:-8}"
record_args=()
if [ "${RECORD:-0}" = 1 ]; then
    record_args=(--record)
fi
if [ "${RELEASE:-0}" = 1 ]; then
    # The release bars compare the run's figures with the committed
    # record, so the sign-off command refuses --record beside --release.
    # Refused here before hours of build.
    if [ "${RECORD:-0}" = 1 ]; then
        echo "run_signoff: RECORD=1 and RELEASE=1 exclude each other; record first, commit runs/signoff.csv, then release"
        echo "0 passed, 1 failed: arguments"
        exit 2
    fi
    record_args+=(--release)
fi
passed=0
failed=0
failures=""
log_dir=build/signoff_steps
mkdir -p "$log_dir"

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$(date +%s)
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $(( $(date +%s) - start )) s"
        tail -n 6 "$log_dir/$name.log"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name FAILED in $(( $(date +%s) - start )) s"
        tail -n 40 "$log_dir/$name.log"
    fi
}

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

# Every stage from synthesis to GDS. A failed build stops here, since
# nothing after it has a database to judge.
step build make gds THREADS="$threads"
if [ "$failed" -ne 0 ]; then
    echo "$passed passed, $failed failed:$failures"
    exit 1
fi

# ------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------

# The sign-off command runs in the background at THREADS cores while
# the views and own checks below run beside it at OWN_THREADS, so
# that the two together fill the machine. Both only read the built
# database; the views write under build/views.
sign_start=$(date +%s)
echo "=== signoff: signoff run signoff/invar_emb.toml -j $threads ${record_args[*]}"
( signoff run signoff/invar_emb.toml -j "$threads" "${record_args[@]}" \
      >"$log_dir/signoff.log" 2>&1
  echo $? >"$log_dir/signoff.rc" ) &
sign_pid=$!

# ------------------------------------------------------------------
# Hand-off views and own checks
# ------------------------------------------------------------------

threads="${OWN_THREADS:-7}"

step views         make views THREADS="$threads"
step views_check   make check-views THREADS="$threads"
step views_refuse  make test-check-views THREADS="$threads"
step vt_count      make check-vt-all
step scan_shift    make scan-sim THREADS="$threads"
step scan_refuses  make test-scan-sim THREADS="$threads"
step four_state    make four-state
step four_state_refuses make test-four-state
step floorplan     make check-floorplan
step clock_report  make clock-report CLOCK_STAGE=8_final THREADS="$threads"
step paths         make path-report THREADS="$threads"
step exceptions    make exception-report THREADS="$threads"
step exceptions_refuse make test-exception-report THREADS="$threads"
step hold_report   make hold-report HOLD_DB=8_final THREADS="$threads"
step mutant_proofs make prove-mutants

# The sign-off command's verdict. A missing exit code (the run was
# killed) counts as a failure.
wait "$sign_pid"
sign_rc=$(cat "$log_dir/signoff.rc" 2>/dev/null || echo missing)
if [ "$sign_rc" = 0 ]; then
    passed=$((passed + 1))
    echo "--- signoff passed in $(( $(date +%s) - sign_start )) s"
    tail -n 6 "$log_dir/signoff.log"
else
    failed=$((failed + 1))
    failures="$failures signoff"
    echo "--- signoff FAILED (exit $sign_rc) in $(( $(date +%s) - sign_start )) s"
    tail -n 40 "$log_dir/signoff.log"
fi

echo "$passed passed, $failed failed:$failures"
[ "$failed" -eq 0 ]
