#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh   build and run every testbench run with Verilator
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

BUILD="${BENCH_BUILD:-build/tb}"
PERIOD_NS=1.111
THREADS=4
RUNS=(workload unique repeats hot_id bwd_then_fwd beat_order batch_order
      descriptor_lock core_reset backpressure invalid_ids)
CASES=(fp_ops "${RUNS[@]}")

# ---------------------------------------------------------------- vectors
# --vectors rewrites the committed vector files; otherwise they are compared
# with a fresh model run and a difference fails the script.
if [ "${1:-}" = "--vectors" ]; then
    for name in "${CASES[@]}"; do
        python3 model/emb_model.py "tests/cases/$name.json" --vectors "tests/cases/$name.vec" || exit 1
    done
    exit 0
fi

mkdir -p "$BUILD/vectors"
stale=0
for name in "${CASES[@]}"; do
    python3 model/emb_model.py "tests/cases/$name.json" --vectors "$BUILD/vectors/$name.vec" || exit 1
    if ! cmp -s "$BUILD/vectors/$name.vec" "tests/cases/$name.vec"; then
        echo "STALE tests/cases/$name.vec differs from its model output"
        stale=1
    fi
done

# ---------------------------------------------------------------- build
sources=(rtl/emb_pkg.sv $(ls rtl/*.sv | grep -v '/emb_pkg.sv$') tb/macros/*.sv tb/cells/*.sv
         tb/emb_tb_pkg.sv tb/invar_emb_tb.sv)
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
    --top-module invar_emb_tb --Mdir "$BUILD/obj" -o invar_emb_tb "${sources[@]}" \
    > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
    grep -m 20 '%Error' "$BUILD/build.log"
    echo "FAIL build (see $BUILD/build.log)"
    exit 1
fi

# ---------------------------------------------------------------- runs
# A run passes when its last line before the simulator's own closing report
# (lines starting "- ") is BENCH PASS and no line says BENCH FAIL.
[ $# -gt 0 ] && RUNS=("$@")
failed=0
total_start=$(date +%s.%N)
for name in "${RUNS[@]}"; do
    start=$(date +%s.%N)
    timeout 120 "$BUILD/obj/invar_emb_tb" "+test=$name" "+period_ns=$PERIOD_NS" > "$BUILD/$name.log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v '^- ' "$BUILD/$name.log" | tail -n 1)
    if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] \
       && ! grep -q 'BENCH FAIL' "$BUILD/$name.log"; then
        printf 'PASS %-16s %6.1f s\n' "$name" "$seconds"
    else
        printf 'FAIL %-16s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m 1 'BENCH FAIL' "$BUILD/$name.log")"
        failed=$((failed + 1))
    fi
    grep '^FIGURE' "$BUILD/$name.log"
done
printf 'total %.1f s, %d of %d runs failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed" "${#RUNS[@]}"
[ $failed -eq 0 ] && [ $stale -eq 0 ]
