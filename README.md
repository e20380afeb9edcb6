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

![Routed layout of release 1.0.1 (run r27), M3 to M7 over the macro outlines](runs/layout.png)

## Release 1.0.1

Release 1.0.1 is release 1.0 with two mends of its RTL, laid out anew from
synthesis with release 1.0's flow, floorplan and constraints. It does not
hold release 1.1's status registers.

* **Descriptor lock.** An enable set and cleared while `rst_core_n` held
  the core in reset left STATUS.lock set for ever, so every descriptor write
  got ERROR. The core now returns its synchronized enable to the fabric
  through a register and a synchronizer without reset, and the pending
  enable ends when it has come back, in or out of a core reset (Invar-EMB
  Interface, section 3.4).
* **First gradient.** A backward row named by one ID lost the sign and
  payload of a NaN gradient, because the combine starts each beat's sum as
  -0 + x and the adder made every NaN 0x7FC00000. The adder now keeps
  operand a's NaN in that add (Invar-EMB Specification, section 5).

Release 1.0's RTL, testbench and test cases stay as released. The changes are
eco/mends_rtl.patch and eco/mends_bench.patch, which `make src` applies to a
copy of rtl/, tb/, model/ and tests/ in build/src. design.json names that
copy, so synthesis, `tests/run_bench.sh` of the copy, the sign-off command and
the own checks all read release 1.0.1. The bench adds the run
`first_grad_nan` and the lock checks of the mends to `descriptor_lock`, whose
release 1.0 step that asserted the old lock rule now expects the mended one.
Both runs fail on release 1.0's RTL and all twelve pass on release 1.0.1's
(Invar-EMB Design Review, section 6). `make signoff` now builds and signs off
release 1.0.1. Release 1.0 is rebuilt by `make signoff` at its commit.

**Release 1.0.1 passes the sign-off with `--record`.** Run r27, `make
signoff THREADS=8 RECORD=1` on commit 23a395b, laid it out on the frozen die
(291.60 x 145.80 um, 532 rows) and gave **SIGNOFF PASS** (28 passed), and
all 17 of its own steps passed, the hand-off views and their check among
them. Its runs/signoff.csv is committed. Synthesis and the scan swap came from
the build folder of run r26, whose inputs are the same; every stage from the
floorplan on ran in run r27. **The release run has not run**: `make signoff
RELEASE=1` on a clean clone with an empty build folder, about three hours on
this machine. A `make gds` on a clean clone of commit cb70ddf from an empty
build folder rebuilt the same final DEF and netlist, byte for byte (run r27,
section 6), but its sign-off with the release bars has not run.

The first layout, run r26, missed hold at FF by 2.15 ps on `clk_fabric`
paths, and was also built on a 534-row die. The flow now keeps the frozen
532 rows (`CORE_ROWS`), and repairs `clk_fabric` hold at global route against
20 ps more than the constraints' 8 ps of uncertainty, since that clock's tree
spreads over about 160 ps behind the descriptor rows' clock gates and its
paths have over 800 ps of setup slack (845 hold buffers in run r27). The
routed block then needed no ECO.

| Target | Limit | Release 1.0.1 | Run |
|---|---|---|---|
| Bench on the RTL | every run passes | 12 of 12 runs, batch 3,628 cycles, drain latency 6 and 6 | sign-off `bench`, r27 |
| Coverage | 90% lines and branches | lines 100%, branches 99.8% | sign-off `coverage`, r27 |
| Mutants | 85% of all, 70% of control | 28 of 30, 18 of 20; survivors 14, 17, 101 (as in release 1.0) and 106, which the check did not prove in runs r26 and r27; own proofs: 106 equivalent, 14 and 101 masked | sign-off `mutants`, `make prove-mutants`, r27 |
| Synthesis | recorded | 92,923 cells, 15,221 flops, 8.2% LVT | r26, r27 |
| Scan | 8 chains balanced to one flop | 15,209 scan flops, chains of 1,902 and 1,901, every chain shifts | `make scan-sim`, r27 |
| Outline | die 291.60 x 145.80 um, fixed at RTL freeze | met; utilization 52.3% of the scan netlist against 52 +- 3%, 55.3% placed | `make check-floorplan`, sign-off figures, r27 |
| Global route | no overflow | none; setup +14.6 ps, hold +10.0 ps in the flow's estimate | r27 |
| Detailed route | no violation | 0 after six passes, 59 min 38 s, peak 36.1 GB | r27 |
| Setup at SS | slack at least 0 | +26.2 ps | sign-off `slack`, r27 |
| Hold at every corner and mode | slack at least 0 | +1.4 ps (`scan_out[7]` output hold in `shift` at FF); +3.1 ps inside the block at FF | sign-off `slack`, r27 |
| Power, IR drop | recorded; drop at most 2% | 153.7 mW on the workload at TT (macros 114.4 mW); drop 1.81% on VDD, 1.60% on VSS | sign-off `power`, `ir`, r27 |
| Cell area | recorded | 13,766.7 um2, 101,941 cells, 5.5% LVT | sign-off, `make check-vt-all`, r27 |
| Whole sign-off | SIGNOFF PASS | **PASS** with `--record`; release run not run | r27 |

## Release 1.1

Release 1.1 adds the read-only status registers STAT_PERIOD and STAT_WAIT
(Invar-EMB Interface, section 3.6) as a functional ECO on release 1.0's
routed database, and has the two defects that release 1.0.1 mends. It is not
signed off: the ECO's detailed route reroutes 537 nets that the ECO leaves
untouched, so its goal `nets_rerouted` reads 2,205 against at most 1,669
(run r24), and a route that held those nets (run r25) was not finished. Its
ECO steps, patches and sign-off configuration (flow/eco_status.mk,
flow/eco_status_checks.mk, flow/eco_status/, scripts/run_signoff_eco.sh,
eco/status_registers_*.patch, eco/design.json and
signoff/invar_emb_eco.toml) stay in the tree outside the build and CI.
They start from release 1.0's database and run at commit 64cd204 (`make
status-eco`, `make signoff-eco`), whose README gives the ECO's figures (runs
r16 to r25). Its pending row stays in signoff/pending.

## Release 1.0

Release 1.0 is commit 2332393. On a clean clone of it with an empty build
folder, `make signoff THREADS=8 RELEASE=1` (run r14) rebuilt the block from
synthesis to GDS and its hand-off views, `signoff run signoff/invar_emb.toml
--release` gave **SIGNOFF PASS** with nothing open, and every one of the
project's own checks passed. The figures below come from that run and from
run r13, the same `make signoff` on commit 950ce21, whose sign-off with
`--record` wrote the runs/signoff.csv that the release compares its figures
with. The two runs built the same database: their final netlist and layout
are the same byte for byte, and every sign-off item but the record's is the
same (run r14, section 3).

## RTL freeze

The RTL is frozen at commit 41c88fd. The outline derived from its scan netlist
(synthesis script of commit 5633139, which keeps every flop one to one with its
RTL register) for 52% starting utilization is a die of 291.60 x 145.80 um (core
287.28 x 143.64 um, 51.8%), and the floorplan check holds the die to it. The
measurement is in the Invar-EMB Specification, section 10.1.

## Targets and measured results of release 1.0

Each figure below names the run that made it and the commit it was made on.
Runs r13 (commit 950ce21) and r14 (commit 2332393) are `make signoff` from an
empty build folder on the same flow; r14 is the release run. Their records
are in runs/.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, every mode, extracted, 5% OCV | slack at least 0 | met: +5.2 ps (rounding of a pooled sum in adder slice 4) | sign-off `slack`, r14 | 2332393 |
| Hold at FF and SS, every mode | slack at least 0 | met: +1.4 ps at FF (`grad_data` into the write data of slice 7's register file) | sign-off `slack`, r14 | 2332393 |
| Slew, capacitance, fanout | Liberty and SDC limits | met; worst slew 0.304 ns against 0.32 ns, with no ECO swap | sign-off `electrical`, r14 | 2332393 |
| Clock-pin slew at TT | 60 ps | 30.6 ps at the register clock pins | sign-off `clocks`, r14 | 2332393 |
| Port registers about their mean arrival | 5% of the period | `clk_core` 31.3 ps at SS (bound 55.6), `clk_fabric` 13.9 ps (bound 125) | sign-off `clocks`, r14 | 2332393 |
| Static IR drop per rail | 2% | VDD 1.54%, VSS 1.54% (10.8 mV), pessimistic (see below) | sign-off `ir`, r14 | 2332393 |
| SLVT instances in every netlist | 0 | 0 in every netlist; final: 97,008 cells, LVT 5,205 (5.4%, 699.2 um2), RVT 91,803 (94.6%, 12,628.4 um2) | `make views` and `make check-vt-all`, r14 | 2332393 |
| DRC (kit deck) and LVS | clean | pass; the deck ran on 90 of the die's 450 windows, and macros are outlines taken as black boxes | sign-off `drc`, `lvs`, r14 | 2332393 |
| Routing | no violation, signals on M1 to M7 | 0 opens, shorts or rule violations on 97,984 nets, 704.1 mm of wire, no signal above M7 | sign-off `routing`, r14 | 2332393 |
| Equivalence, final netlist to synthesized and to RTL | proved | `equiv` and `rtl` pass | sign-off, r14 | 2332393 |
| Timing exceptions | each with a reason and a path | 18 exceptions, 6,611 of 65,401 timed endpoints under one; table by mode in the specification, section 9.5 | sign-off `exceptions`, r14 | 2332393 |
| Scan | 8 chains balanced to one flop, shift through every chain | 8 chains of 1,895 flops, one lockup latch; shift simulation passes on the final netlist and refuses a cut chain | `make scan-sim`, r14 | 2332393 |
| Four-state simulation | no unknown control output after reset | 0 unknown in 400 cycles; refused without a reset | `make four-state`, r14 | 2332393 |
| Batch period at `SORT_LANES` = 4 | 4,000 cycles | 3,628 cycles (ratio 0.907) | sign-off `goals`, r14 | 2332393 |
| Drain latency, strobe to first pooled beat | at most 7, equal in every batch | 6 and 6 | sign-off `goals`, r14 | 2332393 |
| Bench, gate-level bench, coverage, mutants | pass, 90% lines and branches | pass on RTL, synthesized and final netlists; lines 100%, branches 99.8%; 28 of 30 mutants and 19 of 20 control mutants caught, 106 proved equivalent by the check; survivors 14 and 101 proved masked by `make prove-mutants`, 17 argued | sign-off, r14; `make prove-mutants`, r14 | 2332393 |
| Outline | 52% starting utilization, 2:1, fixed at RTL freeze | 51.8%, die 291.60 x 145.80 um (42,515 um2) | sign-off `goals`, r14 | 2332393 |
| Size | as measured, `SORT_LANES` at its smallest | 91,332 synthesized cells, 97,008 placed cells besides the 16 macros (specification, section 2.1) | sign-off `size`, r14; `make unit-count`, r13 | 950ce21 |
| Power on the workload at TT | recorded | 153.1 mW, an estimate that counts the macros twice (see below) | sign-off `power`, r14 | 2332393 |
| Detailed route | about 90 minutes, under 24 GB | 30 min 45 s at eight threads on the machine of r13 and r14 (1 h 49 min on the earlier machine, r13a); peak 36.3 GB, not met | r13 | 950ce21 |
| `make signoff` | within about 3.5 hours at eight threads | 1 h 11 min on the machine of r13 and r14; on the earlier machine the build alone took 3 h 4 min (r13a) | r14 | 2332393 |
| CI (`.ci/run`) | about 20 minutes | 8 min 46 s at 15 threads on a clean clone with an empty HOME: flow to global placement 319 s beside the sign-off on the sources (163 s), then the early sign-off 207 s; 27.7 min on the earlier machine | CI timing, r14 record | 1f2bb01 |

The power figure adds the specification's macro power (54.0 mW,
`power.macro_mw`) to the power that the macros' Liberty already gives
(60.4 mW of the 99.1 mW from Liberty), so the macros are counted twice and
153.1 mW is high by up to 54.0 mW. The IR check draws the same sum at each
macro, so its drop is pessimistic too. Neither check fails, so no row is
open for it (run r13, section 4.1).

## Closed and open

Closed: the specification, interface and integration notes in doc/, the
reference model, the RTL of every unit with its 16 macros, the self-checking
testbench, the LVT/RVT library set and Vt count, constraints by mode with a
table of every exception, and the whole flow from synthesis to GDS with make
targets for each stage: scan swap and stitching, floorplan, power grid,
placement with the port buffers at their pins, clock trees with macro and
clock-gate scheduling, global and detailed routing, a timing and slew ECO by
Vt swaps, fill, GDS and the hand-off views with their own check. The RTL is
frozen with its outline. For release 1.0, `make signoff` from an empty
build folder at commit 2332393 gives SIGNOFF PASS, with `--record` (run r13)
and with `--release` (run r14), and every own check passes on both. Release
1.0.1's mends, bench runs and documents are in place, and `make signoff
RECORD=1` lays it out on the frozen die and gives SIGNOFF PASS, with every
own check passing (run r27). Release 1.1's ECO (`make status-eco`) on
release 1.0's database passes every check of its sign-off, rebuilt from an empty
build folder together with release 1.0 (runs r19 and r24), and every own
check on its database (run r19), but one goal, the untouched nets kept, so
release 1.1 is not signed off (below).

Open, each with its run record:

* **Release 1.0.1's release sign-off has not run.** Run r27 passed the
  sign-off with `--record` and every own check on a build folder whose
  synthesis came from run r26, and a clean clone rebuilt the same final DEF
  and netlist from an empty folder; `make signoff RELEASE=1` on a clean clone
  of the record's commit is still to run.
* No run shows that the pending enable of the descriptor lock is needed. A
  probe with the pending flag tied to 0 passes every lock check of the bench,
  because at the bench's clocks the four-cycle hold after the enable falls
  covers the activity crossing (Invar-EMB Design Review, section 6, finding
  34).
* In runs r26 and r27 the sign-off's mutant check did not prove mutant 106
  equivalent, as it did in run r14, so 106 counts among the survivors there;
  both runs had other work beside the check. The project's own proofs (`make
  prove-mutants`) pass on release 1.0.1's RTL: 106 proved equivalent, 14 and
  101 proved masked, and the nine control mutants of the proofs differ (runs
  r26 and r27).
* **Release 1.1 is not signed off**: its ECO's goal `nets_rerouted` reads
  2,205 against at most 1,669, after six ways of keeping the untouched nets'
  wires (runs r21, r22 and r25; the README of commit 64cd204 gives each). Its
  bench reshaped two runs to stay within twelve (run r20), and checks
  STAT_WAIT exactly only where the staging condition cannot hold (Invar-EMB
  Design Review, section 5).

* The detailed route needs 36.3 GB at eight threads against the aim of
  under 24 GB. The memory rises in the first fifth of the first pass, is
  the same at four threads (33.9 GB), and so is held for the whole design,
  but what the router holds was not found (run r13, section 3). Its time met
  the aim only because the machine of runs r13 and r14 is faster.
* Mutant 17 survives and is argued, not proved: it inverts a register
  file's write clock, which changes only timing (Invar-EMB Design Review,
  section 4.3). Mutants 14 and 101 survive the sign-off's check and are
  proved masked by the project's own proofs (section 4.2 there).
* The ECO's rework (sizing and buffers, with a reroute) has not completed
  on this block (runs r07, r09 and r26); runs r10 to r14 needed at most Vt
  swaps, and run r27 no change.
* The project's Liberty keeps a condition on the clock arc of the ICG cells,
  so the project's own timing of `shift` leaves the flops behind the clock
  gates untimed (1,489 setup endpoints). Sign-off times them.
* Hold at FF is +1.4 ps in release 1.0 (run r14) and in release 1.0.1
  (run r27, the output hold of `scan_out[7]` in `shift`; +3.1 ps inside the
  block). Flat timing at the chip can read hold inside a
  block a few ps worse than the block alone, so chip integration should
  time the block flat with its netlist and SPEF (Invar-EMB Integration
  Notes, section 9.2).
* The macro clock pins lead the register tree by 14.1 ps on average at FF,
  not the planned 30 ps (`make hold-report`, run r13; 14.2 ps in run r27);
  hold is met without it.
* Power and IR drop count the macros twice (above).

## Use

The flow needs the installed tools of the machine: `signoff` (the project's
sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It makes the patched source copy (`make src`), runs `signoff run signoff/invar_emb.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement with its floorplan check, the Vt count of
every netlist, the checks' own failure tests, and `signoff run --early` on the
placed database, and ends with a line `N passed, N failed`.

`make signoff` rebuilds release 1.0.1 from the checkout to GDS, starts
`signoff run signoff/invar_emb.toml` at THREADS (default 8), and beside it
at OWN_THREADS (default 7) builds the hand-off views and runs the project's
own checks: the views against the block's own timing and its failure test,
Vt count of every netlist, scan shift simulation and its failure test,
four-state simulation and its failure test, floorplan and utilization
check, clock skew, insertion and slew at every corner, worst paths by
class, the exceptions report and its failure test, the hold-buffer report
and the mutant proofs. It ends with a line `N passed, N failed` and runs
outside CI. On run r14 (release 1.0) it took 70 min 53 s: the build 50 min 2 s, of which
detailed route 30 min 54 s, then 20 min 51 s of views and own checks with
the sign-off command beside them, which took 16 min 24 s. On the machine of
the runs before r13 it took about three times as long, and the machine of
run r26 took 2.3 times as long as run r14's for placement and 2.8 times for
the detailed route. There, run r27 took 55 min from the floorplan through
global route, 72 min from detailed route to GDS (router 59 min 38 s), and
52 min for the sign-off beside the views and own checks. `ECO_REWORK=0` keeps the ECO to Vt swaps.

`RECORD=1` writes the run's figures to runs/signoff.csv. `RELEASE=1` applies
the sign-off command's release bars, which include that the figures lie
within 2% of the committed runs/signoff.csv, so a release takes two runs:
`make signoff RECORD=1`, a commit of runs/signoff.csv, then
`make signoff RELEASE=1` on a clean clone of that commit. The two together
are refused.

`make placement-image` and `make layout-image` draw runs/placement.png (the
final placement by unit) and runs/layout.png from the build.

Stages can be run one at a time: `make synth`, `scan`, `floorplan`, `pdn`,
`place`, `stitch`, `cts`, `global-route`, `route`, `eco`, `finish`, `gds`, `views`, and the checks
`make check-vt-all`, `check-floorplan`, `clock-report`, `scan-sim`,
`four-state`, `check-views`, `path-report`, `exception-report`,
`hold-report`, `unit-count`, `prove-mutants`, `placement-image` and `layout-image`. `build/src/tests/run_bench.sh` runs release 1.0.1's bench alone, and `tests/run_bench.sh` release 1.0's.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.0, one module per file |
| eco/ | release 1.0.1's RTL and bench patches (`mends_*.patch`), and release 1.1's ECO patches and design list, which run at commit 64cd204 |
| tb/ | testbench, macro models, clock-gate model for local simulation |
| model/ | Python reference model |
| tests/cases/ | case files and the vectors that the model generates from them |
| constraints/ | SDC by mode, clock and interface |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their make rules |
| scripts/ | library set-up, Vt count, floorplan check, clock, path, exception, hold and unit reports, views check, scan and four-state simulation, CI and sign-off steps |
| formal/ | own proofs that surviving mutants 14, 101 and 106 cannot change a port (`make prove-mutants`) |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout pictures, sign-off figures |
