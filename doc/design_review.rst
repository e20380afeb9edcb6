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
flow run that covers it. Testbench runs are named by their ``+test`` plusarg.
None of these runs exists yet, so each is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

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
     - ``workload`` and ``unique``, with ``batch_cycles`` against its bound
       (planned)
   * - 2
     - Each sample names its rows twice, or one ID is repeated 512 times. Two
       adds to one partial-sum entry were issued a cycle apart, forwarding
       covered only distances of four and five, and the batch took 5,100 to
       8,200 cycles.
     - high
     - Staging releases a row only when its four beats are in, and the adds run
       per ID with the four beats in turn, so adds to one entry are at least
       four cycles apart.
     - ``repeats`` and ``hot_id``, cycles and bit-exact sums (planned)
   * - 3
     - A backward batch B1 followed by a forward batch F2. The gradient writes
       filled the buffer, only a drain cleared the valid map, and F2's first
       adds read B1's gradients.
     - high
     - Gradient writes set the valid map, and the map is cleared after the last
       gradient read, before the buffer passes on.
     - ``bwd_then_fwd``, F2's pooled rows against the model (planned)
   * - 4
     - Rows A to D of one sample with lane values 1.0, 2^-8, 2^-24 and 2^-24,
       whose beats 0 and 1 return with the rows in different orders. The BF16
       results of the two entries differ, and a model that uses one row order
       for the whole batch disagrees with the hardware.
     - medium
     - With whole rows released (row 2), adds run in the order in which rows
       complete in staging, and the testbench gives that order to the model.
     - ``beat_order``, bit exact (planned)
   * - 5
     - IDs sent as F1, F2, B1. F2's sums hold the partial-sum buffer until its
       strobe and B1's gradients wait for the buffer. A tensor core that
       strobes F2 only after B1 is done deadlocks with the block.
     - medium
     - The buffer is given to batches in ID-link order, and the interface
       requires the tensor core to drain and send gradients in that order.
     - ``batch_order``, in the orders F1 B1 F2 B2 and F1 F2 B1 B2 (planned)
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
     - ``descriptor_lock`` (ERROR, addresses unchanged) and ``fabric_reset``
       (the batch completes with the old addresses) (planned)
   * - 7
     - The master's first write after HRESETn rises arrives while a two-stage
       synchronizer still holds the register bank in reset, and is lost.
       HREADYOUT low during reset breaks AHB-Lite.
     - high
     - The fabric domain uses ``ahb_hresetn`` directly, since its release is
       synchronous to ``clk_fabric``, and ``ahb_hreadyout`` is high during
       reset.
     - ``fabric_reset``, a write and a read in the first cycle after
       ``ahb_hresetn`` rises (planned)
   * - 8
     - The tensor core drops ready at beat 10 with four beats in flight, which
       are lost, or holds ready low after its strobe, which pushes the first
       beat past 7 cycles.
     - high
     - The pooled output has no ready. The strobe commits the tensor core to
       128 beats at one a cycle.
     - All runs check 128 consecutive beats and the same latency for each
       batch, ``backpressure`` covers the other links (planned)
   * - 9
     - A core reset while the status acknowledge is high. The fabric's next
       request sees the old acknowledge through the synchronizer and reads
       stale status.
     - medium
     - After a reset of either side, that side starts a new request only after
       it has seen the other side's signal low through its synchronizer.
     - ``core_reset``, a status read during the reset and in the first cycles
       after it (planned)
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
     - Congestion map of the first placement and global-route overflow, in its
       run record (planned)
   * - 11
     - The macro views are typical only, so their 50 ps hold applies at FF,
       where a scan flop's clock-to-output is 32 to 42 ps. With 8 ps of
       uncertainty about 1,550 macro inputs are 16 to 26 ps short, which needs
       1,550 to 3,100 hold buffers.
     - medium
     - The macro clock pins are scheduled about 30 ps ahead of the register
       tree, and the hold buffers that remain are counted in the size
       estimate.
     - Hold at FF after clock tree synthesis, with the hold-buffer count, in
       its run record (planned)
   * - 12
     - Taking the insertion delay (about 0.40 ns) out of the 0.521 ns left
       inside for a west output leaves 24 ps.
     - medium
     - No design change. The port budgets count from the mean clock arrival at
       the registers, so the insertion delay cancels, and the port registers
       are bounded to 5% of the period from that mean.
     - Port-register skew after clock tree synthesis, and the port budget and
       clock checks of sign-off (planned)
   * - 13
     - About 12,700 flops and 37,300 other cells with the macros come to 54 to
       55% of a 250 x 125 um outline, not 52%.
     - medium
     - The trial outline is about 258 x 129 um, and the outline is derived
       again from the synthesized area at RTL freeze.
     - Utilization reported by the floorplan stage at each synthesis (planned)

2 Review of the revised architecture
====================================

The revised architecture was read again in the same way, and four more cases
were found. They are listed below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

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
       been seen as ``core_active``.
     - ``descriptor_lock``, a descriptor write directly after the enable is set
       and directly after it is cleared (planned)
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
     - ``core_reset``, an access on each core port in the first cycle after
       the reset and the stale-beat count (planned)
   * - 16
     - After power-up the descriptors, which have no reset, hold random values.
       A table that software does not use may come up valid, and its IDs are
       then read from random addresses.
     - medium
     - Descriptor contents after power-up are undefined, and software must
       write all 16 descriptors, with valid at 0 for unused tables, before the
       first enable. The block cannot tell a descriptor that was not
       written, so the rule is the software's.
     - All runs write random values into all descriptors before the real
       ones (planned)
   * - 17
     - A tensor core strobes twice before a batch's sums are complete. The
       number of strobes that the block holds was not defined, so the block
       could drain once or twice and a testbench could not decide which is
       right.
     - medium
     - At most one strobe is held. A strobe that arrives while one is held, or
       while a drain runs, is ignored and counted, and the tensor core must not
       strobe again before it has seen ``east_pool_last``.
     - ``backpressure``, double strobes and the ignored-strobe count (planned)
