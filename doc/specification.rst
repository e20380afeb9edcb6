========================
Invar-EMB Specification
========================

1 Design
========

Invar-EMB (top module ``invar_emb``) is the embedding gather and gradient
scatter engine of an AI training accelerator. It is one flat block in ASAP7,
built from LVT and RVT cells only, with 16 SRAM macros. Its size is the
measured one of section 2.1: 91,332 synthesized cells and 97,434 placed
instances besides the macros. The core runs at 900 MHz on ``clk_core``. A 32-bit AHB-Lite slave on
``clk_fabric`` (400 MHz, asynchronous to the core) holds the control register,
16 table descriptors and the status counters.

The engine works on batches of up to 512 row IDs. Each ID names a table, a row
of that table and a sample. A forward batch reads from memory the rows that
its IDs name and sums the rows per sample into 32 pooled rows, which go to the
tensor core. A backward batch takes one gradient row per sample from the tensor
core, sums for each unique row the gradients of the samples that name it, and
sends each sum to memory as an FP32 scatter-add. Both kinds pass through the
same sort and dedup, so the host sends the IDs of a batch a second time for its
backward pass.

A row is 64 BF16 elements (128 bytes) in memory and travels as four 256-bit
beats of 16 lanes. A scatter-add row is 64 FP32 elements (256 bytes) and leaves
as four 512-bit writes. The memory network is on the west edge and the tensor
core is abutted on the east edge. The AHB slave, clocks, reset and scan are on
the north edge. Ports and registers are specified in the Invar-EMB Interface.

1.1 ID word
-----------

An ID is one 64-bit word on ``west_id_data`` with the fields below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Use
   * - 31:0
     - row
     - Row index within the table. It must be below the table's row count.
   * - 35:32
     - table
     - Descriptor index, 0 to 15.
   * - 40:36
     - sample
     - Sample within the batch, 0 to 31.
   * - 62:41
     - reserved
     - Ignored.
   * - 63
     - pass
     - 1 for backward. Only the first ID of a batch sets the pass.

An ID whose table descriptor is not valid, or whose row is not below the
table's row count, is dropped at ingress and counted. A row count is at most
2^26, so a kept row fits in 26 bits.

2 Units
=======

The block is built from the units below, one module each. SRAMs, clock gates
and synchronizers sit behind wrapper modules (``emb_sram_256x64``,
``emb_sram_256x32``, ``emb_sram_64x256``, ``emb_regfile_128x64``,
``emb_clock_gate``, ``emb_sync``, ``emb_reset_sync``).

.. list-table::
   :header-rows: 1
   :widths: 15 22 40 23

   * - Unit
     - Module
     - Job
     - Storage
   * - ID ingress
     - ``emb_id_ingress``
     - West ID link, range check, batch framing
     - Skid buffer
   * - Bitonic sorter
     - ``emb_bitonic_sorter``
     - Sorts groups of ``SORT_LANES`` IDs on the key {table, row, sample}
     - Pipeline registers
   * - Run merger
     - ``emb_run_merger``
     - Two-way merge passes between two pairs of sort buffers
     - Sort buffers, 4 x ``fakeram_256x64``
   * - Dedup
     - ``emb_dedup``, ``emb_dedup_map``
     - Flags the first ID of each unique row and writes the sorted batch into
       the dedup map
     - Dedup map, 2 x ``fakeram7_256x32``, 16 table start registers
   * - Translation
     - ``emb_translation``
     - Walks the dedup map, forms read and scatter-add addresses from the
       descriptors, issues reads
     - None
   * - Staging
     - ``emb_staging``
     - Gives each read a staging row of four beats, takes beats by tag,
       releases complete rows to the adder array
     - 2 x ``fakeram7_64x256`` (32 rows, 128 beats)
   * - Adder array
     - ``emb_adder_array``, ``emb_psum_slice``, ``emb_fp32_add``
     - 16 FP32 lanes in eight lane-pair slices, forward read-modify-write and
       backward combine
     - Pipeline registers
   * - Partial-sum buffer
     - ``emb_regfile_128x64`` in each slice
     - 32 samples x 64 FP32 with a valid map
     - 8 x ``fakeregfile_128x64``
   * - Drain
     - ``emb_drain``
     - Strobe to first beat in a fixed latency, BF16 rounding, east output
     - None
   * - Gradient ingress
     - ``emb_grad_ingress``
     - East gradient link, BF16 to FP32
     - None
   * - Control
     - ``emb_control``
     - Batch order and ownership of the dedup map and partial-sum buffer
     - Pass queue of four batches
   * - AHB slave
     - ``emb_ahb_slave``, ``emb_status_xfer``
     - Control register, descriptors, status crossing
     - Registers

The front end (ingress, sorter, merger, dedup) is assembled in ``emb_front``
and the back end (translation to drain) in ``emb_back``.

2.1 Sizing
----------

``SORT_LANES`` is the sizing parameter of ``invar_emb`` and ``emb_front``, and
its legal values are 4 and 8. It was to be set after the first synthesis at the
value that brings the placed instance count nearest 50,000. The first synthesis
(run r01) gave the counts below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``SORT_LANES``
     - Cells
     - Flops
     - Sorter cells
   * - 8
     - 99,650
     - 15,638
     - 11,306
   * - 4
     - 90,523
     - 14,423
     - about 5,500

``SORT_LANES`` is therefore 4, the default of ``invar_emb`` (taken from
``emb_pkg``), which the top passes down to ``emb_front``. At 4 lanes a batch
takes 7 merge passes, and the period bound is 4,000 cycles (section 11.1).

Both counts are far above the first estimate of about 50,000 placed instances,
which left out the scatter-add queue, the port registers and the width of the
16 pipelined FP32 lanes (Invar-EMB Design Review, section 3). Since 4 is the
smallest legal value, the planned size is the measured one: 91,332 cells and
15,170 flops in the synthesized netlist of the frozen RTL, and 97,008 placed
cells besides the 16 macros in the routed block (``make unit-count`` on the
final database of run r13, which the release run r14 rebuilt unchanged). The
table below gives them by unit, with the cells that the flow adds counted
apart. Macros are counted in their unit, and fill and tap cells are left out.
The total area is 13,327.6 um2 of cells and 8,870.6 um2 of macros; the rows
are rounded and add up to 0.2 um2 less.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit or kind of cell
     - Instances
     - Area (um2)
   * - Adder array (``u_back.u_adder_array``), 8 register files included
     - 50,406
     - 9,554.6
   * - Back end outside its units (``u_back``): port registers and queues
     - 11,090
     - 1,360.1
   * - AHB slave
     - 4,693
     - 837.5
   * - Translation
     - 3,886
     - 480.5
   * - Staging, 2 macros included
     - 3,373
     - 3,670.0
   * - Merger, 4 macros included
     - 2,716
     - 3,166.2
   * - Sorter
     - 2,550
     - 374.2
   * - Dedup
     - 1,812
     - 286.2
   * - ID ingress
     - 1,630
     - 219.8
   * - Status crossing and control
     - 910
     - 148.1
   * - Dedup map, 2 macros included
     - 69
     - 708.8
   * - Drain, gradient ingress, reset synchronizer and front end glue
     - 176
     - 25.8
   * - Top level (scan output inverters, lockup latch and glue)
     - 1,028
     - 62.6
   * - Placement repair buffers
     - 4,955
     - 456.8
   * - Other repair buffers (``wire`` and ``rebuffer`` cells)
     - 774
     - 91.1
   * - Port buffers, one at each signal pin
     - 1,503
     - 110.4
   * - Hold buffers (tree stage 2,417, global route 383)
     - 2,800
     - 204.1
   * - Clock tree buffers, gate taps, root buffers and dummy loads
     - 2,653
     - 441.2
   * - Total
     - 97,024
     - 22,198.2

3 Pipeline
==========

3.1 Sort and merge
------------------

IDs are accepted at one a cycle. The sorter sorts each group of ``SORT_LANES``
IDs with one compare-exchange layer per stage and writes the group as a run
into one pair of sort buffers. A pair holds 512 entries in two
``fakeram_256x64`` macros banked on the address LSB. Each merge pass reads runs
from one pair and writes runs of twice the length into the other, so a batch
takes log2(512 / ``SORT_LANES``) passes (6 at 8 lanes, 7 at 4). A pass streams
512 IDs at one a cycle and takes about 520 cycles with its pipeline fill. The
last pass writes nothing back. It streams into the dedup unit, and the next
batch loads into the idle pair at the same time. The batch period that follows
is derived in section 11.1.

3.2 Dedup map
-------------

The last pass writes the whole sorted batch into the dedup map, one 32-bit
entry per kept ID, in sorted order. The entry format is given below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31
     - First entry of a unique row (table and row differ from the entry before)
   * - 30:26
     - Sample
   * - 25:0
     - Row

The table is not stored. Sixteen start registers hold, for each table t, the
number of entries whose table is below t, which is the index of table t's
first entry. A unique row's slot is the index of its first entry. The two
macros are banked on the entry index LSB, and a read returns its entry in the
cycle after the read is issued.

The map stays with its batch until the batch's forward adds or backward
combine have read it, so reads and scatter-adds trail the sort by up to one
batch period. The next batch's last pass waits for the map.

3.3 Forward gather and accumulate
---------------------------------

Translation walks the map in order and issues one read for each unique row
once a staging row is free. Staging rows are given out lowest free first, and
the read's tag is the staging row. Returned beats are written into staging at
{row, beat}. Staging releases a row to the adder array only when all four of
its beats are in, and rows are released in the order in which they complete.

For each ID of a released row, in sorted order, the adder array adds the four
beats, widened to FP32, into partial-sum entries {sample, 0} to {sample, 3},
one entry a cycle in all 16 lanes. The staging row is freed after its last add.
Because the four beats of an ID go to four different entries, two adds to one
entry are at least four cycles apart.

The accumulate pipeline of each slice has the stages below, for an add that
enters in cycle t.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Stage
     - Cycle
     - Work
   * - R
     - t
     - Entry address at the partial-sum macro, latched at the end of the cycle
   * - O
     - t+1
     - Macro read data, forwarding mux, widened beat operand, registered
   * - A1
     - t+2
     - Exponent compare and alignment shift
   * - A2
     - t+3
     - Significand add
   * - A3
     - t+4
     - Normalize, round, flush
   * - W
     - t+5
     - Sum at the macro write port, written at the end of the cycle
   * - W+1
     - t+6
     - Registered copy of the written sum

A later add to the same entry at distance d takes its operand as follows. At
d = 4 its O stage meets the earlier add in W, which is forwarded. At d = 5 its
read is latched at the same edge as the earlier write, and the register file
returns the old word, so the sum is forwarded from W+1. At d of 6 or more the
macro already holds the sum. Forwarding from W and W+1 therefore covers all
distances that can occur.

3.4 Drain
---------

The tensor core pulses ``east_drain_strobe`` once for each forward batch. The
strobe commits it to take 128 beats at one a cycle, so the pooled output has no
ready. The drain reads the 128 entries in order {sample, beat}, rounds each
lane to BF16 in its slice and sends 128 consecutive beats east, the last with
``east_pool_last``. A strobe that arrives before the sums are complete is held,
and the latency then counts from completion.

Let S be the cycle in which the strobe is high at the port and A the first
cycle in which ``east_pool_avail`` is high for the batch, and let T be the later
of the two. The first pooled beat is driven in cycle T + 6 for each batch.
The stages below make up this latency.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - T
     - Strobe sampled into the east port register, or completion registered
       with a strobe held
   * - T+1
     - Drain start, first entry address registered
   * - T+2
     - Address carried to the eight slices and presented to the macros
   * - T+3
     - Macro read alone (240 ps with derate), data registered at the macro pin
       edge
   * - T+4
     - BF16 rounding in each slice, registered
   * - T+5
     - 32 bits a slice carried east into the output port registers
   * - T+6
     - First beat on ``east_pool_data`` with ``east_pool_valid``

Six cycles are used against the bound of 7, which leaves one cycle of margin.
The latency does not depend on the data or on other traffic, because the
partial-sum buffer belongs to the batch and no add is left to run when the
drain starts.

3.5 Backward combine
--------------------

The partial-sum buffer is given to batches in the order in which their first
IDs arrived. When the next batch in that order is a backward batch and the
buffer is free, the gradient link is made ready. The tensor core sends 128
beats, beat 4s + b holding beat b of sample s. Gradient ingress widens each
lane to FP32 and writes entry {s, b}, which sets the entry's valid bit.

When all 128 beats are in and the batch owns the dedup map, the adder array
walks the map. For each unique row it reads entries {sample, 0} to
{sample, 3} of each of the row's IDs in sorted order, one entry a cycle, and
keeps one running sum per beat. The first gradient of each beat is taken as it
is (section 5), and each later one is added. A beat's
next operand arrives four cycles after its last, and the three add stages
finish in time. The four sums then leave as four scatter-add writes, beat 0
first. The valid map is cleared after the last gradient read, before the buffer
passes on.

4 Partial-sum buffer
====================

The buffer holds 32 samples of 64 FP32 elements in eight ``fakeregfile_128x64``
macros (128 entries of 512 bits over the eight macros). The layout is given
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Layout
   * - Entry address, 7 bits
     - {sample[4:0], beat[1:0]}
   * - Lane j of entry {s, b}
     - Element 16b + j of sample s
   * - Macro m, m = 0 to 7
     - Lane 2m in bits 31:0 and lane 2m + 1 in bits 63:32 of each entry
   * - Valid map
     - 128 bits, one per entry

A write sets the entry's valid bit. A read of an entry whose bit is clear
returns +0.0 in all lanes, so a sample with no ID sums to zero and the buffer
needs no clearing pass. The whole map is cleared when a batch gives the buffer
up. The macros' write masks are tied to all ones.

5 Arithmetic
============

The arithmetic is fixed so that the reference model is bit exact. The rules
below hold in each lane.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Operation
     - Rule
   * - FP32 add
     - IEEE 754 binary32, round to nearest even. Subnormal inputs and results
       are flushed to zero of the same sign. The sum of two zeros of opposite
       sign is +0.0. A NaN input, or the sum of opposite infinities, gives
       0x7FC00000. Overflow gives infinity.
   * - BF16 to FP32
     - 16 zero bits are appended. A BF16 subnormal becomes an FP32 subnormal,
       which the next add flushes.
   * - FP32 to BF16
     - Round to nearest even on the 16 dropped bits. A NaN gives 0x7FC0. A
       result that rounds below the smallest normal is flushed to zero of the
       same sign.
   * - Forward order
     - Rows in the order in which the last of their four beats arrived at the
       ``west_rrsp`` port (one beat a cycle, so no ties). Within a row, its IDs
       in sorted order. Within an ID, beats 0 to 3.
   * - Backward order
     - Unique rows in map order. Within a row, its IDs in sorted order. The
       first gradient of each beat is taken as it is (a subnormal flushed to
       zero of the same sign, a NaN passed unchanged with its sign and
       payload) and the others are added.
   * - Unwritten entry
     - Reads +0.0.

Floating-point addition is not associative, so forward results depend on the
completion order. The testbench gives the completion order that its memory
model produced to the reference model.

6 Ownership and batch order
===========================

Each shared storage has one owner at a time. The owners and the points at
which the storage is handed on are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Storage
     - Owner
     - Handed on
   * - Sort buffer pairs
     - The sorter loads one pair while the merger works in the other pair, or
       streams the last pass out of it
     - At the end of each pass, inside the front end
   * - Dedup map
     - The front end's last pass, from ``map_free`` to ``map_done``, then the
       back end, from ``map_go`` to ``map_release``
     - ``map_release``: the last forward add or last combine read issued
   * - Partial-sum buffer
     - Batches in the order in which their first IDs arrived
     - Forward at ``east_pool_last`` of its drain, backward when the last
       scatter-add is accepted and the valid map is cleared

Control keeps a queue of the passes of open batches, pushed when a batch's
first ID is accepted and popped when the batch gives the partial-sum buffer
up. The queue holds four, and the ID link stops while it is full.

A forward batch holds the partial-sum buffer until it is drained, and a
backward batch needs its gradients before it can give the buffer up. The tensor
core must therefore drain forward batches and send gradients in the order in
which the batches were sent on the ID link. If it waits for a later forward
batch's pooled rows before sending an earlier backward batch's gradients, the
two wait for each other.

7 Memories
==========

The macros are the kit's, at the sizes below. Their timing views are typical
only, so sign-off derates them by 10%, and the timing figures in this document
that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 24 8 16 10 14 12

   * - Group
     - Macro
     - Count
     - Size (um)
     - Ports
     - Read, typical (ps)
     - Area (um2)
   * - Sort buffers
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 1RW
     - 218
     - 2,809.0
   * - Dedup map
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.0
     - 1RW
     - 218
     - 702.2
   * - Staging
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - 1RW
     - 218
     - 3,112.2
   * - Partial sums
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - 1R1W
     - 218
     - 2,247.2

The 16 macros cover 8,870.6 um2. Each macro has its pins on M4 along one
vertical edge, and the macros block M1 to M4 only. The macro inputs have 50 ps
of setup and 50 ps of hold in the typical view. The kit ships no usable
simulation model for ``fakeram7_64x256`` or ``fakeregfile_128x64``, so the
project keeps a model of each of the four macros, written from its Liberty and
LEF. In these models read data is valid only in the cycle after a read, and a
read and a write of one register file address at the same edge return the old
word.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The block has two clocks, listed below. In scan shift the tester drives both
clock ports in phase, so the clock names are the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 18 28

   * - Clock
     - Port
     - Period, func
     - Period, shift
     - Uncertainty, setup / hold
   * - ``clk_core``
     - ``clk_core``
     - 1.111 ns
     - 10 ns
     - 35 / 8 ps
   * - ``clk_fabric``
     - ``clk_fabric``
     - 2.5 ns
     - 10 ns
     - 75 / 8 ps

Clock gates are ICG cells behind ``emb_clock_gate``, enabled by the valid
signals of register banks, with the test enable on ``scan_en``.

The trees as built (run r13, rebuilt unchanged by the release run r14) are
as follows. The tree builder builds one tree for the ungated registers of
each clock. ``clk_fabric``, the clock with gates, has a root buffer (BUFx12)
between its port and its tree, whose net is the gates' earliest tap.
The 16 macros and the 48 clock gates of ``clk_fabric`` are then taken off
their clock nets, each given a buffer of its own beside it (BUFx12 for a
macro, BUFx4 for a gate, with the gate itself sized to x4), and hung on
the tap of the finished tree whose arrival comes nearest its target. A
gate's target is the register mean, so that the registers behind it are
level with the ungated ones. A macro's target is 30 ps ahead of the
register mean, which buys hold at its inputs (section 9.4) at the cost of
30 ps of setup slack on the paths into the macro (address, enables and
write data), while its read paths gain 30 ps. The targets are set on SS
arrivals at the tree stage, where the gated registers came out -4.8 to
+17.0 ps from the mean and the macros 10.8 to 49.5 ps ahead of it
(``6_cts_schedule.txt``).

On the routed block the clock report gives the figures below: late
arrivals at the register clock pins, from the clock port, with the 5%
derate, on extracted parasitics. The port spread is the largest distance
of a port register from the late mean, against its bound of 5% of the
period. Sign-off's ``clocks`` check takes the mean midway between each
register's early and late arrival and finds 31.3 ps for ``clk_core`` and
13.9 ps for ``clk_fabric`` at SS (run r14).

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 12 12 17 17

   * - Clock
     - Corner
     - Insertion, min to max (ps)
     - Mean (ps)
     - Skew (ps)
     - Port spread (ps)
     - Macro lead (ps)
   * - ``clk_core``
     - SS
     - 309.6 to 397.3
     - 359.3
     - 87.7
     - 34.3 of 55.6
     - 21.3 (0.6 to 49.8)
   * - ``clk_core``
     - TT
     - 229.2 to 304.5
     - 268.6
     - 75.3
     - 32.3 of 55.6
     - not reported
   * - ``clk_core``
     - FF
     - 184.3 to 253.3
     - 218.0
     - 69.0
     - 31.6 of 55.6
     - 14.1 (-0.5 to 33.7)
   * - ``clk_fabric``
     - SS
     - 199.4 to 229.3
     - 214.1
     - 29.9
     - 15.2 of 125
     -
   * - ``clk_fabric``
     - TT
     - 145.9 to 171.8
     - 157.7
     - 25.8
     - 14.0 of 125
     -
   * - ``clk_fabric``
     - FF
     - 115.0 to 139.8
     - 126.6
     - 24.8
     - 13.2 of 125
     -

The macro lead is the lead of the macro clock pins over the register mean
(``make hold-report``, SS and FF only). It falls short of the planned 30 ps
after routing, and hold is met without it. The worst clock-pin slew is
49.0 ps at SS, at a register file's read clock.

8.2 Resets
----------

All registers use a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. ``rst_core_n`` is asynchronous at its port and passes a
two-stage synchronizer (``emb_reset_sync``, whose flops have no reset). The
core reset is in force while the synchronized ``rst_core_n`` is low. With
``scan_mode`` at 1 the synchronizer is bypassed and the core reset follows the
port.

``ahb_hresetn`` is the AHB-Lite HRESETn. Its release is synchronous to
``clk_fabric``, so the fabric domain uses it directly as its synchronous reset
and takes a transfer whose address phase is in the first cycle in which
``ahb_hresetn`` is high. ``ahb_hreadyout`` is high
during reset, and the ready outputs of the core are low during the core reset.
Descriptors and synchronizer flops have no reset.

A core reset alone abandons the batches in the core. No read is issued for
1,024 core cycles after the reset, which is the memory network's round-trip
bound. Each beat that returns for an abandoned read finds its staging row not
outstanding and is dropped and counted. The ID and gradient links stay closed
until the core has seen the enable low and then high again, so that a sender
restarts at a batch boundary.

A fabric reset alone clears the control register and the status copies and
keeps the descriptors. The core sees the enable fall, takes no new ID until the
enable is set again, and finishes the batches that it holds with the
descriptors unchanged. The cycle-level behaviour of both resets is given in the
Invar-EMB Interface, section 6.

8.3 Clock-domain crossings
--------------------------

The signals that cross between the domains are listed below. Each synchronizer
is two stages of ``emb_sync``, which stay off the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 25 18 57

   * - Signal
     - Direction
     - Method
   * - Enable
     - fabric to core
     - Synchronizer
   * - Status request
     - fabric to core
     - Synchronizer, four-phase handshake
   * - Descriptors
     - fabric to core
     - Held still by refusing descriptor writes while locked
   * - ``core_active``
     - core to fabric
     - Synchronizer with no reset
   * - Enable return (``u_control.enable_ack``)
     - core to fabric
     - Register with no reset into the synchronizer ``u_ahb_slave.u_ack_sync``
   * - Status acknowledge
     - core to fabric
     - Synchronizer, four-phase handshake
   * - Status data, 112 bits (64 in release 1.0)
     - core to fabric
     - Held register, stable while the acknowledge is high

``core_active`` is a register that is high while the synchronized enable is
high or the core is busy. It is computed from next-state values so that it
does not fall for a cycle between the two. The enable return is the core's
synchronized enable registered once, and it runs on through a core reset. The
fabric refuses a descriptor write while the enable is set, while it sees
``core_active`` high, while an enable that it has just set has not yet come
back through the enable return, and for four fabric cycles after the enable
falls. The descriptors are therefore still whenever the core can read them.

The status handshake runs without a break. The core loads the held data
register with its counters (batches, dropped IDs, stale beats, ignored
strobes, framing errors and, from release 1.1, the last batch's period, wait
and number) and raises the acknowledge, and the fabric copies the
data when it sees the acknowledge. The core side has no reset, so the
handshake runs on through a core reset (Invar-EMB Interface, section 6.1).
After a fabric reset the fabric starts a new handshake only after it has seen
the acknowledge low through its synchronizer in eight consecutive cycles.

Each crossing path is bounded to one period of the receiving clock (1.111 ns
into the core, 2.5 ns into the fabric) and has no hold check. A descriptor
write ends at least one fabric cycle before the write that sets the enable, and
the core reads descriptors only after the enable has passed its two-stage
synchronizer. A descriptor has therefore settled for more than 4 ns before its
first use, well beyond the bound. The status data is held from the acknowledge
until the fabric has seen it through two stages, which is likewise longer than
the bound.

8.4 Modes and scan
------------------

There are two modes, which sign-off and the SDC files call ``func``
(``scan_mode`` and ``scan_en`` at 0) and ``shift`` (both at 1). Full scan uses 8
chains balanced to one flop, shifted at 100 MHz. The scan netlist of the frozen
RTL has 15,160 scan flops, 1,895 in each chain, and keeps the 10 synchronizer
flops plain (runs r13 and r14). Release 1.0.1 has 15,209 scan flops, in one
chain of 1,902 and seven of 1,901, and keeps 12 synchronizer flops plain (runs
r26 and r27). A chain may change domain once,
through a lockup latch. The core reset synchronizer and the synchronizer stages
of the crossings stay off the chains. ``scan_out`` is tied low in the RTL, and
the flow stitches the chains.

9 Timing budgets
================

Timing is met at SS (0.63 V, 100 C) with 5% OCV, and hold is also met at FF.
All port paths are registered at the edge. A cycle of ``clk_core`` leaves
1,076 ps after the 35 ps setup uncertainty. The cell figures below are read
from the kit's SS and FF Liberty (RVT) at light load and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Element, SS unless stated
     - Typical value
     - Used below
   * - Scan flop clock-to-output (``SDFHx1``)
     - 70 to 105 ps
     - 100 ps with derate
   * - Scan flop setup
     - 25 to 45 ps
     - 40 ps
   * - NAND2 stage with wire and fanout
     - 25 to 35 ps
     - 35 ps
   * - Macro clock-to-output, typical view
     - 218 ps
     - 240 ps with derate
   * - Macro setup and hold, typical view
     - 50 ps
     - 55 ps setup with derate
   * - Scan flop clock-to-output at FF
     - 33 to 46 ps
     - 33 ps for hold

9.1 Port budgets
----------------

The external delays count from the mean clock arrival at the block's
registers, so the insertion delay of the clock tree is not part of the budget.
The port registers must therefore sit within 5% of the period of that mean
(56 ps on ``clk_core``, 125 ps on ``clk_fabric``). What is left inside is the
period less the external delay and the setup uncertainty, as derived below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - Interface
     - Period (ns)
     - External delay
     - Uncertainty
     - Left inside (ns)
   * - West, memory network two tiles away
     - 1.111
     - 555 ps
     - 35 ps
     - 0.521
   * - East, tensor core abutted
     - 1.111
     - 390 ps
     - 35 ps
     - 0.686
   * - AHB
     - 2.5
     - 1,125 ps
     - 75 ps
     - 1.300

On the west edge an output spends about 100 ps in its port register and an
input about 40 ps in setup, which leaves more than 400 ps for the buffered wire
between the pin and the register in the west I/O column. Inputs may pass at
most two gate levels before their register (a ready input may feed the
next-state logic of its output register), which costs at most about 70 ps.

9.2 Accumulate loop
-------------------

The accumulate loop is the read-modify-write through the 1R1W macros of
section 3.3. Its stages are budgeted below against the 1,076 ps of a cycle. An
add stage is held to about 20 gate levels.

.. list-table::
   :header-rows: 1
   :widths: 22 54 12 12

   * - Stage
     - Path
     - Estimate (ps)
     - Margin (ps)
   * - O, macro read
     - Macro 240, forwarding mux of two levels 70, short wire 30, setup 40,
       less 30 for the early macro clock
     - 350
     - 726
   * - A1 to A3, FP32 add
     - Clock-to-output 100, 20 levels at 35 ps, setup 40
     - 840
     - 236
   * - W, macro write
     - Clock-to-output 100, wire 50, macro setup 55, plus 30 for the early
       macro clock
     - 235
     - 841
   * - Forward, W and W+1 to O
     - Clock-to-output 100, wire 30, mux 70, setup 40
     - 240
     - 836

The add stages set the loop. The early macro clock of section 9.4 gives its
30 ps to the macro read stage and takes them from the macro write stage, which
has the slack. Because each slice sits at the pin edge of its macro, the
loop's wires stay short.

9.3 Drain read
--------------

The drain gives cycle T+3 of section 3.4 to the partial-sum read alone. The
read takes 240 ps with derate and the capture register 40 ps of setup, which
leaves about 800 ps of the 1,076 ps for the wire from the macro pins to a
register at the pin edge. The longest wires of the drain are in cycles T+2 and
T+5, where up to about 130 um (estimate) are crossed with buffers in one
cycle each.

9.4 Hold at the macro inputs
----------------------------

The typical-only macro views keep their 50 ps input hold at FF, where a scan
flop's clock-to-output is much shorter. The figures below are derived for the
about 1,550 timed macro inputs (addresses, write data and enables of all 16
macros with the write masks tied).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - Macro input hold plus hold uncertainty, 50 + 8
     - 58 ps
   * - Scan flop clock-to-output at FF
     - 33 to 46 ps
   * - Slack with the macro and register clocks balanced
     - -25 to -12 ps
   * - Macro clock pins scheduled ahead of the register tree
     - 30 ps
   * - Slack with the early macro clock, before OCV
     - +5 to +18 ps

The 5% derate on the parts of the two clock paths that are not shared can take
about 10 ps of that slack (estimate), so some inputs will still need a hold
buffer. The instance estimate reserves one hold buffer for each timed macro
input, 1,550 in all, as an upper bound. The 30 ps cost the macro write paths
of setup slack, which section 9.2 shows they have.

As built, hold is met at every corner in both modes, worst +1.4 ps at FF
(sign-off, run r14). The hold buffers sit elsewhere than planned. ``make
hold-report`` classifies each one by the endpoint of the worst hold path
through it, as in the table below (run r13's tree stage and final database,
which the release run r14 rebuilt unchanged; each buffer counts once, in
the class of its worst path).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - After the tree
     - Final
   * - Macro data inputs
     - 2
     - 28
   * - Scan links (SI pins)
     - 732
     - 875
   * - Port inputs
     - 1,682
     - 1,896
   * - Between registers
     - 1
     - 1
   * - Total buffers
     - 2,417
     - 2,800

The macro clock pins lead the register mean by 14.9 ps on average at FF after
the tree (6.5 to 32.2 ps) and by 14.1 ps on the routed block (-0.5 to
33.7 ps), not by 30 ps, since the tree stage schedules them on SS arrivals
and on estimated wires. Only 2 macro inputs needed a buffer after the tree.
Before the root buffer on ``clk_fabric`` (run r12), the gated trees of that
clock shared only the port with the rest of the clock, so that no pessimism
on the port's own delay was taken back (10.6 ps at FF), and 1,298 scan links
there needed a buffer: the tree stage of run r10 inserted 3,249 hold buffers.
Most port-input buffers come from the port budgets, whose reference register
shares five clock levels with the port registers and still takes back no
pessimism.

9.5 Timing exceptions
---------------------

Each mode is timed with the constraint files that sign-off reads for it, in
its order: ``func.sdc``, ``invar_emb.sdc`` and ``interfaces.sdc`` in ``func``,
and ``shift.sdc``, ``invar_emb.sdc`` and ``scan.sdc`` in ``shift``. The
exceptions of ``invar_emb.sdc`` (the reset input) apply in both modes, with
the periods of the mode. The crossings between the clocks are bounded in each
mode's own file: between the whole clocks in ``func``, and in ``shift`` only
into the receivers of the functional crossings (commit e812d14).

The endpoint counts below were made by ``make exception-report`` with the
constraints of the release on the routed database of run r13 (``8_final``,
commit 950ce21, which the release run r14 rebuilt unchanged), at the slow
corner. The constraints of release 1.0 have not changed since commit e812d14.
Release 1.0.1 adds the enable return to the receivers of ``shift``. Its
early sign-off on the placed database of run r26, and its sign-off on the
routed database of run r27, count 6,615 excepted of 65,601 timed endpoints
(6,611 of 65,401 for release 1.0), and the table has not been made again for
it. A path exception counts an endpoint
when a timed path to it matches the exception on the side that the exception
changes (setup, hold or both), with the other path exceptions left out. A case
value counts an endpoint when its worst path with the value lifted is no longer
a path once the value is set.

The exceptions of ``func`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 10 46

   * - Kind
     - From
     - To
     - Endpoints
     - Reason
   * - Case value 0
     - ``scan_mode``
     - \
     - 1,169
     - Selects the reset synchronizer. The endpoints are the 1,164 flops and
       5 ready and valid outputs that the bypass would reach from
       ``rst_core_n``.
   * - Case value 0
     - ``scan_en``
     - \
     - 0
     - Every scan flop and clock gate takes its functional input. No worst
       path changes, since ``scan_en`` has no budget in ``func``, but the value
       holds all 15,160 scan enable pins at 0.
   * - Max delay 1,111 ps
     - ``scan_in``
     - \
     - 8
     - No functional use. Bounded to one core period.
   * - Max delay 1,111 ps
     - \
     - ``scan_out``
     - 8
     - No functional use. Bounded to one core period.
   * - Max delay 1,111 ps
     - ``rst_core_n``
     - \
     - 2
     - Asynchronous at the port, into the first stage of the reset
       synchronizer. Bounded to one core period.
   * - False path, hold
     - ``rst_core_n``
     - \
     - 1
     - As above, with no hold relation to the clock.
   * - Max delay 1,111 ps
     - ``clk_fabric``
     - ``clk_core``
     - 62
     - Asynchronous crossings (section 8.3). Enable and status request
       synchronizers (2) and the descriptor registers read by the core (60).
   * - False path, hold
     - ``clk_fabric``
     - ``clk_core``
     - 62
     - As above.
   * - Max delay 2,500 ps
     - ``clk_core``
     - ``clk_fabric``
     - 67
     - Asynchronous crossings (section 8.3). ``core_active`` and acknowledge
       synchronizers (2), the status data (64) and the scan input of
       ``u_status_xfer.quiet_count[0]``, which follows the lockup latch.
   * - False path, hold
     - ``clk_core``
     - ``clk_fabric``
     - 67
     - As above.

``func`` has 32,701 timed setup endpoints and 32,678 timed hold endpoints. The
exceptions of ``shift`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 10 46

   * - Kind
     - From
     - To
     - Endpoints
     - Reason
   * - Case value 1
     - ``scan_mode``
     - \
     - 1,169
     - The core reset follows ``rst_core_n``. The endpoints are the 1,164 flops
       and 5 outputs of the core reset, whose worst path starts at
       ``scan_mode`` itself once the value is lifted.
   * - Case value 1
     - ``scan_en``
     - \
     - 16,752
     - Every scan flop takes its scan input and every clock gate is open. The
       value holds all 15,160 scan enable pins at 1. With the Liberty of
       sign-off the count is 15,208, the scan enable pins of the flops and
       clock gates.
   * - Max delay 10,000 ps
     - 644 inputs of the west, east and AHB ports
     - \
     - 2,856
     - Nothing at the functional ports is captured in shift. Bounded to one
       shift period.
   * - Max delay 10,000 ps
     - \
     - 881 outputs of the west, east and AHB ports
     - 881
     - Nothing at the functional ports is sent in shift. Bounded to one shift
       period.
   * - Max delay 10,000 ps
     - ``rst_core_n``
     - \
     - 1,170
     - As in ``func``. The bypass reaches 1,164 flops and 5 outputs.
   * - False path, hold
     - ``rst_core_n``
     - \
     - 1,165
     - As in ``func``.
   * - Max delay 10,000 ps
     - ``clk_fabric``
     - 62 receiver pins in ``clk_core``
     - 2
     - The enable and status request synchronizers and the descriptor
       registers read by the core. With the kit's Liberty only the two
       synchronizer stages count (see below).
   * - False path, hold
     - ``clk_fabric``
     - The same 62 pins
     - 2
     - As above.
   * - Max delay 10,000 ps
     - ``clk_core``
     - 66 receiver pins in ``clk_fabric``
     - 66
     - The ``core_active`` and acknowledge synchronizers and the status data.
   * - False path, hold
     - ``clk_core``
     - The same 66 pins
     - 66
     - As above.

``shift`` has 31,216 timed setup endpoints and 28,336 timed hold endpoints in
this count. The path exceptions cover 278 endpoints in ``func`` and 6,213 in
``shift``. Sign-off counts 65,401 timed endpoints and 6,611 under an exception
for the two modes together (runs r11, r13 and r14). Run r10, with the constraints before
commit e812d14, reported 9,479. It counts each path exception on both sides, and its
Liberty has no condition on the clock arc of the ICG cells. Counted in the same
way with the same Liberty, the report gave exactly those totals. With the
kit's Liberty, which the report reads, the flops behind the 48 clock gates
launch and capture no setup path while ``scan_en`` is held at 1, which removes
1,489 setup endpoints from ``shift``. Project timing of ``shift`` is therefore
optimistic for those flops, and only sign-off times them.

Every exception inside one clock has the proof or check below. In ``shift`` the
tester drives both clocks in phase, so the crossing exceptions are inside one
clock there too.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Exception
     - Proof or check
   * - ``rst_core_n``, ``func``
     - The input buffer of ``rst_core_n`` drives two pins in the netlist: the
       D input of ``u_reset_sync.release_stage1``, a plain flop off the
       chains, and one input of the NOR2 of the scan bypass, whose other input
       is the inverted ``scan_mode`` and holds its output at 0. These are the
       two endpoints under the bound, and the first is the only one under the
       hold exception. The block has no asynchronous reset pin (section 8.2).
       The synchronizer is judged by the crossings check of sign-off, where it
       is listed as the reset crossing into ``release_stage1``. The ``core_reset`` run of the
       testbench resets the core in mid-traffic, checks that no port is active
       during the reset and sends a response beat in the first cycle after
       it.
   * - ``rst_core_n``, ``shift``
     - The 1,165 flop endpoints are the D inputs of 1,164 scan flops and of
       ``release_stage1``. With ``scan_en`` at 1 no scan flop takes its D
       input, and with ``scan_mode`` at 1 the synchronizer output is not used.
       The 5 outputs are not observed in ``shift`` (Invar-EMB Interface,
       section 7).
   * - Scan ports, ``func``
     - The 8 endpoints of ``scan_in`` are the scan inputs of the first flop
       of each chain. The case value on ``scan_en`` holds every scan enable
       pin at 0, so no scan input is captured. ``scan_out`` carries no
       function in ``func``, where the scan ports are held at 0 (Invar-EMB
       Interface, section 7).
   * - Functional ports, ``shift``
     - All 2,856 endpoints of the functional inputs are D inputs of scan flops
       (2,855 ``SDFHx1`` and 1 ``SDFHx2``), none of which is captured with
       ``scan_en`` at 1. The functional outputs are not observed in
       ``shift``.
   * - Crossings, ``shift``
     - The exceptions end only on the 128 receiver pins: D inputs of scan
       flops, which are not captured with ``scan_en`` at 1, and the four
       synchronizer first stages, which are on no chain and not used in
       ``shift``. Until commit e812d14 the exceptions covered the whole
       clocks, and with them two real shift paths: the scan step from the
       lockup latch to ``u_status_xfer.quiet_count[0]`` and ``scan_out[7]``,
       whose chain ends in a ``clk_fabric`` flop. Both are now timed for
       setup and hold, and ``scan_out[7]`` against its 2,500 ps budget.

10 Floorplan
============

10.1 Outline
------------

The die is a 2:1 rectangle with its long axis from west to east, sized for 52%
starting utilization. Utilization counts standard cells and macros over the
core area, on the scan-inserted netlist before placement. The outline was
derived from the frozen RTL (commit 41c88fd), as measured by the floorplan
stage on its scan netlist, and is fixed from RTL freeze on. The netlist is the
one of the synthesis script that keeps every flop one to one with its RTL
register (commit 5633139). The core height is rounded up to whole rows of
0.270 um.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Macros, section 7
     - 8,871 um2
   * - Standard cells of the scan netlist (91,332 cells, 15,160 of them
       scan flops)
     - 12,519 um2
   * - Cells and macros
     - 21,390 um2
   * - Core area at 52%, 21,390 / 0.52
     - 41,135 um2
   * - Core height of a 2:1 rectangle, sqrt(41,135 / 2)
     - 143.41 um
   * - Whole rows, 143.41 / 0.270 rounded up
     - 532 rows
   * - Core, 532 x 0.270 um high and twice as wide
     - 287.28 x 143.64 um
   * - Core area
     - 41,265 um2
   * - Utilization, 21,390 / 41,265
     - 51.8%
   * - Die, with 2.16 um margins west and east and 1.08 um north and south
     - 291.60 x 145.80 um

The first derivation, on the netlist of the earlier synthesis script (12,497
um2 of cells), gave 531 rows and a die of 291.06 x 145.53 um. The later
netlist keeps 59 more flops and is 22 um2 larger, which rounds up to one more
row.

This outline replaces the trial outline of 258 x 129 um, which rested on an
estimate of about 8,500 um2 of cells. The cells of the real netlist take
12,519 um2, so the trial outline would have been 21,390 / 33,282 = 64.3%
utilized. The floorplan stage still computes the row count from the netlist,
and the floorplan check holds the die to 291.60 x 145.80 um, so that a
netlist change which would move the outline fails the check.

The macros fit this outline as follows. Down the west side the north band
(42.0 um) and the staging pair (46.8 um) take 88.8 um of the 143.64 um. In the
centre the north band and two rows of partial-sum macros (2 x 33.6 um) take
109.2 um, which leaves 34.4 um for the channel between the rows and the cells
south of them. Along the north edge the two sort buffer pairs and the dedup map
pair, each a facing pair with a 19.98 um channel that the site grid widens to
about 20.0 um, take 143.6 um of the 287.28 um east of the 37.8 um left for the
sorter.

10.2 Placement
--------------

The datapath runs along the long axis from the west pins to the east pins. The
regions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - Region
     - Contents
     - Macro pins face
   * - West I/O column
     - Port registers of the four west links
     -
   * - North band, west and centre
     - Sorter and merger beside the ID pins, sort buffers and dedup map flush
       with the north edge in facing pairs, translation east of the dedup map
     - The channel of each pair
   * - South-west
     - Staging macros as a facing pair, with the tag table and read mux in the
       channel between them
     - The channel
   * - Centre
     - Adder array and the partial-sum macros in two rows of four
     - West
   * - East
     - Drain output stage, gradient ingress, east port registers
     -
   * - North-east
     - AHB slave, fabric domain, clock and reset entry
     -

Each lane pair's adders, forwarding mux, BF16 rounding and widening sit at the
pin edge of its own partial-sum macro. Only BF16 data (32 bits a slice each
way) then travels between the macros and the east edge. Macros sit flush with
the core edge or leave channels of at least 14 um for tapped rows, with halos
for the hold buffers at their inputs.

The final placement of the routed block (run r13, rebuilt unchanged by the
release run r14) is drawn below by unit, without fill and decap cells
(``make placement-image``). The adder array takes the centre and the
east half around the two rows of partial-sum macros, and the back end's
port registers line the west and east edges with their port buffers. The
sorter, merger and dedup lie in the north-west between the sort buffers and
the dedup map, translation and the staging logic west of them above the
staging pair, and the ID ingress in the north-west corner. The AHB slave sits
along the north edge east of the centre, beside the north pins, rather than
in the north-east corner, which stays nearly empty. Most hold buffers stand
beside the port registers at the west and east edges (section 9.4).

.. figure:: ../runs/placement.png
   :width: 100%

   Final placement of ``invar_emb`` by unit (run r13), with the clock tree and
   the hold buffers in their own colours and the macros in dark grey.

The sizes that the placement gives, from the units' counts of section 2.1:
the adder array with its 8 register files takes 9,554.6 um2, 43% of the
22,198.2 um2 of cells and macros; the staging and merger with their macros
6,836.2 um2 (31%); the flow's buffers (repair, port, hold and clock) 1,303.6
um2 (6%). Cells and macros fill 53.8% of the 41,265 um2 core.

10.3 Pins
---------

West pins run from north to south as ID link, read request, scatter-add and
read return. East pins run as pooled output in the north half, strobe and avail
at the middle, and gradient input in the south half. AHB, clocks, reset and
scan pins are on the north edge. The pin counts per edge are derived below
for the die of section 10.1.

.. list-table::
   :header-rows: 1
   :widths: 15 55 15 15

   * - Edge
     - Ports
     - Pins
     - Edge (um)
   * - West
     - ID 67, read request 40, read return 264, scatter-add 548
     - 919
     - 145.80
   * - East
     - Pooled output 259, strobe 1, gradient 259
     - 519
     - 145.80
   * - North
     - AHB 87, clocks and reset 3, scan 18
     - 108
     - 291.60

The west edge is the fullest. At the 0.048 um pitch of M4 it has 3,037
horizontal tracks, and at the 0.064 um pitch of M6 2,278, so its 919 pins fit
on one layer at every second track. The floorplan check of run r03 found 1,546
signal pins, each on its planned edge.

10.4 Routing over the macros
----------------------------

Signals use M1 to M7, and M8 and M9 carry the supply mesh and the block's
supply pins. The macros block M1 to M4, so buses cross macros only on M5 to M7,
and of these only M6 runs west to east. No more than half of the M6 tracks over
a macro are planned for crossing signals. The budget for the partial-sum rows
is derived below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - Height of a ``fakeregfile_128x64``
     - 33.6 um
   * - M6 tracks over it at 0.064 um, before straps
     - 525
   * - Half planned for crossings
     - 262
   * - BF16 nets of one slice, 32 out and 32 in
     - 64
   * - Nets over the eastmost macro of a row of four
     - 256
   * - Margin
     - 6 tracks

A slice sits at the west edge of its macro, so the eastmost macro of each row
is crossed by the BF16 data of all four slices of the row. The margin is small.
The few address and enable nets that the east units send to the slices must
therefore pass in the channel between the rows rather than over the macros.
The global route of the first full placement was the first check of this
budget: no overflow, with 21% of the routing resources used overall, 34% on
M2 and 32% on M6 (run r03).

The block as built routes as follows (run r13, rebuilt unchanged by the
release run r14). Global route holds back half of M2 and M3 for pin access
and a quarter of M4 to M7. It ends with no overflow on any layer, and uses
the resources below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Global-route usage
     - Routed wire (mm)
     - Share of the wire
   * - M2
     - 46.1%
     - 134.6
     - 19.1%
   * - M3
     - 41.3%
     - 187.3
     - 26.6%
   * - M4
     - 31.8%
     - 170.8
     - 24.3%
   * - M5
     - 13.1%
     - 65.2
     - 9.3%
   * - M6
     - 33.5%
     - 141.0
     - 20.0%
   * - M7
     - 1.3%
     - 5.2
     - 0.7%

Detailed routing ends with no violation after seven passes, with 704.1 mm of
wire and 998,406 vias and no signal above M7 (sign-off ``routing`` check).
The M6 budget over the partial-sum rows held: M6 is a third used overall,
and of the router's 3,090 markers after its second pass, 2,753 lie on M2 and
M3, which the macros block, and none on M6 (run r13, section 3).

10.5 Power
----------

The grid is followpin rails on M1 and M2, straps on M5 and M6 across the rows
and over the macros' M4 supply pins, and the mesh on M8 and M9, which carries
the block's supply pins. Static IR drop is at most 2% per rail, with the macros
at 3 mW per ``fakeram_256x64``, 2 mW per ``fakeram7_256x32``, 5 mW per
``fakeram7_64x256`` and 3.5 mW per ``fakeregfile_128x64`` (54 mW for the 16),
fed at the block's M9 supply pins.

As built (``flow/pdn.tcl``), M5 straps of 0.120 um run north to south every
2.7 um over the rows and the macros and join the macros' M4 supply pins, M6
straps run west to east every 10.8 um, M7 straps every 5.4 um join M6 to the
M8 mesh (10.8 um pitch), and the M9 mesh every 21.6 um carries the supply
pins: 13 VDD and 14 VSS stripes of 1.6 um across the full height of the die.
The Invar-EMB Integration Notes, section 8.4, list each layer's width,
spacing and offset. The static drop on the routed block is 1.54% on each
rail (10.8 mV), worst at the register files of adder slices 6 and 2
(sign-off ``ir`` check, run r14). That drop draws each macro's Liberty power
and the figures above on top of it, so it counts the macros twice and is
pessimistic.

11 Throughput and latency
=========================

11.1 Batch period
-----------------

In steady state a batch's load overlaps the previous batch's last pass, so the
period is the number of passes times the pass time. The period and the work
that must fit in it are derived below. The pass time is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - 8 lanes
     - 4 lanes
   * - Merge passes, log2(512 / lanes)
     - 6
     - 7
   * - Passes x 520 cycles
     - 3,120
     - 3,640
   * - Period with the sorter's pipeline latency
     - about 3,150
     - about 3,650
   * - Required period
     - 3,500
     - 4,000
   * - Margin
     - 350 (10%)
     - 350 (9%)
   * - Window for the back end, from the end of a last pass to the start of
       the next last pass, (passes - 1) x 520
     - 2,600
     - 3,120
   * - Forward adds or backward combine reads, at most 512 x 4
     - 2,048
     - 2,048

The return link carries at most 2,048 beats a batch at one a cycle, and a
backward batch issues at most 2,048 scatter-add writes at one a cycle. Both fit
in the window if the memory network accepts a scatter-add write in most
cycles.

The design is built with 4 lanes (section 2.1), and the workload run measured
a period of 3,628 cycles at commit 41c88fd (section 11.3), close to the 3,650
derived here. The 8-lane column has not been built or measured.

11.2 Staging and the round trip
-------------------------------

Staging holds 32 rows of four beats (128 beats). A staging row is held from its
read to its last add, for the round trip R plus about 9 cycles inside the
block (issue, tag lookup and write, release, four adds, free), which is an
estimate. With 32 rows in flight, a batch of 512 unique rows takes about
16 x (R + 9) cycles, which must fit in the window of section 11.1.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - 8 lanes
     - 4 lanes
   * - 512 unique rows at R = 128, 16 x 137
     - 2,192
     - 2,192
   * - Window
     - 2,600
     - 3,120
   * - Margin
     - 408
     - 928
   * - Longest round trip that keeps the period, window / 16 - 9
     - 153
     - 186

A batch with repeated rows issues fewer reads and is bound by its 2,048 adds
instead. The throughput therefore holds for a round trip of up to 128 cycles,
as required, with 25 cycles of round trip to spare at 8 lanes. In the workload
run the memory model draws a round trip of 64 to 120 cycles for each beat and
returns no beat later than 128 cycles after its read. Its longest round trip
was 128 cycles.

11.3 Figures
------------

The testbench's workload run prints the figures below, which sign-off reads.
The run sends 12 batches of 512 IDs with no repeated row, forward and backward
alternating, and ``batch_cycles`` is the mean over the last 10 of them. The
values below are those of the release run r14 (commit 2332393), the same as
in every sign-off run since commit 41c88fd froze the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 37 16 25

   * - FIGURE line
     - Meaning
     - Bound
     - Measured, workload run, r14
   * - ``batch_cycles``
     - Mean core cycles per batch of 512 IDs over at least 8 batches in steady
       state, forward and backward alternating
     - 3,500 at 8 lanes, 4,000 at 4
     - 3,628 at 4 lanes
   * - ``sort_lanes``
     - ``SORT_LANES`` as built
     - 4 or 8
     - 4, not measured
   * - ``drain_latency_max``
     - Most cycles from T (section 3.4) to the first pooled beat, over the
       batches
     - 7
     - 6
   * - ``drain_latency_min``
     - Fewest such cycles
     - Equal to the maximum
     - 6

The bench prints ``sort_lanes`` from a bench parameter that equals the design's
default of ``SORT_LANES``, since no run overrides the design's parameters. The
figure therefore names the value built and is not measured from the design.
Every run of the bench checks the drain latency of each of its drains against
6 cycles, and all passed in run r14. Sign-off's ``goals`` check of run r14
passes on them: ``batch_budget_ratio`` 0.907 against at most 1, the drain
latency 6 against at most 7, and its spread 0 against 0.

The throughput bound assumes that the tensor core strobes and sends gradients
as soon as the engine is ready for them.

12 Known weaknesses
===================

The points below were found by reasoning on this specification and are not
settled by a run.

* At the 4 lanes built, a memory network whose round trip is longer than 186
  cycles on average lowers the throughput (section 11.2). At 8 lanes the limit
  would be 153 cycles.
* The timing figures that involve a macro rest on typical-only views, and the
  hold plan of section 9.4 rests on their 50 ps hold. The worst hold of the
  block (+1.4 ps at FF, run r14) is at a register file's write data.
* The period assumes a memory network that accepts scatter-add writes in most
  cycles. Back-pressure on ``west_sadd`` stretches a backward batch.
* A core reset can stop a backward batch between the four writes of a row, so
  memory may hold part of that batch's update.
* Clearing the enable inside a batch stops the ID link in the middle of the
  batch. The part received stays in the block and keeps the descriptors locked
  until the enable is set again and the rest arrives.

The points below were found by runs and are open.

* The margins at sign-off are small: setup +5.2 ps at SS in the rounding of
  the accumulate loop, and hold +1.4 ps at FF (run r14). Timing of the block
  flat inside the chip can read hold a few ps worse than the block alone.
* The path from the staging macros in the south-west to the adder slices in
  the centre has no register on the way. It has +28.1 ps of setup slack at SS
  on the routed block (``make path-report``, run r13).
* The macro clock pins lead the register mean by 14.1 ps on average at FF
  (-0.5 to 33.7 ps), not by the planned 30 ps (section 8.1).
* The power and IR drop figures count the macros twice, once from their
  Liberty views and once from the figures of section 10.5, so both are
  pessimistic estimates (run r13, section 4.1).
* The detailed route of the block needs about 36 GB of memory at eight
  threads (run r13, section 3).

The M6 margin over the eastmost partial-sum macros, listed here before
detailed routing had run, is settled: the block routes with no violation
(section 10.4).

13 Release 1.1
==============

Release 1.1 adds the registers STAT_PERIOD and STAT_WAIT (Invar-EMB
Interface, section 3.6) to release 1.0 by a functional ECO on its routed
database. The logic added is listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Unit
     - Flops
     - Function
   * - ``emb_back``
     - 3
     - Read-request stall, scatter-add stall and staging stall, each
       registered beside its source
   * - ``emb_control``
     - 85
     - Held, finish and wait delayed to line up, period and wait counters,
       published period, wait and batch number
   * - ``emb_status_xfer``
     - 96
     - 48 more bits of the held word (core) and of its copy (fabric)
   * - ``emb_ahb_slave``
     - 32
     - STAT_WAIT capture, and two more words in the read-data mux

The counters run two cycles behind the events, because each stall is
registered beside its source to keep the west ready inputs (555 ps of input
budget) to one flop. The batch number is published with the counts, so a
status copy is coherent even in the two cycles in which STAT_BATCH has
counted a batch that the counts do not yet describe. The counts are 16 bits
wide, so that a saturation test fits a short simulation, and a saturated
period means a batch over 18 times the period of section 11.1.

The ECO keeps release 1.0's RTL, bench, test cases and scripts. The RTL and
bench changes are patches that make applies to a copy. The patched RTL is
synthesized with release 1.0's script, and the registers whose next state
differs from release 1.0's netlist are found by proof (only
``u_ahb_slave.ahb_hrdata`` besides the new ones). Their input cones are
copied into the routed database, the old read-data logic is swept, and the
new cells are placed with every start cell locked. The new flops are swapped
to scan flops and stitched into the chains next to flops of their own clock.
The new ``clk_core`` flops hang on existing clock leaves; the new
``clk_fabric`` flops get leaf buffers of their own on the branch nets of
that small tree, since on its leaves they slowed a clock edge past the
limit (run r16). Repair touches only the changed paths, and a start cell
that it resizes stays where it is or keeps its release master. Only the
nets whose pins changed lose their wires, but the detailed router, in
clearing its violations, reroutes some untouched nets beside them as well,
the ``clk_core`` trunk among them (about 670 nets in run r16; 537, 134 of
them clock nets, by the untouched-net report of run r24). That moved
release 1.0's closest setup and hold paths by a fraction of a ps, so the
ECO guards them, 1 ps above its goals of +1.4 ps and +5.2 ps: a delay
buffer before each release endpoint under 2.4 ps of hold at FF, and an LVT
swap on the slowest RVT gate of each path under 6.2 ps of setup at SS,
found on the routed wires. Runs r16 and r17 give the figures. Keeping
every untouched net was a requirement of the ECO; it is not met, and
release 1.1 is not signed off for that reason alone (sign-off goal
``nets_rerouted``, run r24). Holding the untouched wires through the
route as wires of type FIXED, which the router does not rip up, gives a
clean route that still moves 302 untouched nets, most of them M2 wires
that cross new scan flops, whose pins and blockages cover five M2 tracks
across the cell; that route has not been finished or signed off (run
r25).
