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

![Routed layout of invar_emb, M3 to M7 over the macro outlines](runs/layout.png)

`signoff run signoff/invar_emb.toml` gives **SIGNOFF PASS** on the routed
block of run r11, with the pending list empty: 28 checks passed, among them
setup (+11.2 ps at SS), hold (+1.0 ps at FF), slew, IR drop, DRC, LVS,
routing, equivalence, clocks, crossings, exceptions and the gate-level bench.
That database is run r10's routed block after the ECO of commit dacafa8,
which took seven port buffers over the slew limit to LVT, and sign-off read
the constraints of commit e812d14. The project's own checks pass on it too
(run r11, section 3).

The block is signed off only for that database. The committed flow has moved
on since (commit 930f4dd: port buffers at their pins, more room for pin access
in global route, a root buffer on `clk_fabric`), and `make signoff` has not
yet given SIGNOFF PASS on what it builds from a clean checkout. Run r12 took
the new flow from placement to GDS on run r10's grid: no slew violation
before the ECO, 0 router violations, and `--only electrical,slack` passes
with setup +5.2 ps and hold +1.4 ps (run r12). Its whole sign-off has not
run.

## RTL freeze

The RTL is frozen at commit 41c88fd. The outline derived from its scan netlist
(synthesis script of commit 5633139, which keeps every flop one to one with its
RTL register) for 52% starting utilization is a die of 291.60 x 145.80 um (core
287.28 x 143.64 um, 51.8%), and the floorplan check holds the die to it. The
measurement is in the Invar-EMB Specification, section 10.1.

## Targets and measured results

Each figure below names the run that made it and the commit it was made on.
Run r11 is the whole sign-off of run r10's routed block after the ECO of
commit dacafa8, with the constraints of commit e812d14; its database was
built by the flow of commit d4586d5.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, every mode, extracted, 5% OCV | slack at least 0 | met: +11.2 ps (staging macro read into adder slice 1) | whole sign-off, r11 | e812d14 |
| Hold at FF and SS, every mode | slack at least 0 | met: +1.0 ps at FF (scan link between AHB descriptor registers) | whole sign-off, r11 | e812d14 |
| Slew, capacitance, fanout | Liberty and SDC limits | met; worst slew 0.313 ns against 0.32 ns, after the ECO took 7 port buffers to LVT | whole sign-off, r11 | e812d14 |
| Clock-pin slew at TT | 60 ps | 40.9 ps | `make clock-report` and sign-off `clocks`, r11 | e812d14 |
| Port registers about their mean arrival | 5% of the period | `clk_core` 20.1 ps at SS (bound 55.6), `clk_fabric` 43.8 ps (bound 125) | sign-off `clocks`, r11 | e812d14 |
| Static IR drop per rail | 2% | VDD 1.54%, VSS 1.54% (10.8 mV) | whole sign-off, r11 | e812d14 |
| SLVT instances in every netlist | 0 | 0 in every netlist; final: 97,434 cells, LVT 5,413 (5.6%), RVT 92,021 (94.4%) | `make check-vt-all`, r11 | a93fa6f |
| DRC (kit deck) and LVS | clean | pass; the deck ran on 90 of the die's 450 windows, and macros are outlines taken as black boxes | whole sign-off, r11 | e812d14 |
| Routing | no violation, signals on M1 to M7 | 0 opens, shorts or rule violations on 98,389 nets, 703.6 mm of wire, no signal above M7 | whole sign-off, r11 | e812d14 |
| Equivalence, final netlist to synthesized and to RTL | proved | `equiv` and `rtl` pass | whole sign-off, r11 | e812d14 |
| Timing exceptions | each with a reason and a path | 18 exceptions, 6,611 of 65,401 timed endpoints under one; table by mode in the specification, section 9.5 | sign-off `exceptions`, r11 | e812d14 |
| Scan | 8 chains balanced to one flop, shift through every chain | 8 chains of 1,895 flops, one lockup latch; shift simulation passes on the final netlist and refuses a cut chain | `make scan-sim`, r11 | a93fa6f |
| Four-state simulation | no unknown control output after reset | 0 unknown in 400 cycles; refused without a reset | `make four-state`, r11 | a93fa6f |
| Batch period at `SORT_LANES` = 4 | 4,000 cycles | 3,628 cycles (ratio 0.907) | sign-off `goals`, r11 | e812d14 |
| Drain latency, strobe to first pooled beat | at most 7, equal in every batch | 6 and 6 | sign-off `goals`, r11 | e812d14 |
| Bench, gate-level bench, coverage, mutants | pass, 90% lines and branches | pass on RTL, synthesized and final netlists; lines 100%, branches 99.8% (r05); mutants pass with 4 survivors, of which 106 is proved equivalent | whole sign-off, r11; `make prove-mutants` | e812d14 |
| Outline | 52% starting utilization, 2:1, fixed at RTL freeze | 51.8%, die 291.60 x 145.80 um (42,515 um2) | sign-off `goals`, r11 | e812d14 |
| Size | as measured, `SORT_LANES` at its smallest | 91,332 synthesized cells, 97,434 placed cells besides the 16 macros (specification, section 2.1) | sign-off `size`; `make unit-count`, r11 | e812d14 |
| Power on the workload at TT | recorded | 153.1 mW (an estimate, see below) | sign-off `power`, r11 | e812d14 |

## Closed and open

Closed: the specification, interface and integration notes in doc/, the
reference model, the RTL of every unit with its 16 macros, the self-checking
testbench, the LVT/RVT library set and Vt count, constraints by mode with a
table of every exception, and the whole flow from synthesis to GDS with make
targets for each stage: scan swap and stitching, floorplan, power grid,
placement with the port buffers at their pins, clock trees with macro and
clock-gate scheduling, global and detailed routing, a timing and slew ECO by
Vt swaps, fill, GDS and the hand-off views with their own check. The RTL is
frozen with its outline. Run r11's whole sign-off passes on the routed block
of run r10 after the ECO, and the project's own checks pass on it.

Open, each with its run record:

* `make signoff` on the committed flow has not yet given SIGNOFF PASS from
  a clean checkout. Run r12 took the flow of commit 930f4dd to GDS, and only
  its electrical and slack checks ran (run r12, section 6).
* Detailed routing takes far longer than the aim of about 90 minutes and
  needs about 36 GB. More room on M2 and M3 cut the first pass's violations
  by 13% and the stage from 3 h 8 min to 2 h 13 min (run r12, section 3);
  the memory is unchanged and its cause was not found.
* CI takes about 32 minutes (1,934 s measured on a clean clone with the
  steps side by side), against an aim of 20. Most of what is left is one
  sign-off timing audit of `shift` and the placement of CI's database.
* Mutants 14, 101 and 17 survive. 14 and 101 are argued to change no port
  behaviour, and a proof of each on the whole core did not finish in 25
  minutes. 17 changes only timing (Invar-EMB Design Review, section 4).
* The ECO's rework (sizing and buffers, with a reroute) has not completed on
  this block (runs r07 and r09); runs r10 and r11 needed only Vt swaps.
* The project's Liberty keeps a condition on the clock arc of the ICG cells,
  so the project's own timing of `shift` leaves the flops behind the clock
  gates untimed (1,489 setup endpoints). Sign-off times them.
* The power figure adds the specification's macro power (54.0 mW) to what
  the macros' Liberty gives, so the macros may be counted twice in the
  153.1 mW (Invar-EMB Integration Notes, section 8.5).

## Use

The flow needs the installed tools of the machine: `signoff` (the project's
sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/invar_emb.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement with its floorplan check, the Vt count of
every netlist, the checks' own failure tests, and `signoff run --early` on the
placed database, and ends with a line `N passed, N failed`.

`make signoff` rebuilds the block from the checkout to GDS, runs
`signoff run signoff/invar_emb.toml`, builds the hand-off views and runs the
project's own checks: the views against the block's own timing and its
failure test, Vt count of every netlist, scan shift simulation and its
failure test, four-state simulation and its failure test, floorplan and
utilization check, clock skew, insertion and slew at every corner, worst
paths by class, the exceptions report and its failure test, the hold-buffer
report and the mutant proofs. It took about five and a half hours on eight
threads on run r10 (46 minutes to the tree, 16 minutes of global route,
3 h 8 min of detailed route, 10 minutes of ECO, fill and GDS, and an hour of
sign-off) and runs outside CI. `RECORD=1` writes the run's figures to
runs/signoff.csv, and `ECO_REWORK=0` keeps the ECO to Vt swaps.

Stages can be run one at a time: `make synth`, `scan`, `floorplan`, `pdn`,
`place`, `stitch`, `cts`, `global-route`, `route`, `eco`, `finish`, `gds`, `views`, and the checks
`make check-vt-all`, `check-floorplan`, `clock-report`, `scan-sim`,
`four-state`, `check-views`, `path-report`, `exception-report`,
`hold-report`, `unit-count`, `prove-mutants` and `layout-image`. `tests/run_bench.sh` runs the bench alone.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, macro models, clock-gate model for local simulation |
| model/ | Python reference model |
| tests/cases/ | case files and the vectors that the model generates from them |
| constraints/ | SDC by mode, clock and interface |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their make rules |
| scripts/ | library set-up, Vt count, floorplan check, clock, path, exception, hold and unit reports, views check, scan and four-state simulation, CI and sign-off steps |
| formal/ | equivalence proofs of surviving mutants |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout pictures, sign-off figures |
