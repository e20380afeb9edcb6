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

## Release 1.1

Release 1.1 adds two read-only status registers, STAT_PERIOD and STAT_WAIT,
which give the period of the last finished batch and the cycles of it in
which the memory network held the block back (Invar-EMB Interface, section
3.6). It is a functional ECO on release 1.0's routed database: release 1.0's
RTL, testbench, test cases and flow stay as they are, and the RTL and bench
changes are patches in eco/ that make applies to a copy under
build/invar_emb_eco/src. The ECO is built by `make status-eco` (steps
`status-eco-src`, `-synth`, `-patch`, `-place`, `-scan`, `-clock`,
`-repair`, `-global-route`, `-route`, `-slew-swap`, then fill, GDS and the
report of untouched nets kept and rerouted, `-route-keep`) on
build/invar_emb/8_final.odb, and signed off by
`signoff run signoff/invar_emb_eco.toml`, whose frozen table starts from
release 1.0's database. `make signoff-eco` builds release 1.0, then the ECO,
signs off both and runs the own checks on the ECO database
(`RECORD=1` or `RELEASE=1` as for `make signoff`, never both). Release 1.0
alone is still built and signed off by `make signoff`. `make
status-eco-layout-image` draws runs/layout_eco.png from the ECO's GDS.
`make status-eco ECO_HOLD=1` builds the ECO with every untouched net held
through the detailed route (run r25; its route is clean, the later steps
and its sign-off have not run),
and `make status-eco-test-wires` checks the wire procedures that it uses on
release 1.0's database.

**Release 1.1 is not signed off.** The ECO was to keep the wires of every
net whose pins it leaves as they were, and it does not: the detailed router
reroutes 537 such nets beside the 1,669 nets that the ECO removes, adds or
reconnects, 134 of them clock nets with the `clk_core` and `clk_fabric`
trunks (`make status-eco-route-keep`, run r24). The ECO's sign-off holds
that requirement as the goal `nets_rerouted` at most 1,669, and it reads
2,205. Five ways of holding the untouched wires as special wires were
tried (runs r21 and r22) and none kept more of them, since the router
judges no corner or end-of-line rule against a held wire; a sixth, with
the untouched wires of type FIXED (run r25, `make status-eco
ECO_HOLD=1`), routes clean but still reroutes 302 untouched nets and has
not been finished or signed off. So the goal stands in
signoff/pending with its figure and cause, and the ECO's sign-off ends
**SIGNOFF OPEN** with every other check passed (run r24). Every other
figure of the ECO meets its limit and goal and equals runs r17's and r19's,
and the final netlist is the same file. `make signoff-eco` counts the ECO's
sign-off as failed while it ends SIGNOFF OPEN.

Before the goal was added, run r17 built the ECO on a clean clone and its
sign-off with `--record` wrote the record, and run r19, a fresh clone of
commit b4ab794 with an empty build folder, ran `make signoff-eco RELEASE=1`
once: it rebuilt release 1.0 and the ECO on it with make and gave SIGNOFF
PASS for the ECO with `--release` (30 passed, frozen and record included)
and SIGNOFF PASS (29 passed) for release 1.0, whose figures equal its
record, and every own check passed on the ECO database (21 passed, 0
failed, 3 h 45 min; runs/r19_release_1_1_rebuild.rst). Every figure of
release 1.1 in run r19 equals run r17's. Run r24 rebuilt both databases
from an empty build folder on commit 0b9cc4a, whose flow builds the same
final netlist (the same SHA-256 as runs r17 and r19), and ran the ECO's
sign-off with the goal, and release 1.0's sign-off with `--release` on
the rebuilt database still gives SIGNOFF PASS (29 passed) with the ECO's
pending row in the list (runs/r24_eco_untouched_nets_goal.rst).

![Routed layout of release 1.1, M3 to M7 over the macro outlines](runs/layout_eco.png)

After release 1.1, a third bench patch (commits ca4d3d5 to 27f7e88) adds two
cases to the ECO bench that no run had reached: a second AHB master that
reads STAT_PERIOD between another master's reads, in `memory_wait`, and the
pool flags in the first cycles of a core reset, in `core_reset`. It changes
the bench only. On run r19's netlists the sign-off's lock, design, bench,
gate-level bench, coverage and mutant checks pass with it (run r20), and
the whole ECO sign-off with `--release` gives **SIGNOFF PASS** (30 passed,
nothing open) on commit 0152045 with run r19's databases, which that
commit's flow builds unchanged (run r23). The databases were not rebuilt
from an empty build folder for it; run r19 did that with the earlier
bench. In run r23 the mutant check's proof of mutant 107 ran out of its
time under the load of another session and counted it a survivor; run
alone, the check proved it equivalent again.

The ECO's clock step hangs the 136 new `clk_core` flops on existing leaves
and gives the 80 new `clk_fabric` flops seven leaf buffers of their own.
Repair touches only the changed paths and resizes a start cell only where
it fits in place. Because the detailed router also reroutes some untouched
nets beside the changed ones, the clock trunk among them, the ECO guards
release 1.0's closest paths: a delay buffer before each release endpoint
under 2.4 ps of hold at FF, and an LVT swap on each path under 6.2 ps of
setup at SS (Invar-EMB Specification, section 13; run r17, section 2).

Figures from run r17 (the ECO built on a clean clone, commit 2a2aa34, and
its sign-off with `--record`) unless named otherwise; run r24 rebuilt the
same netlist and gave the same figures (runs/r24_eco_untouched_nets_goal.rst):

| Target | Limit | Measured, release 1.1 | Run |
|---|---|---|---|
| Setup at SS, every mode | slack at least 0; goal +5.2 ps (release 1.0) | +13.514 ps | sign-off `slack`, `goals`, r17 |
| Hold at FF, every mode | slack at least 0; goal +1.4 ps (release 1.0) | +2.730 ps | sign-off `slack`, `goals`, r17 |
| Clock-pin slew at TT | 60 ps | met; own clock report: worst 29.6 ps at a new `clk_fabric` flop | sign-off `clocks`, `make status-eco-clock-report`, r17 |
| Slew, capacitance, fanout | Liberty and SDC limits | met, no swap needed | sign-off `electrical`, r17 |
| Frozen start | ports, pins, pin order, outline, placement, M8 and M9 unchanged | met, with the 134 swept read-data cells excepted | sign-off `frozen`, r17 |
| Start cells moved | 0 | 0 (2 resized in place, 4 resizes taken back) | sign-off `goals`, r17 |
| Cells added | at most 1,500 | 1,129 (216 flops, 7 clock leaf buffers, 3 hold guards); 134 removed, 3 resized | sign-off `frozen`, `goals`, r17 |
| Equivalence to the resynthesized netlist and the patched RTL | proved | `equiv` and `rtl` pass | sign-off, r17 |
| Bench, gate-level bench, coverage, mutants | pass, 90% lines and branches | pass; survivors 15, 17 and 102 (release 1.0's 14, 17 and 101) | sign-off, r17 |
| Routing, DRC, LVS | clean | 0 violations, 721.5 mm of wire; DRC and LVS pass | sign-off, r17 |
| Untouched nets kept | every net whose pins the ECO leaves keeps its wires: `nets_rerouted` at most 1,669 (134 removed, 1,129 new, 406 with changed pins) | **not met**: 2,205 rerouted; 537 untouched nets rerouted, 134 of them clock nets; pending | sign-off `goals`, r24; `make status-eco-route-keep`, r24 |
| SLVT instances | 0 | 0; LVT 5,281 (5.4%), RVT 92,722 | `make status-eco-vt`, r17 |
| Scan | 8 chains balanced to one flop | 8 chains of 1,922, shift simulation passes | `make status-eco-scan-sim`, r17 |
| Batch period, drain latency | 4,000 cycles; at most 7, equal | 3,628 cycles; 6 and 6 | sign-off `goals`, r17 |
| Static IR drop, power | 2%; recorded | 1.54%; 153.4 mW (macros counted twice, as in release 1.0) | sign-off `ir`, `power`, r17 |
| ECO build | recorded | 1 h 2 min at eight threads, detailed route 39 min 27 s, peak 35.4 GB | r17 |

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

## Targets and measured results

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
frozen with its outline. `make signoff` from an empty build folder gives
SIGNOFF PASS, with `--record` (run r13) and with `--release` (run r14), and
every own check passes on both. Release 1.1's ECO (`make status-eco`) on
that database passes every check of its sign-off, rebuilt from an empty
build folder together with release 1.0 (runs r19 and r24), and every own
check on its database (run r19), but one goal, the untouched nets kept, so
release 1.1 is not signed off (below).

Open, each with its run record:

* **Release 1.1 is not signed off**: the ECO's detailed router reroutes
  537 untouched nets beside the 1,669 that the ECO removes, adds or
  reconnects, 134 of them clock nets with the `clk_core` and `clk_fabric`
  trunks, so the ECO's goal `nets_rerouted` (at most 1,669) reads 2,205 and
  stands in signoff/pending (run r24; `make status-eco-route-keep` lists
  the nets). Release paths move by a fraction of a ps, and the ECO guards
  the paths within 1 ps of its slack goals. Holding every untouched net
  as fixed shapes while the changed nets are routed was tried in run r21:
  it rerouted 1,590 nets at 18.3 GB, but failed sign-off's routing, DRC and
  LVS (837 violations, 107 shorts, each against a held wire, which the
  router does not judge against its own wires or a new cell's pins), and
  its two checked versions ran out of memory (49 GB) in the check before
  the route (runs/r21_eco_held_route.rst). Run r22 routed the held nets
  on new cells' pins from the start (232) and judged each spliced route
  with the router's checker in strips (8.3 GB, under 3 minutes for the
  die): after four rounds the router reported 0 violations, but the check
  found 403 new ones, 388 of them corner spacings and end-of-line rules
  between routed and held wires, which the router does not judge against
  a fixed shape. Releasing the nets they name would already have made
  2,130 rerouted nets against 2,205, and blockages that move the routed
  net instead blocked pins and cost 19 minutes a round, and a plain
  detailed route over the checked result did not converge (548, then 546
  violations, at 35.3 GB) (runs/r22_eco_held_route_checked.rst). Those are
  five different ways, none of which kept more untouched nets than the
  plain ECO route, so the flow keeps the release 1.1 route and the miss
  stands with its figure. A sixth way, run r25, keeps every held net an
  ordinary net with wire paths of type FIXED, which by the router's
  source it neither rips up nor writes back, so that it judges every rule between held and
  routed wires (`make status-eco ECO_HOLD=1`: steps `status-eco-clear`
  and `status-eco-hold`, then the route in rounds). A new scan flop
  covers five M2 tracks across its width, so the untouched M2 wires
  through 185 new cells must move: the clear step moved 35 of them to
  clear places within 15 um, and the hold step released the 284 nets
  left beside new cells. The route stalled at 20 shorts between held and
  changed wires after ten iterations, and a second round in the same
  session found the same shorts, because the router keeps its own copy of
  the design between two calls in one session. With a round a session,
  the route ends clean after two rounds (18 more held nets released):
  97,000 untouched nets keep their wires op by op and 302 are rerouted
  against 537, so `nets_rerouted` would read about 1,971, still above
  1,669. The later steps, timing and sign-off of that route have not run
  (runs/r25_eco_held_route_fixed.rst).
* The ECO bench's two-master and pool-flag cases sit in existing runs,
  since the sign-off command allows at most twelve: `memory_wait` now
  sends its last three batches one at a time, and `core_reset` drains
  four batches where it drained six (run r20).
* The ECO bench checks STAT_WAIT exactly only where the staging condition
  cannot hold, since no port shows it, and by bounds that rest on the
  bench's own allowances elsewhere (Invar-EMB Design Review, section 5).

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
  on this block (runs r07 and r09); runs r10 to r14 needed at most Vt
  swaps.
* The project's Liberty keeps a condition on the clock arc of the ICG cells,
  so the project's own timing of `shift` leaves the flops behind the clock
  gates untimed (1,489 setup endpoints). Sign-off times them.
* Hold at FF is +1.4 ps. Flat timing at the chip can read hold inside a
  block a few ps worse than the block alone, so chip integration should
  time the block flat with its netlist and SPEF (Invar-EMB Integration
  Notes, section 9.2).
* The macro clock pins lead the register tree by 14.1 ps on average at FF,
  not the planned 30 ps (`make hold-report`, run r13); hold is met without
  it.
* Power and IR drop count the macros twice (above).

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

`make signoff` rebuilds the block from the checkout to GDS, starts
`signoff run signoff/invar_emb.toml` at THREADS (default 8), and beside it
at OWN_THREADS (default 7) builds the hand-off views and runs the project's
own checks: the views against the block's own timing and its failure test,
Vt count of every netlist, scan shift simulation and its failure test,
four-state simulation and its failure test, floorplan and utilization
check, clock skew, insertion and slew at every corner, worst paths by
class, the exceptions report and its failure test, the hold-buffer report
and the mutant proofs. It ends with a line `N passed, N failed` and runs
outside CI. On run r14 it took 70 min 53 s: the build 50 min 2 s, of which
detailed route 30 min 54 s, then 20 min 51 s of views and own checks with
the sign-off command beside them, which took 16 min 24 s. On the machine of
the runs before r13 it took about three times as long. `ECO_REWORK=0` keeps the ECO to Vt swaps.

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
`hold-report`, `unit-count`, `prove-mutants`, `placement-image` and `layout-image`. `tests/run_bench.sh` runs the bench alone.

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
| formal/ | own proofs that surviving mutants 14, 101 and 106 cannot change a port (`make prove-mutants`) |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout pictures, sign-off figures |
