#!/usr/bin/env bash
# ------------------------------------------------------------------
# prove_mutants.sh   proofs of surviving mutants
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

# ------------------------------------------------------------------
# Mutants 14 and 101
# ------------------------------------------------------------------

# These are safety checks on the good design alone. The core domain is
# taken without the AHB slave, the status crossing and the reset
# synchronizer, so the descriptors, the enable and the core reset are free
# inputs, and the 16 macros are cut out with free read data. Registers
# without a reset start undefined and the first cycle is a reset cycle.
# Each step runs a bounded search first and then ABC's pdr, which alone
# can prove it.
BUSY_SOURCES="rtl/emb_pkg.sv rtl/emb_sync.sv rtl/emb_control.sv rtl/emb_front.sv
              rtl/emb_id_ingress.sv rtl/emb_bitonic_sorter.sv rtl/emb_run_merger.sv
              rtl/emb_dedup.sv rtl/emb_dedup_map.sv rtl/emb_back.sv rtl/emb_translation.sv
              rtl/emb_staging.sv rtl/emb_grad_ingress.sv rtl/emb_drain.sv
              rtl/emb_adder_array.sv rtl/emb_psum_slice.sv rtl/emb_fp32_add.sv
              rtl/emb_sram_256x64.sv rtl/emb_sram_256x32.sv rtl/emb_sram_64x256.sv
              rtl/emb_regfile_128x64.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv
              tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_128x64.sv
              formal/emb_core_busy.sv"
BMC_FRAMES=30
BMC_LIMIT=60
PDR_LIMIT=900

check() {
    local name=$1 params=$2 cuts=$3 patch_file=$4 expected=$5
    local dir=$WORK/$name
    local files file net verdict log
    local format max inputs latches outputs ands bads rest bad

    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/"
    if [ -n "$patch_file" ] && ! patch -s -p1 -d "$dir" < "$patch_file"; then
        echo "FAIL $name: $patch_file does not apply"
        failed=$((failed + 1))
        return
    fi

    files=""
    for file in $BUSY_SOURCES; do
        case $file in
            rtl/*) files="$files $dir/$file" ;;
            *)     files="$files $file" ;;
        esac
    done

    {
        echo "read_slang $params --top emb_core_busy --blackboxed-module emb_sram_256x64" \
             "--blackboxed-module emb_sram_256x32 --blackboxed-module emb_sram_64x256" \
             "--blackboxed-module emb_regfile_128x64 $files"
        echo "hierarchy -top emb_core_busy"
        echo "proc"
        echo "flatten"
        for net in $cuts; do
            echo "cutpoint w:$net"
        done
        echo "delete t:emb_sram_* t:emb_regfile_*"
        echo "setundef -undriven -anyseq"
        echo "memory_nordff"
        echo "async2sync"
        echo "chformal -assume -early"
        echo "opt_clean"
        echo "formalff -clk2ff -ff2anyinit"
        echo "setundef -undriven -anyseq"
        echo "opt -fast"
        echo "delete -output"
        echo "opt -full"
        echo "techmap"
        echo "opt -fast"
        echo "memory_map -formal"
        echo "setundef -anyseq"
        echo "formalff -clk2ff -ff2anyinit"
        echo "simplemap"
        echo "dffunmap"
        echo "aigmap"
        echo "opt_clean"
        echo "stat"
        echo "write_aiger -I -B -zinit -no-startoffset -map $dir/model.aim $dir/model.aig"
    } > "$dir/model.ys"

    if ! yosys -q -l "$dir/yosys.log" "$dir/model.ys" > /dev/null 2>&1; then
        echo "FAIL $name: model not built (see $dir/yosys.log)"
        failed=$((failed + 1))
        return
    fi

    # A check that synthesis folded to a constant would pass without meaning,
    # so the model must hold one bad-state literal and it must not be 0.
    read -r format max inputs latches outputs ands bads rest < <(head -n 1 "$dir/model.aig")
    bad=$(sed -n "$((latches + outputs + 2))p" "$dir/model.aig")
    if [ "$bads" != 1 ] || [ "$bad" = 0 ]; then
        echo "FAIL $name: the model holds no live assertion"
        failed=$((failed + 1))
        return
    fi

    timeout $((BMC_LIMIT + 30)) yosys-abc \
        -c "read_aiger $dir/model.aig; fold; strash; bmc3 -F $BMC_FRAMES -T $BMC_LIMIT" > "$dir/bmc.log" 2>&1
    if grep -q "was asserted in frame" "$dir/bmc.log"; then
        verdict=differs
        log=$dir/bmc.log
    else
        timeout $((PDR_LIMIT + 30)) yosys-abc \
            -c "read_aiger $dir/model.aig; fold; strash; pdr -T $PDR_LIMIT" > "$dir/pdr.log" 2>&1
        log=$dir/pdr.log
        if grep -q "Property proved" "$log"; then
            verdict=proved
        elif grep -q "was asserted in frame" "$log"; then
            verdict=differs
        else
            verdict=undecided
        fi
    fi

    if [ "$verdict" = "$expected" ]; then
        printf 'PASS %-24s %s, as expected\n' "$name" "$verdict"
    else
        printf 'FAIL %-24s %s, expected %s (see %s)\n' "$name" "$verdict" "$expected" "$log"
        failed=$((failed + 1))
    fi
    grep -m 1 "asserted in frame\|Property proved" "$log"
}

# Data that steers no batch is cut everywhere: the range check, the merge
# compare, the pass ends and load counts of the merger, and the staging
# and translation signals that the adder array and the back-end busy read.
CORE_CUTS="u_front.u_ingress.in_range u_front.u_merger.a_first u_front.u_merger.pass_done
           u_front.load_count u_back.walk_done u_back.rows_issued u_back.batch_count
           u_back.stream_valid u_back.stream_pair u_back.stream_first u_back.stream_last
           u_back.row_ready u_back.row_single u_back.row_index u_back.row_slot
           u_back.row_sample u_back.stage_write_busy u_back.trans_busy u_back.stage_busy
           u_back.rreq_push u_back.grad_done u_back.u_adder_array.rows_finished
           u_back.u_adder_array.cur_index"

# The front end alone, with the control outputs that it reads left free
FRONT_CUTS="$CORE_CUTS id_accept_en id_last_slot map_free"

# The back end and control alone, with every front-end output free. The
# drain's entry counter is free too, held only by step 2.
BACK_CUTS="$CORE_CUTS batch_open batch_open_pass id_dropped id_framing_error map_done
           map_count map_table_start map_pass front_busy map_rd_data
           u_back.u_drain.drain_entry u_back.ingress_busy"

check busy_framing         "-G STEP=1" "$CORE_CUTS" "" proved
check busy_drain_start     "-G STEP=2" "$CORE_CUTS" "" proved
check busy_front           "-G STEP=3" "$FRONT_CUTS" "" proved
check busy_back            "-G STEP=4" "$BACK_CUTS" "" proved

check mutant_14_queue      "-G MUTANT=14 -G STEP=5" "$CORE_CUTS" "" proved
check mutant_14_masked     "-G MUTANT=14 -G STEP=6" "$CORE_CUTS" "" proved
check mutant_101_queue     "-G MUTANT=101 -G STEP=5" "$CORE_CUTS" "" proved
check mutant_101_masked    "-G MUTANT=101 -G STEP=6" "$CORE_CUTS" "" proved

# Runs that must fail: each last step without the pass queue among the
# masking terms, and one control mutant for each of steps 1 to 5.
check control_14_no_queue  "-G MUTANT=14 -G STEP=6 -G QUEUE_TERM=0" "$CORE_CUTS" "" differs
check control_101_no_queue "-G MUTANT=101 -G STEP=6 -G QUEUE_TERM=0" "$CORE_CUTS" "" differs
check control_port_count   "-G STEP=1" "$CORE_CUTS" \
      formal/mutants/control_port_count.patch differs
check control_drain_entry  "-G STEP=2" "$CORE_CUTS" \
      formal/mutants/control_drain_entry.patch differs
check control_double_map   "-G STEP=3" "$FRONT_CUTS" \
      formal/mutants/control_double_map.patch differs
check control_double_drain "-G STEP=4" "$BACK_CUTS" \
      formal/mutants/control_double_drain.patch differs
check control_early_pop    "-G MUTANT=14 -G STEP=5" "$CORE_CUTS" \
      formal/mutants/control_early_pop.patch differs

[ $failed -eq 0 ] && echo "PROOFS PASS" || echo "PROOFS FAIL: $failed"
[ $failed -eq 0 ]
