#!/usr/bin/env bash
# ------------------------------------------------------------------
# prove_mutants.sh   equivalence proofs of surviving mutants
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

WORK=${FORMAL_WORK:-build/formal}
TIME_LIMIT=900
SOURCES="rtl/emb_pkg.sv rtl/emb_bitonic_sorter.sv rtl/emb_run_merger.sv rtl/emb_sram_256x64.sv
         tb/macros/fakeram_256x64.sv"
mkdir -p "$WORK"

# Both copies start with every register at zero, like the mutant check's
# own proofs, and the reset input is free in every cycle. The sort-buffer
# macros are cut out, so their pins are compared as outputs and their
# read data is one free input shared by both copies.
failed=0

prove() {
    local name=$1 top=$2 gold_params=$3 gate_params=$4 gate_patch=$5 expected=$6
    local dir=$WORK/$name
    local side params files file verdict

    rm -rf "$dir"
    mkdir -p "$dir/gold" "$dir/gate"
    cp -r rtl "$dir/gold/"
    cp -r rtl "$dir/gate/"
    if [ -n "$gate_patch" ] && ! patch -s -p1 -d "$dir/gate" < "$gate_patch"; then
        echo "FAIL $name: $gate_patch does not apply"
        failed=$((failed + 1))
        return
    fi

    {
        for side in gold gate; do
            if [ $side = gold ]; then params=$gold_params; else params=$gate_params; fi
            files=""
            for file in $SOURCES; do
                case $file in
                    rtl/*) files="$files $dir/$side/$file" ;;
                    *)     files="$files $file" ;;
                esac
            done
            echo "read_slang $params --top $top --blackboxed-module emb_sram_256x64 $files formal/$top.sv"
            echo "hierarchy -top $top"
            echo "proc"
            echo "flatten"
            echo "expose -evert $top/t:emb_sram_256x64"
            echo "rename $top $side"
            [ $side = gold ] && echo "design -stash gold"
        done
        echo "design -copy-from gold -as gold gold"
        echo "delete =A:blackbox"
        echo "miter -equiv -flatten gold gate miter"
        echo "hierarchy -top miter"
        echo "memory_map"
        echo "opt -fast"
        echo "techmap"
        echo "opt -fast"
        echo "dffunmap"
        echo "setundef -undriven -zero"
        echo "setundef -zero"
        echo "setundef -init -zero"
        echo "opt_clean"
        echo "aigmap"
        echo "write_aiger -zinit -map $dir/miter.aim $dir/miter.aig"
    } > "$dir/miter.ys"

    if ! yosys -q -l "$dir/yosys.log" "$dir/miter.ys" > /dev/null 2>&1; then
        echo "FAIL $name: miter not built (see $dir/yosys.log)"
        failed=$((failed + 1))
        return
    fi

    timeout "$TIME_LIMIT" yosys-abc -c "read_aiger $dir/miter.aig; strash; dprove" > "$dir/abc.log" 2>&1
    if grep -q "Networks are equivalent" "$dir/abc.log"; then
        verdict=proved
    elif grep -qi "Networks are not equivalent\|was asserted in frame" "$dir/abc.log"; then
        verdict=differs
    else
        verdict=undecided
    fi

    if [ "$verdict" = "$expected" ]; then
        printf 'PASS %-24s %s, as expected\n' "$name" "$verdict"
    else
        printf 'FAIL %-24s %s, expected %s (see %s)\n' "$name" "$verdict" "$expected" "$dir/abc.log"
        failed=$((failed + 1))
    fi
    grep -m 1 "asserted in frame" "$dir/abc.log"
}

# ------------------------------------------------------------------
# Mutant 106
# ------------------------------------------------------------------

# The sorter's outputs, with each write word compared only while its write
# enable is high, and the merger's outputs and macro pins, which are the
# same whether or not a word is zeroed while its enable is low. The
# merger's load_open leaves a register, so the two proofs compose cycle
# by cycle into the front end's behaviour.
prove mutant_106_sorter emb_sorter_masked "-G MASK_DATA=1" "-G MASK_DATA=1" \
      formal/mutants/mutant_106.patch proved
prove mutant_106_merger emb_merger_masked "-G MASK_DATA=0" "-G MASK_DATA=1" "" proved

# ------------------------------------------------------------------
# Runs that must fail
# ------------------------------------------------------------------

# The same mutant with the write words compared in every cycle, and a
# sibling mutant that keeps stale keys at a launch with an arriving ID.
prove control_unmasked emb_sorter_masked "-G MASK_DATA=0" "-G MASK_DATA=0" \
      formal/mutants/mutant_106.patch differs
prove control_launch_pad emb_sorter_masked "-G MASK_DATA=1" "-G MASK_DATA=1" \
      formal/mutants/control_launch_pad.patch differs

[ $failed -eq 0 ] && echo "PROOFS PASS" || echo "PROOFS FAIL: $failed"
[ $failed -eq 0 ]
