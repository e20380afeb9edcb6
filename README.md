# Invar-EMB

Invar-EMB (`invar_emb`) is the embedding gather and gradient scatter engine of an
AI training accelerator, one flat block in ASAP7 with LVT and RVT cells only and
16 SRAM macros. Batches of up to 512 row IDs arrive on the west edge, are sorted
by a bitonic network and a run merger, and are deduplicated. A forward batch
reads each unique row from memory and sums it per sample in FP32, and the pooled
rows leave east as BF16. A backward batch takes gradients from the east edge,
combines them per unique row and writes FP32 scatter-adds to memory on the west
edge. The core runs at 900 MHz on `clk_core`, and a 32-bit AHB-Lite slave on
`clk_fabric` (400 MHz) holds the 16 table descriptors and the status.

![Placement of invar_emb](runs/placement.png)

The design is **not signed off**: the flow stops at placement, and no routed
database, GDS or whole sign-off run exists yet.

## Targets and measured results

Each figure below names the run that made it and the commit it was made on.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Batch period at `SORT_LANES` = 4 | 4,000 cycles | 3,628 cycles | bench `test=workload` (signoff bench) | 41c88fd |
| Drain latency, strobe to first pooled beat | at most 7, equal in every batch | 6 and 6 | bench `test=workload` | 41c88fd |
| SLVT instances in every netlist | 0 | 0 in the synthesized, scan, stitched and placed netlists; placed: 96,571 cells, LVT 1.8%, RVT 98.2% | `make check-vt`, r03 | 2da12c4 |
| Setup at SS, `clk_core`, placed (ideal clocks, scan flops, clock gates, 5% OCV, 35 ps uncertainty) | WNS at least -0.056 ns (placement target) | +0.0146 ns, TNS 0 | `make place`, r03 | 6f5cc5e |
| Setup and hold in every mode and corner | 0 | not run (no routed database) | | |
| Planned size | about 50,000 placed instances | 91,582 synthesized cells | r01 | 4b42181 |
| Starting utilization | 52% | 51.8% on a core of 287.28 x 143.64 um | floorplan check, r03 | 6f5cc5e |
| Static IR drop per rail | 2% | not run | | |
| Bench, coverage, mutants (signoff) | pass | pass: 11 runs, lines 100%, branches 99.8%, 46 of 50 mutants | `signoff run --only lock,design,bench,mutants,coverage` | 41c88fd |
| Constraints and taps before routing (signoff early) | pass | pass: exceptions, sdc, constrained, taps | `signoff run --early` on the stitched global placement | 6f5cc5e |
| Scan chains | 8, balanced to one flop | 8 chains of 1,887 to 1,888 flops | floorplan check of the CI flow, r03 | 6f5cc5e |

## Closed and open

Closed: the specification, interface and integration notes in doc/, the
reference model, the RTL of every unit with its 16 macros, the self-checking
testbench (11 runs, all passing), the LVT/RVT library set and Vt count, the
constraints for `func` and `shift`, synthesis, the scan-flop swap, floorplan,
pins, power grid and placement.

Open, each with its figure in signoff/pending or runs/:

* The block is about 1.8 times the planned size (run r01).
* Clock tree, routing, GDS and the whole sign-off run are not done, so no
  hold, skew, IR drop, DRC or LVS figure exists.
* Four mutants survive. Each is argued in the design review to change no port
  behaviour, which is not a proof.
* No equivalence check between the synthesized and scan-swapped netlists.

## Use

The flow needs the installed tools of the machine: `signoff` (the project's
sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/invar_emb.toml --only lock,design,bench,mutants`,
the flow through global placement with its floorplan check, the Vt count of
every netlist, the checks' own failure tests, and `signoff run --early` on the
placed database, and ends with a line `N passed, N failed`.

Other targets: `make synth`, `make scan`, `make floorplan`, `make pdn`,
`make place`, `make check-floorplan`, `make placement-image`, and
`tests/run_bench.sh` for the bench alone.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, macro models, clock-gate model for local simulation |
| model/ | Python reference model |
| tests/cases/ | case files and the vectors that the model generates from them |
| constraints/ | SDC by mode, clock and interface |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | library set-up, Vt count, floorplan check, CI steps |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout picture |
