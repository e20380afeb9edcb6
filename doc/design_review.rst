=======================
Invar-EMB Design Review
=======================

1 Review of the architecture
============================

Before design work started, the architecture was read against the requirements
by working concrete cases through it: ordinary operation, limits, errors and
mode changes, and its area, pin, timing and routing budgets. Each fault found
is listed below with its failing case, its severity, the fix now in the
Invar-EMB Specification or the Invar-EMB Interface, and the testbench run or
flow run that covers it.

Testbench runs are named by their ``+test`` plusarg. All 11 runs passed in the
release sign-off run r14 at commit 2332393, on the RTL and, from four seeds
each, on the synthesized and the final netlists. The bench passed all 15 of
its items, coverage reached 100% of lines and 99.8% of branches, 28 of 30
mutants were caught against a bar of 85%, and 19 of 20 control mutants against
a bar of 70%, with one more (106) proved equivalent by the check itself. The
RTL has not changed since commit 41c88fd, where the same runs first passed. The
surviving mutants are discussed in section 4. A row below says that a run
passes in run r14 only for what that run checks. Flow runs are named by their
run record; runs r13 and r14 built the same database.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A forward batch of 512 different rows. The unique keys existed only
       while the last merge pass streamed them, and staging holds 32 rows, so
       that pass stalled for about 2,100 cycles and the period grew to about
       4,700 cycles against 3,500. A backward batch needed 2,048 partial-sum
       reads within the same pass.
     - high
     - The dedup map keeps the whole sorted batch (first flag, sample, 26-bit
       row, and 16 table start registers) and stays with its batch, so reads and
       the combine trail the sort by up to one period. A table has at most
       2^26 rows.
     - ``workload`` sends 12 batches of 512 IDs with no repeated row, forward
       and backward alternating, with read round trips of up to 128 cycles.
       It gives ``batch_cycles`` of 3,628 against the bound of 4,000 at 4
       lanes and passes in run r14. ``unique`` passes in run r14
       with bit-exact sums and measures no period. Sign-off's goal check of
       ``batch_cycles`` has not been run.
   * - 2
     - Each sample names its rows twice, or one ID is repeated 512 times. Two
       adds to one partial-sum entry were issued a cycle apart, forwarding
       covered only distances of four and five, and the batch took 5,100 to
       8,200 cycles.
     - high
     - Staging releases a row only when its four beats are in, and the adds run
       per ID with the four beats in turn, so adds to one entry are at least
       four cycles apart.
     - ``repeats`` (each sample names its rows two to four times) and
       ``hot_id`` (one ID 512 times, and one row 256 times in each of two
       samples) pass in run r14 with bit-exact pooled beats and
       scatter-adds. Neither run measures the batch period, which only the
       bench's watchdog bounds.
   * - 3
     - A backward batch B1 followed by a forward batch F2. The gradient writes
       filled the buffer, only a drain cleared the valid map, and F2's first
       adds read B1's gradients.
     - high
     - Gradient writes set the valid map, and the map is cleared after the last
       gradient read, before the buffer passes on.
     - ``bwd_then_fwd`` passes in run r14. A forward batch that names
       only samples 0 to 15 follows a backward batch that wrote all 32
       samples, and every pooled beat, the unwritten samples included, is
       compared with the model.
   * - 4
     - Rows A to D of one sample with lane values 1.0, 2^-8, 2^-24 and 2^-24,
       whose beats 0 and 1 return with the rows in different orders. The BF16
       results of the two entries differ, and a model that uses one row order
       for the whole batch disagrees with the hardware.
     - medium
     - With whole rows released (row 2), adds run in the order in which rows
       complete in staging, and the testbench gives that order to the model.
     - ``beat_order`` passes in run r14. Its scripted batches carry
       these values with beats 0 and 1 returned in different row orders, and
       every pooled beat is compared bit exact with the model in completion
       order.
   * - 5
     - IDs sent as F1, F2, B1. F2's sums hold the partial-sum buffer until its
       strobe and B1's gradients wait for the buffer. A tensor core that
       strobes F2 only after B1 is done deadlocks with the block.
     - medium
     - The buffer is given to batches in ID-link order, and the interface
       requires the tensor core to drain and send gradients in that order.
     - ``batch_order`` passes in run r14, with batches sent as
       F1 B1 F2 B2 and then F3 F4 B3 B4 and the tensor-core model keeping the
       stated order.
   * - 6
     - The enable is cleared and a descriptor written in the next AHB transfer
       while translation reads it, or a fabric reset clears the descriptors in
       the middle of a batch. Reads and scatter-adds go to mixed or zero
       addresses.
     - high
     - Descriptors have no reset. A descriptor write gets ERROR while the enable
       is set or the core reports itself active through a synchronizer. A
       fabric reset keeps the descriptors, and the core finishes the batches
       that it holds.
     - ``descriptor_lock`` passes in run r14. Descriptor writes while a
       batch reads, and a write in the transfer after the enable is cleared,
       get ERROR and leave the descriptors unchanged. A fabric reset while the
       second batch reads leaves that batch to finish with every read address
       checked against the old descriptors, and no new batch is taken until
       the enable is set. The fabric reset once planned as a run of its own is
       part of this run.
   * - 7
     - The master's first write after HRESETn rises arrives while a two-stage
       synchronizer still holds the register bank in reset, and is lost.
       HREADYOUT low during reset breaks AHB-Lite.
     - high
     - The fabric domain uses ``ahb_hresetn`` directly, since its release is
       synchronous to ``clk_fabric``, and ``ahb_hreadyout`` is high during
       reset.
     - ``descriptor_lock`` passes in run r14. After a fabric reset with
       the core idle, a descriptor write starts in the first cycle after
       ``ahb_hresetn`` rises and its read in the next. After a fabric reset in
       mid-batch, a status read starts in that cycle and is followed by a
       descriptor write, which gets ERROR. Every run checks that
       ``ahb_hreadyout`` is high and ``ahb_hresp`` low in each fabric reset
       from its second edge on.
   * - 8
     - The tensor core drops ready at beat 10 with four beats in flight, which
       are lost, or holds ready low after its strobe, which pushes the first
       beat past 7 cycles.
     - high
     - The pooled output has no ready. The strobe commits the tensor core to
       128 beats at one a cycle.
     - Every run checks that each drain sends 128 consecutive beats and that
       its first beat comes exactly 6 cycles after the later of strobe and
       avail. ``backpressure`` throttles the other links (gaps in 30% of
       cycles on the ID and gradient links, read requests taken in 55% and
       scatter-adds in 45% of cycles, round trips drawn from 1 to 127
       cycles). All pass in run r14.
   * - 9
     - A core reset while the status acknowledge is high. The fabric's next
       request sees the old acknowledge through the synchronizer and reads
       stale status.
     - medium
     - After a reset of either side, that side starts a new request only after
       it has seen the other side's signal low through its synchronizer.
     - ``core_reset`` passes in run r14. In each of its three core
       resets in mid-traffic, a status read during the reset and one in the
       first fabric cycle after it must return a completed snapshot. As built,
       the core side of the status crossing has no reset, so a core reset
       cannot cut a handshake short. The resets fall where the traffic puts
       them and are not aimed at a high acknowledge.
   * - 10
     - All eight partial-sum macros face west, with the drain and gradient
       ingress east. Each row of four macros has about 552 nets crossing it,
       where only M6 runs west to east (525 tracks before straps), and 15.8 um
       are left for detours.
     - high
     - Each lane pair's adders, forwarding, rounding and widening sit at the pin
       edge of its macro, so only BF16 data crosses east (256 nets over the
       eastmost macro of a row). No more than half of the M6 tracks over a
       macro are planned for crossings.
     - Global route of run r13 gave no overflow, with 27.5% of the routing
       resources used overall, 46.1% on M2 and 33.5% on M6, and detailed
       routing ended with no violation and 704.1 mm of wire. The ``routing``
       and ``drc`` checks of sign-off pass on that routed block (runs r13
       and r14).
   * - 11
     - The macro views are typical only, so their 50 ps hold applies at FF,
       where a scan flop's clock-to-output is 32 to 42 ps. With 8 ps of
       uncertainty about 1,550 macro inputs are 16 to 26 ps short, which needs
       1,550 to 3,100 hold buffers.
     - medium
     - The macro clock pins are scheduled about 30 ps ahead of the register
       tree, and the hold buffers that remain are counted in the size
       estimate.
     - Hold is met at every corner in both modes, worst +1.4 ps at FF, in the
       release sign-off (run r14). The estimate pointed at the wrong class.
       ``make hold-report`` on run r13's tree found only 2 of the 2,417
       hold buffers on macro inputs (28 of 2,800 on the routed block), 732
       on scan links and 1,682 on port inputs. The macro clock pins lead the
       registers by 14.1 ps on average at FF on the routed block (-0.5 to
       33.7 ps), not the planned 30 ps, since the flow schedules them on SS
       arrivals at the tree stage. On run r10, 1,298 of 3,249 tree-stage
       hold buffers were scan links behind the ``clk_fabric`` gates, whose
       trees shared only the port with the rest of the clock. A root buffer
       on that clock took the tree stage to 2,417 with the same slack (run
       r12).
   * - 12
     - Taking the insertion delay (about 0.40 ns) out of the 0.521 ns left
       inside for a west output leaves 24 ps.
     - medium
     - No design change. The port budgets count from the mean clock arrival at
       the registers, so the insertion delay cancels, and the port registers
       are bounded to 5% of the period from that mean.
     - The ``clocks`` check of sign-off passes, with the port budgets taken
       from the mean arrival of the routed block (run r14). The port
       registers of ``clk_core`` lie within 31.3 ps of that mean at SS
       against the bound of 55.6 ps, and the worst west output has +30.2 ps
       of setup slack at SS (sign-off ``slack`` check, run r14). The margin
       fell from +127.0 ps (run r11) when the port buffers moved to their
       pins, since the long wire now stands before the buffer inside the
       block's budget.
   * - 13
     - About 12,700 flops and 37,300 other cells with the macros come to 54 to
       55% of a 250 x 125 um outline, not 52%.
     - medium
     - The trial outline is about 258 x 129 um, and the outline is derived
       again from the synthesized area at RTL freeze.
     - The floorplan stage sized the core from the scan netlist of the frozen
       RTL (12,519 um2 of cells and 8,871 um2 of macros) at 287.28 x 143.64
       um, and its check gave 51.8% against 52%. The trial outline would have
       been 64% on this netlist. The arithmetic is in the Invar-EMB Specification,
       section 10.1.

2 Review of the revised architecture
====================================

The revised architecture was read again in the same way, and four more cases
were found. They are listed below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - Software sets the enable, the first ID of a batch is taken at once, and
       software clears the enable and writes a descriptor before the core's
       busy signal has crossed to the fabric. Nothing refuses the write, and the
       batch that has just started reads the new descriptor for some rows and
       the old one for others.
     - high
     - The core returns ``core_active`` (synchronized enable or busy, a
       register that does not fall between the two) through a synchronizer.
       A descriptor write gets ERROR while the enable is set, while
       ``core_active`` is seen high, or while an enable just set has not yet
       come back from the core's enable synchronizer (release 1.0.1, finding
       34).
     - ``descriptor_lock`` passes in run r14. A descriptor write right
       after an enable pulse (set, then cleared in the next transfer) gets
       ERROR, as does one right after the enable is cleared in mid-batch. An
       enable set while the core is in reset keeps the lock until the core
       has seen it.
   * - 15
     - A core reset in the middle of a batch. The sender goes on with the rest
       of the batch, which the core takes as a new batch, and the tensor core
       goes on with the rest of a gradient stream, which the core takes as the
       gradients of the next backward batch.
     - high
     - After a core reset the ID and gradient links stay closed until the core
       has seen the enable low and then high, and software clears and sets the
       enable so that the senders restart at a batch boundary. No read is
       issued for 1,024 cycles, and beats for rows that are not outstanding are
       dropped and counted.
     - ``core_reset`` passes in run r14. It resets the core during the
       reads of one batch, the scatter-adds of another and the gradients of a
       third, and once while idle with ``scan_mode`` at 1. In the first cycle
       after ``rst_core_n`` rises and in the first cycle after the reset ends,
       the bench offers an ID, a read beat, a drain strobe and a gradient
       beat. It checks that no output moves in reset, that no read comes
       within 1,024 cycles (the first came after 1,025), that
       ``west_id_ready`` and ``east_grad_ready`` stay low until the enable has
       been seen low and then high, and the stale-beat and ignored-strobe
       counts.
   * - 16
     - After power-up the descriptors, which have no reset, hold random values.
       A table that software does not use may come up valid, and its IDs are
       then read from random addresses.
     - medium
     - Descriptor contents after power-up are undefined, and software must
       write all 16 descriptors, with valid at 0 for unused tables, before the
       first enable. The block cannot tell a descriptor that was not
       written, so the rule is the software's.
     - Every run writes random values into all 48 descriptor registers and
       reads them back before it writes the real ones, and every run passes
       in run r14. No run can check that software keeps the rule.
   * - 17
     - A tensor core strobes twice before a batch's sums are complete. The
       number of strobes that the block holds was not defined, so the block
       could drain once or twice and a testbench could not decide which is
       right.
     - medium
     - At most one strobe is held. A strobe that arrives while one is held, or
       while a drain runs, is ignored and counted, and the tensor core must not
       strobe again before it has seen ``east_pool_last``.
     - ``backpressure`` passes in run r14. It strobes six times while a
       strobe is held or a drain runs and four times in the cycle of
       ``east_pool_last``, and checks the ignored-strobe count (10) and the
       latency of every drain that follows.

3 Findings during implementation
================================

The faults below were found while the design was built and run. They are
listed in the same form, with the commit or run that fixed each, or the reason
why it is still open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The synthesized block at ``SORT_LANES`` of 4 has 91,582 cells and
       15,101 flops, about 1.8 times the planned 50,000 placed instances. The
       plan did not count the scatter-add queue of eight 512-bit words, the
       port registers (about 1,400 flops) or the width of 16 pipelined FP32
       lanes, and about 8,000 of the cells are buffers that synthesis puts in
       and placement sizes again (run r01). The timing rebalance of run r02
       added 1,059 cells and 678 flops.
     - medium
     - Four sort lanes instead of eight saved about 9,100 cells (run r01),
       and the outline was derived from the real netlist (row 13). Since
       ``SORT_LANES`` is at its smallest, the planned size is corrected to
       the measured one: 91,332 synthesized cells and 97,008 placed cells
       besides the macros, by unit in the Invar-EMB Specification, section
       2.1.
     - Synthesis summaries of runs r01 and r02, and ``make unit-count`` on the
       final database of run r13, which run r14 rebuilt unchanged.
   * - 19
     - Control counted a batch only when its first ID left the ingress buffer.
       ``west_id_ready`` therefore stayed high for up to three cycles after
       the transfer that made four batches held, and rose again too early
       after a batch gave the buffer up.
     - medium
     - Ingress frames batches at the port. It pulses ``batch_open`` at the
       transfer of a batch's first ID and drops ``west_id_ready`` at the same
       edge when that transfer fills the pass queue (commit 41c88fd). The
       interface had allowed the lag at commit add8f6e and states the exact
       rule again.
     - The ready check of every run, which fails when ``west_id_ready`` is
       high in any cycle after four batches are held. It found the fault and
       passes in run r14.
   * - 20
     - A drain strobe held with no batch in the block counted as busy. It kept
       ``core_active`` high, so the descriptors stayed locked until a forward
       batch used the strobe.
     - medium
     - A held strobe no longer counts as busy. Only complete sums that wait
       or a drain that runs keep the drain busy (commit add8f6e).
     - ``descriptor_lock``, which strobes in the first cycles after a core
       reset and then expects STATUS to show the lock without active. It found
       the fault and passes in run r14.
   * - 21
     - The flow's constraints left ``scan_mode`` free. The reset gating of the
       ready and valid outputs then became a path from an input port through
       the synchronizer bypass at the functional period, and placement showed
       it at -282.8 ps on five endpoints. The path is false, because the
       bypass is only used in scan.
     - low
     - The flow's constraints hold ``scan_mode`` at 0, as the ``func`` mode's
       constraints for sign-off already did (commit 6f5cc5e). The bypass is
       timed in ``shift``.
     - Placed timing in run r03.
   * - 22
     - The staging macros in the south-west feed the adder slices in the
       centre with no register on the way. After placement this path had
       -74.3 ps of slack at SS.
     - medium
     - A ``repair_timing`` pass after ``repair_design`` brings the placed
       worst slack to +14.7 ps with no failing path (run r03). No design
       change has been made, and the margin is small before the clock tree
       and routing.
     - Placed timing in run r03. After routing, the staging macros' paths
       into the first FP32 adder stage missed by up to 11 ps and a control
       path from the staging done queue to the adder array by 44 ps in the
       whole sign-off run of run r05. The flow's later runs close them at
       placement and the tree: on the released block the class has +28.1 ps
       at SS (``make path-report``, run r13), and setup passes in the release
       sign-off (run r14).

   * - 23
     - Static drop on the routed layout of run r04, fed at the M9 pins with
       the sign-off workload's power (152 mW at TT, macros included), was 4.9%
       on VDD and 5.0% on VSS against 2%. The worst points were the register
       files (34 mV), whose current the analysis draws at one point, and the
       adder rows (21 mV). M6 straps joined M7 only every 21.6 um, and a
       register file had one or two M5 straps over its pins.
     - high
     - M7 straps every 5.4 um and M5 straps every 2.7 um (commit fb8a30f).
       The drop solved again on the placed database of run r05 with the same
       instance power fell from 5.1% to 1.5% (macros 10.6 mV, cells 9.3 mV).
     - The ``ir`` check of sign-off on the routed layout of run r06, and of
       the release run r14: 1.54% on each rail (10.8 mV), with the macros'
       power counted twice, so the figure is pessimistic.
   * - 24
     - The GDS drew the SRAM macros from their LEF abstracts. Each abstract
       has M4 signal pins 24 nm wide and 24 nm from a supply pin, which the
       kit's deck flags (M4.S.2 and M4.W.5, 412 markers in the windows
       judged on run r04). Stock blocks leave these macros empty in the GDS.
     - medium
     - The GDS keeps only each macro's outline (commit df1961c). ``signoff
       --only lvs`` passes on that GDS, taking the macros as black boxes by
       their LEF pins.
     - The ``drc`` and ``lvs`` checks of the whole sign-off run.

4 Surviving mutants
===================

The mutant check run alone at commit d4586d5 caught 28 of 30 mutants over all
modules and 18 of 20 control mutants, against bars of 26 and 14. It left the
same four survivors as the sign-off run of commit 41c88fd. The check's own
proofs did not finish on mutants 14, 101 and 106. In runs r13 and r14, on a
faster machine, the check's own proof of mutant 106 finished and counted it
as equivalent, so 19 of 20 control mutants were caught and 14, 17 and 101
survive. Mutant 17 changes the clock pin of a macro, which the check does not
set aside. The project's own proofs
(``make prove-mutants``) show that no port can tell mutants 14, 101 and 106
from the design (sections 4.1 and 4.2). Mutant 17 stays argued, not proved
(section 4.3). The check names a mutant
by one net of the flattened design, which can be an alias of the net in the
RTL, and by the source line that Yosys gives the changed cell. The check's
text and the change that it stands for are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - No.
     - Text of the mutant check
     - Change in the RTL
   * - 14
     - ``rtl/emb_front.sv:188: u_front.merger_busy stuck at 0 in
       'ingress_busy | sorter_busy | merger_busy', in the logic of
       u_front.front_busy``
     - ``merger_busy`` is left out of the registered ``front_busy``.
   * - 17
     - ``rtl/emb_regfile_128x64.sv:15:
       u_back.u_adder_array.g_slice[0].u_slice.u_add_high.clk inverted at
       pin wclk of u_back.u_adder_array.g_slice[3].u_slice.u_regfile.u_macro``
     - The named net is ``clk_core``. The partial-sum register file of
       slice 3 (FP32 lanes 6 and 7) writes at the falling edge of
       ``clk_core``, and its read port stays on the rising edge.
   * - 101
     - ``rtl/emb_adder_array.sv:542: 'fwd_active || fwd_flush || bwd_active
       || bwd_flush' stuck at 0 in 'fwd_active || fwd_flush || bwd_active ||
       bwd_flush || grads_in', in the logic of u_back.u_adder_array.busy``
     - The four batch-state terms are left out of the adder array's
       ``busy``. ``grads_in``, ``cur_valid``, the pipeline and the
       scatter-add queue terms stay.
   * - 106
     - ``rtl/emb_bitonic_sorter.sv:100: u_front.u_sorter.g_stage[0].step_in
       stuck at 0 in 'for (int i = 0; i < LANES; i++) begin', in the logic of
       u_front.u_sorter.collect``
     - ``g_stage[0].step_in`` is ``launch``. In the mutated netlist the
       stuck net drives only the enable that writes the pad key into lane 2
       (``LANES - 2``) at a launch with no arriving ID, the last branch of the
       ``collect`` process. Line 100 is the loop of the branch with an
       arriving ID, whose pad writes are unchanged.

4.1 Mutant 106, proved
----------------------

The mutant is proved equivalent in two steps, each a miter of two copies
that ABC's ``dprove`` must show equal at every output in every cycle.

* The sorter (``SORT_LANES`` of 4) against the sorter with the mutant
  applied. Each write word (``load_wr_even``, ``load_wr_odd``) is compared only
  while its write enable is high, and every other output in every cycle.
* The merger against the merger whose write words are zeroed while their
  enables are low. Its outputs and the pins of the four sort-buffer macros,
  which are cut out, are compared. The two copies read one free macro data
  input.

The first step shows that the mutant changes only words that are written
with their enable low. The second shows that the merger never uses such a
word. ``load_open``, the merger's only output back to the sorter, leaves a
register, so the two steps compose cycle by cycle, and ``in_ready`` and
``busy``, the sorter's other outputs, are compared in the first step. Both
copies start from all registers at zero, as in the mutant check's own proofs,
and the reset input is free in every cycle. Registers without a reset
therefore start at zero and not at an arbitrary value.

``make prove-mutants`` runs both steps and two runs that must fail, and
fails unless every result is the expected one. The results are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Run
     - Result
     - What it shows
   * - ``mutant_106_sorter``
     - equivalent
     - The sorter's outputs are unchanged while a word is masked by its
       write enable.
   * - ``mutant_106_merger``
     - equivalent
     - The merger's outputs and macro pins do not depend on a word while its
       write enable is low.
   * - ``control_unmasked``
     - differs
     - Without the mask the proof fails. In frame 5 the stale key reaches
       ``load_wr_even`` while ``load_wr_en`` is 0.
   * - ``control_launch_pad``
     - differs
     - A mutant that leaves lanes 0, 1 and 3 unpadded at a launch with an
       arriving ID is found in frame 5.

The target ran in 34 s at commit d4586d5, of which the sorter step took 22 s
of ABC time. With the proof time cut to 2 s, the sorter step ends undecided
and the target fails. The mutant check does not read these proofs and still
counts mutant 106 as a survivor.

4.2 Mutants 14 and 101, proved
------------------------------

Each of the two mutants changes only the next value of one registered busy
flag, ``front_busy`` for mutant 14 and ``back_busy`` for mutant 101, and the
only reader of either flag is the next value of ``core_active`` in
``emb_control``. While ``core_active`` takes the same next value in both
designs, the mutant therefore stays in the state of the good design with only
that flag replaced, and every port, ``core_active`` into the fabric domain
included, behaves the same. It is enough to show on the good design alone that
in every reachable state in which the flag and its mutant copy differ, another
term of the next ``core_active`` is 1. The mutant copy is a register beside the
design that takes the flag's next value without the faulty term.

The checks are made on the core domain without the AHB slave, the status
crossing and the reset synchronizer. The enable, the descriptors and the core
reset are free inputs in every cycle, the 16 macros are cut out with free read
data, and registers without a reset start undefined. The only constraint is a
core reset in the first cycle, which the Invar-EMB Interface, section 5,
requires at power-up. Nets that steer no batch are cut to free inputs as well,
among them the range check, the merge compare, the merger's pass ends and load
counts, and the staging and translation signals that the adder array and
``back_busy`` read. A cut net may take any value in any cycle, so a result
proved with the cut holds without it.

The masking term is the pass queue (``head_valid_next``). ABC's ``pdr`` did not
converge on that statement over the core domain in 25 minutes, so it is proved
in six steps, each of which assumes only what earlier steps proved. Two
counters beside the design count the batches that the front end holds, from
``batch_open`` to ``map_done``, and those that the back end holds, from
``map_done`` to the pop of the pass queue. Both saturate at 15, so each is a
lower bound of the true count. The steps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 22 46 26

   * - Step
     - Run
     - What is proved
     - Model
   * - 1
     - ``busy_framing``
     - The ingress port count equals the framing count advanced by the words
       in the main and skid registers.
     - Core domain
   * - 2
     - ``busy_drain_start``
     - The drain reads entry 0 exactly in the cycle after it starts.
     - Core domain
   * - 3
     - ``busy_front``
     - ``map_done`` never comes while the front-end count is 0, and the count
       is not 0 in the cycle after ``front_busy`` and its mutant copy differ.
     - Front end alone, with ``id_accept_en``, ``id_last_slot`` and
       ``map_free`` free, step 1 assumed
   * - 4
     - ``busy_back``
     - No pop of the pass queue comes while the back-end count is 0, and the
       count is not 0 in the cycle after ``back_busy`` and its mutant copy
       differ.
     - Back end and control alone, with every front-end output and the
       drain's entry counter free, step 2 assumed
   * - 5
     - ``mutant_14_queue``, ``mutant_101_queue``
     - The pass queue count equals the sum of the two counts, which never
       exceeds 4, and it is not 0 in the cycle after the flag and its mutant
       copy differ.
     - Core domain, steps 1, 3 and 4 assumed
   * - 6
     - ``mutant_14_masked``, ``mutant_101_masked``
     - Wherever the flag and its mutant copy differ, another term of the next
       ``core_active`` is 1.
     - Core domain, steps 1, 3, 4 and 5 assumed

Step 6 compares registered copies of the difference and of the other terms,
one cycle late, because step 5 speaks of the queue count in the cycle that
follows the difference.

``make prove-mutants`` runs the steps together with the runs that must fail,
which are listed below. Each step first searches 30 cycles with ``bmc3`` for at
most 60 s and then runs ``pdr`` for at most 900 s. A step that is neither
proved nor failed fails the target.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Run
     - Result
     - What it shows
   * - ``control_14_no_queue``
     - differs
     - Step 6 of mutant 14 without the pass queue among the other terms fails
       in frame 13.
   * - ``control_101_no_queue``
     - differs
     - Step 6 of mutant 101 without the pass queue fails in frame 19.
   * - ``control_port_count``
     - differs
     - Step 1 finds a port count that steps by two IDs in frame 5.
   * - ``control_drain_entry``
     - differs
     - Step 2 finds a drain that starts at entry 1 in frame 22.
   * - ``control_double_map``
     - differs
     - Step 3 finds a ``map_done`` raised also at the end of the last pass in
       frame 13.
   * - ``control_double_drain``
     - differs
     - Step 4 finds a ``drain_done`` raised also at the first pooled beat in
       frame 13.
   * - ``control_early_pop``
     - differs
     - Step 5 finds a pass queue that is also popped at ``map_release`` in
       frame 19.

The whole target ran in 8 min 43 s on one core, at the commit that added
these proofs, of which the back-end step took 357 s of ``pdr`` time and the
front-end step 13 s.
Every other step was proved in less than a second of ``pdr`` time. The mutant
check does not read these proofs and still counts mutants 14 and 101 as
survivors.

4.3 Mutant 17, still surviving
------------------------------

By the argument below, no port behaviour of the Invar-EMB Interface shows
mutant 17, so no testbench run can catch it. The argument has not been proved,
for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - No.
     - Why no port shows it
     - Why it is not proved
   * - 17
     - Every write input of the register file comes from a register on the
       rising edge, so the falling-edge write stores the same word at the
       same entry half a cycle early. Only a read at the next rising edge of
       that entry can see it. For an add this is a read issued five cycles
       after the add whose sum is written, and there the operand select
       takes the forwarded sum and not the read data. Gradients are taken
       only after ``drain_done`` of the drain ahead, four cycles after its
       last read, and a combine starts at least two cycles after the last
       gradient write.
     - A zero-delay simulation stores the same data, and a proof at the
       ports would need a model with both clock edges of the adder array
       together with the control that orders drains, gradients and
       combines. Only a timing view would show the change, as half-cycle
       paths to the write pins.

5 Review of the status-register change
======================================

Release 1.1 adds STAT_PERIOD and STAT_WAIT (Invar-EMB Interface, section 3.6).
The change crosses the status transfer, so its plan was read before the patch
was written, by working through it a refresh between the two reads, a core
and a fabric reset alone in mid-batch and mid-transfer, overlapping batches,
saturation and a read in the first cycle after each reset ends, against the
released RTL. Cases that held are not listed: the capture of STAT_WAIT on the
STAT_PERIOD read's edge keeps the pair coherent across a refresh, a read in
the first cycle after a fabric reset returns 0 because the first request
needs eight quiet cycles, and a first ID transferred in the cycle of the
previous finish gives a period equal to the distance of the two finishes. The
faults found are listed below with their fixes. Bench runs are those of the
ECO bench, which adds the run ``memory_wait`` to the eleven of release 1.0 and
checks both registers in all twelve. All twelve fail on the released RTL and
pass on the patched RTL (sign-off ``bench`` on the ECO configuration).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The tensor core holds the drain strobe of forward batch F1 for 5,000
       cycles. F2's 32 reads return at once, but its rows cannot reach the
       adder array while F1 owns the partial-sum buffer, so all 32 staging
       rows stay in use and translation cannot issue. Counting that as a
       staging stall gives F1 a wait near its whole period although memory
       stalled nothing.
     - medium
     - A staging stall counts only while no completed row waits for the adder
       array.
     - ``memory_wait``: a forward batch whose drain strobe is withheld for
       66,000 cycles while the next batch's 64 rows fill staging; the period
       saturates and the wait stays within the bench's bounds (40 read, 20 to
       50 allowed). The mutant that holds the waiting-row term at 1 is caught
       there.
   * - 26
     - A backward batch whose IDs are all dropped issues no scatter-add, so
       "two cycles after the last scatter-add" defines no finish. Its finish
       is five cycles after its last gradient beat, or later if its map is
       loaded late, which the ports do not show. The interface also said that
       a backward batch is counted at its last scatter-add, two cycles early.
     - medium
     - The Invar-EMB Interface, section 2.7, gives both finish cycles.
     - The bench takes the five-cycle finish and allows 256 cycles more for
       such a batch. In ``invalid_ids`` the RTL met the five-cycle finish
       exactly. A late map load is not reached by any run.
   * - 27
     - The staging condition of the wait uses translation's head and the
       staging rows in use, which no port shows, so a bench that sees only
       ports cannot count it exactly. Whether a cycle in which the request
       register is draining counts was also left open.
     - medium
     - The condition is written out as a signal expression, the request
       register free included. The bench checks STAT_WAIT exactly where the
       condition cannot hold and by bounds elsewhere.
     - Every run: STAT_WAIT exactly where the staging condition cannot hold (55
       reads over the twelve runs), by bounds elsewhere; ``memory_wait`` long
       round trip reads 511 against bounds of 425 to 1,176. The bounds rest on
       allowances of the bench, not on figures of the interface.
   * - 28
     - One flop that ORs both west ready inputs (555 ps input budget) with
       translation and staging state must sit far from at least one of them.
       ``west_sadd_ready`` already has the block's worst input path
       (+25.4 ps) with about 550 loads, and block setup slack is +5.2 ps.
     - medium
     - Each stall has its own flop beside its source, and a second stage ORs
       them, with held and finish delayed to match.
     - The ECO's sign-off timing (runs r16 and r17; in run r17 setup
       +13.5 ps at SS and hold +2.7 ps at FF in the flow's own timing).
   * - 29
     - A core reset of three cycles just after a status capture: a read in the
       first cycle after the reset returns the figures from before it, and
       the plan gave no expected value.
     - medium
     - The interface states that such a read returns one status copy, either
       from before the reset or zeros, and zeros within 32 ``clk_fabric``
       cycles.
     - ``memory_wait``: a core reset of 300 cycles mid-batch, after which the
       first read returns zeros, and one of 20 cycles, after which it returned
       the copy from before the reset. ``core_reset`` reads the pair after each
       reset.
   * - 30
     - The plan left out the scan of about 210 new flops in two clock domains,
       and the ECO's sign-off configuration.
     - medium
     - The ECO swaps and stitches the new flops into the eight chains, kept
       balanced to one flop, and has its own sign-off configuration with a
       frozen table.
     - ECO scan step: eight chains of 1,922 flops with one lockup latch; scan
       shift simulation on the ECO netlist (runs r16 and r17); sign-off
       ``frozen`` and the rest of the ECO configuration (runs r16 and r17).
   * - 31
     - A sketch of the additions mapped to 928 cells before repair, more than
       a few hundred, near the limit of 1,500 that the change set.
     - low
     - The capture stays, because the two registers must be coherent without
       a retry. The measured count is in the ECO's run record.
     - ECO patch report: 1,024 cells added (216 flops) and 134 removed, then
       102 by repair (run r16); in run r17 1,024, then 7 clock leaf buffers
       and 98 by repair and hold guard.
   * - 32
     - ``east_pool_last`` and ``east_pool_avail`` are not gated by the reset
       at the port, so in the cycle from edge e0 + 1 to e0 + 2 of a core reset
       they keep their values, where the interface said that they are low.
     - low
     - No change to release 1.0's logic. The interface states the cycle, and
       that ``east_pool_last`` counts only with ``east_pool_valid``, which is
       low. Its first wording, that the flags keep their values in that
       cycle, was wrong and is corrected: they show what the drain registered
       at edge e0 + 1.
     - ``core_reset``: a core reset with beat 127 of forward batch 6's drain
       due in its first cycle, and one in forward batch 7 while
       ``east_pool_avail`` is high and a strobe, sent as the previous reset
       ended, has been held since before the flag rose. The run fails if either
       reset misses its point. Both come before the reset in the gradients of
       batch 8, so batches 9 to 11 still finish after the last reset in
       traffic, and STAT_PERIOD and STAT_WAIT are read for each of them
       (finding 29). The bench checks the links low from edge e0 + 1, both
       flags low from e0 + 2 to the end of the reset, and ``east_pool_last``
       counted only with ``east_pool_valid``. In the first of the two resets
       ``east_pool_last`` rose without valid in the cycle from e0 + 1, the
       cycle that beat 127 would have taken.
   * - 33
     - A second master reads STAT_PERIOD between another master's reads of
       STAT_PERIOD and STAT_WAIT and replaces the capture.
     - low
     - Both registers carry the batch field. The integration notes' sequence
       compares the two and reads again when they differ.
     - ``memory_wait``: the bench's one AHB port plays two masters, whose
       transfers an interconnect serializes at the slave. Master B reads
       STAT_PERIOD between master A's reads after a later batch has
       finished, A's STAT_WAIT carries B's batch, and A's pair read again
       is coherent and equal to the bench's exact period and wait. The
       in-turn orders of the Invar-EMB Interface, section 4, are read on
       one copy, across a refresh and across a finish.

6 Review of the release 1.0.1 mends
===================================

Release 1.0.1 mends two faults of release 1.0's RTL, found after its release
and listed as findings 34 and 35. The plan of the mends was then read by
working concrete cases through it: the enable pulse of finding 34 in and around
a core reset, the reset released during a pulse, the case of finding 14, pulses
of the shortest length that AHB allows at every phase of the two clocks, a
fabric reset while an enable is pending, and every class of first gradient in
the combine, the forward pass and the drain. Cases that held are not listed.
Bench runs are those of release 1.0.1's bench, which adds ``first_grad_nan`` to
the eleven runs of release 1.0 and the lock checks of the mends to
``descriptor_lock``. ``descriptor_lock`` and ``first_grad_nan`` fail on release
1.0's RTL, and all twelve runs pass on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - With both resets released and the enable clear, ``rst_core_n`` is
       held low, CTRL.enable is set and cleared in the next transfer, and the
       core reset then ends. The pending enable waited for ``core_active``,
       which a core reset holds low, so STATUS read 0x4 for ever and every
       descriptor write got ERROR.
     - high
     - The core returns its synchronized enable through a register without
       reset, and a synchronizer in the fabric. The pending enable ends when
       the enable has come back, in or out of a core reset (Invar-EMB
       Interface, section 3.4).
     - ``descriptor_lock``: four pulses inside a core reset, released 20 or
       300 core cycles after the clear, and 24 pulses set around the cycle in
       which a core reset takes effect. STATUS must read 0 from 8
       ``clk_fabric`` cycles after the clearing write, and a descriptor write
       then gets OKAY. A lock without any pending enable also passes this
       run, since at the bench's clocks the four-cycle hold covers the
       activity crossing, so no run shows that the pending enable is needed.
   * - 35
     - A backward batch whose rows have one ID each, with NaN gradients of
       several payloads and both signs. The combine starts each beat's sum as
       -0 + x, and the adder turns every NaN into 0x7FC00000, so the first
       gradient was not taken as it is.
     - medium
     - The adder keeps operand a's NaN, with its sign and payload, in the add
       that starts a combine sum (Invar-EMB Specification, section 5).
     - ``first_grad_nan``: the defect's four-ID batch with eight gradient
       values across the lanes, 32 single-ID rows with more NaN payloads,
       both infinities, a subnormal and zeros, and rows of two and three IDs
       whose NaN sums must read 0x7FC00000, each scatter-add lane checked
       bit for bit. A probe adder that passes every NaN unchanged fails the
       third batch.
   * - 36
     - In the first version of the mend, the pending enable was cleared only
       in a cycle without a CTRL write. CTRL written 1, 0, 0 back to back: the
       enable is high for two ``clk_fabric`` cycles, and at some phases of
       ``clk_core`` the fabric sees the returned enable for one cycle only,
       the data phase of the third write. The clear was lost and the lock
       stayed set, also with the core out of reset, which release 1.0 did
       not do.
     - medium
     - The clear of the pending enable no longer waits behind a CTRL write,
       and a new setting write wins over it.
     - ``descriptor_lock``: 1, 0, 0 and 1, 0, 1, 0, 0 repeated 80 times each
       with the core in reset and out of reset, the ``clk_core`` phase moved
       through all of 40 bins. On the first version 11 or 12 of 80 pulses
       left the lock set in each of the four sweeps, at phases of 0.002 to
       0.274 ns; on the final mend none did.
   * - 37
     - Release 1.0's ``descriptor_lock`` run checked that an enable pulse in a
       core reset keeps the lock set, which is finding 34 itself, so the
       mended RTL failed it.
     - medium
     - Release 1.0.1's bench changes that step to the mended rule. The rest of
       the run is as released.
     - ``descriptor_lock`` fails at that step on release 1.0's RTL (STATUS
       0x4 where 0 is expected) and passes on the mended RTL.
   * - 38
     - The new crossing was missing from the receivers of ``shift``, so it was
       timed with a hold check there, unlike every other crossing, and the
       specification still gave the old pending rule and ten synchronizer
       flops.
     - low
     - ``constraints/shift.sdc`` lists ``u_ahb_slave.u_ack_sync`` among the
       receivers, and the sign-off configuration lists
       ``u_control.enable_ack_reg`` among the synchronized crossings. The
       specification's sections 8.3, 8.4 and 9.5 give the mended design.
     - Sign-off ``exceptions``, ``sdc`` and ``constrained`` in early mode
       on the placed block (run r26), and the whole sign-off on the routed
       block (run r27), where ``crossings`` passes with five synchronized
       single-bit crossings, ``u_control.enable_ack_reg`` among them.
