====================
Invar-EMB Interface
====================

1 Ports
=======

Each port name starts with the prefix of its interface, and the constraints
and sign-off limits match on these prefixes. Each input enters a register
within at most two gate levels (a ready input may feed the next-state logic of
its output register), and each output except ``scan_out`` comes straight from
a register. The ports of ``invar_emb`` are listed below. Bit positions in
addresses are those of the byte address.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 900 MHz
   * - ``clk_fabric``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, low active
   * - ``west_id_valid``
     - in
     - 1
     - core
     - ID word valid
   * - ``west_id_ready``
     - out
     - 1
     - core
     - Block takes an ID
   * - ``west_id_data``
     - in
     - 64
     - core
     - ID word: row [31:0], table [35:32], sample [40:36], reserved
       [62:41], pass [63] (1 for backward)
   * - ``west_id_last``
     - in
     - 1
     - core
     - Last ID of the batch
   * - ``west_rreq_valid``
     - out
     - 1
     - core
     - Row read request valid
   * - ``west_rreq_ready``
     - in
     - 1
     - core
     - Memory network takes the request
   * - ``west_rreq_addr``
     - out
     - 33
     - core
     - Bits 39:7 of the 128-byte row (declared ``[39:7]``)
   * - ``west_rreq_tag``
     - out
     - 5
     - core
     - Staging row, 0 to 31
   * - ``west_rrsp_valid``
     - in
     - 1
     - core
     - Returned beat valid (no ready)
   * - ``west_rrsp_data``
     - in
     - 256
     - core
     - Lane j (BF16) in [16j+15:16j] is element 16 x beat + j of the row
   * - ``west_rrsp_tag``
     - in
     - 7
     - core
     - Staging row in [6:2], beat number in [1:0]
   * - ``west_sadd_valid``
     - out
     - 1
     - core
     - Scatter-add write valid
   * - ``west_sadd_ready``
     - in
     - 1
     - core
     - Memory network takes the write
   * - ``west_sadd_addr``
     - out
     - 34
     - core
     - Bits 39:6 of the 64-byte write (declared ``[39:6]``)
   * - ``west_sadd_data``
     - out
     - 512
     - core
     - Lane j (FP32) in [32j+31:32j] is element 16 x beat + j of the row
   * - ``east_pool_valid``
     - out
     - 1
     - core
     - Pooled beat valid (no ready)
   * - ``east_pool_data``
     - out
     - 256
     - core
     - Lane j (BF16) in [16j+15:16j] is element 16 x beat + j of the sample
   * - ``east_pool_last``
     - out
     - 1
     - core
     - High with beat 127 of a drain
   * - ``east_pool_avail``
     - out
     - 1
     - core
     - Complete sums wait for a drain
   * - ``east_drain_strobe``
     - in
     - 1
     - core
     - One-cycle drain request
   * - ``east_grad_valid``
     - in
     - 1
     - core
     - Gradient beat valid
   * - ``east_grad_ready``
     - out
     - 1
     - core
     - Block takes a gradient beat
   * - ``east_grad_data``
     - in
     - 256
     - core
     - BF16 lanes as ``east_pool_data``
   * - ``east_grad_last``
     - in
     - 1
     - core
     - High with beat 127 of a backward batch
   * - ``ahb_hresetn``
     - in
     - 1
     - fabric
     - AHB-Lite HRESETn, release synchronous to ``clk_fabric``
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - Slave select, decoded by the chip from the upper address bits
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - Byte address within the 4 KiB slave window
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - Only 3'b010 (word) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - Previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - Slave ready, high during reset
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - Read data
   * - ``scan_mode``
     - in
     - 1
     - tester
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - tester
     - Scan enable and test enable of the clock gates
   * - ``scan_in``
     - in
     - 8
     - tester
     - Chain inputs, unread in the RTL until the chains are stitched
   * - ``scan_out``
     - out
     - 8
     - tester
     - Chain outputs, tied low in the RTL until the chains are stitched

2 Transfers on the core links
=============================

2.1 Valid and ready
-------------------

The links ``west_id``, ``west_rreq``, ``west_sadd`` and ``east_grad`` use valid
and ready. A transfer takes place at a rising edge of ``clk_core`` at which
valid and ready are both high. Once a sender raises valid, it keeps valid high
and the payload unchanged until the transfer. The block keeps this rule on
``west_rreq`` and ``west_sadd`` and expects it on ``west_id`` and ``east_grad``.
The only exception is a core reset, which drops the block's valid outputs (see
section 6.1). The block raises valid without waiting for ready. Ready may rise
and fall in any cycle, and the block's ready outputs do not depend on valid in
the same cycle.

The links ``west_rrsp`` and ``east_pool`` have no ready. A beat is transferred
in each cycle in which valid is high.

2.2 ID link and batches
-----------------------

A batch is the IDs from the first after a batch end up to and including an ID
with ``west_id_last`` high, or up to its 512th ID, whichever comes first. A
512th ID without ``west_id_last`` ends the batch and counts a framing error. The
pass of a batch is bit 63 of its first ID, and the pass bit of the other IDs
is ignored, as are bits 62:41.

An ID is dropped and counted in STAT_BATCH.dropped when its table's descriptor
has valid at 0 or its row is not below the table's row count. It is counted
when it leaves the ingress for the sorter, up to a batch period after its
transfer and before its batch finishes. A batch whose IDs
are all dropped still takes its turn. A forward batch then gives 128 pooled
beats of zero on its strobe, and a backward batch takes 128 gradient beats and
issues no scatter-add. A sample that no kept ID names gives pooled beats of
zero.

``west_id_ready`` is high only while all of the following hold: the core is
out of reset and re-armed (section 6.1), the synchronized enable is 1, fewer
than four batches are held, and the ingress has room. A batch is held from the
transfer of its first ID until it gives the partial-sum buffer up (section 2.7).
``west_id_ready`` may fall in the middle of a batch. It is low from the cycle
after the transfer that makes four batches held, and it may stay low for a
cycle or two after a batch gives the buffer up.

2.3 Read requests and returns
-----------------------------

Translation walks the batch's dedup map in sorted order (table, then row) and
issues one read for each unique row. The read address is

    ``west_rreq_addr`` = {ROW_BASE[t], 1'b0} + row, modulo 2^33

for table t. The tag is the staging row given to the read, which is the lowest
free row. No two outstanding reads carry the same tag. A row stays outstanding
until all four of its beats are in and its adds are done.

The memory network returns four beats for each read, in any order and
interleaved with the beats of other reads, one beat a cycle at most. Each beat
carries ``west_rrsp_tag`` = {staging row, beat}. A beat is kept when its staging
row is outstanding and that beat of the row has not yet arrived. Any other beat
is dropped and counted in STAT_ERROR.stale. The forward sums add rows in the
order in which the last of their four beats arrived (the Invar-EMB
Specification, section 5).

No read is issued in the 1,024 cycles that follow a core reset (section 6.1).

2.4 Scatter-add writes
----------------------

A backward batch issues four writes for each unique row, in dedup-map order,
beat 0 first. The address of beat b of row r of table t is

    ``west_sadd_addr`` = {GRAD_BASE[t], 2'b00} + {r, 2'b00} + b, modulo 2^34

and lane j of the data is element 16b + j of the row's gradient sum as an FP32
value. Each write is an add in memory of the 64 bytes that it carries. The
block issues the writes of one batch to distinct addresses, unless two tables'
scatter-add regions overlap. Writes of later
batches follow those of earlier batches on the same link, and the order in
which memory applies them is outside the block.

2.5 Drain strobe and pooled output
----------------------------------

``east_drain_strobe`` is sampled at each rising edge of ``clk_core``, and each
cycle in which it is high counts as one strobe. ``east_pool_avail`` rises in
the first cycle A in which a forward batch's sums are complete, which is cycle
s + 4n + 7 with s and n of the batch's last row (below), and is high from A
until the cycle before that batch's first pooled beat. It is low in all other
cycles.

The rows of a forward batch are added in the order in which their fourth beats
arrive, a row of n IDs in the 4n cycles from cycle s. For a row whose fourth
beat is on ``west_rrsp`` in cycle p, s is the latest of p + 3, G + 2 and the
cycle after the adds of the row before it, where G is the cycle in which the
batch just ahead in ID-link order, if any, gives the partial-sum buffer up
(section 2.7). A last row of n IDs whose adds start in cycle p + 3 therefore
gives A = p + 10 + 4n. Each beat that arrives on ``west_rrsp`` while adds run
can delay them, and A, by one cycle.

The block holds at most one strobe. Let S be the cycle of the strobe that
starts a drain and T the later of S and A. The first beat is driven in cycle
T + 6, and ``east_pool_valid`` is then high for 128 consecutive cycles. Beat k
(k = 0 to 127) carries entry {sample = k / 4, beat = k mod 4} of the partial
sums rounded to BF16, and beat 127 has ``east_pool_last`` high. A strobe in a
cycle in which ``east_pool_avail`` is already high starts the drain with T = S.

A strobe is ignored and counted in STAT_ERROR.strobe when it arrives while a
strobe is held, or while a drain runs, which is from cycle T through the cycle
of ``east_pool_last``. A strobe in the cycle after ``east_pool_last`` is
accepted. A strobe that arrives while no batch has complete sums is held and
starts the drain of the next forward batch whose sums complete. The tensor core
must therefore not strobe again before it has seen ``east_pool_last`` of the
previous drain.

2.6 Gradient link
-----------------

``east_grad_ready`` is high only while the core is out of reset and re-armed,
the partial-sum buffer is free, and the next batch in ID-link order is a
backward batch whose gradients are not all in. For a backward batch whose first
ID is transferred in cycle t, it rises in the latest of cycle t + 3 and, for the
batch just ahead in ID-link order, cycle L + 2 after its ``east_pool_last`` beat
L if that is a forward batch, or cycle F + 4 after its finish F if that is a
backward batch (section 2.7). It does not depend on the enable otherwise, so a
backward batch that the core holds can finish after the enable is cleared.

A backward batch takes 128 beats. Beat 4s + b carries beat b of sample s and
``east_grad_last`` is high with beat 127. A last flag on another beat, or a
missing one on beat 127, counts a framing error and is otherwise ignored, and
the count of 128 frames the batch. ``east_grad_ready`` falls after the 128th
transfer. The gradients of samples that no kept ID names are taken and unused.

2.7 Batch order
---------------

The partial-sum buffer is given to batches in the order in which their first
IDs were transferred on the ID link. A forward batch gives it up at
``east_pool_last`` of its drain, and a backward batch when it finishes (below).
The tensor core must drain forward batches and send gradients
in ID-link order. With IDs sent as F1, F2, B1, for example, B1's gradients are
taken only after F2 has been drained, so the strobe for F2 must not wait for
anything of B1.

Batches finish in ID-link order, at most one in a cycle. A batch finishes in the
cycle in which STAT_BATCH.batches counts it. A forward batch finishes in the
cycle of its ``east_pool_last`` beat. A backward batch finishes two cycles after
the cycle in which its last scatter-add is transferred, and a backward batch
with no scatter-add (every ID dropped) finishes five cycles after its last
gradient beat, or later if its dedup map is loaded later than that.

3 Registers
===========

3.1 AHB-Lite transfers
----------------------

A transfer is taken at a rising edge of ``clk_fabric`` at which ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY
transfers get an OKAY response and have no effect. Only aligned word
transfers are legal. A transfer with ``ahb_hsize`` other than 3'b010, or with
``ahb_haddr[1:0]`` other than 0, gets ERROR and has no effect.

Each transfer that is taken has one wait state, so that the response is
decided from registers. In the first cycle of the data phase
``ahb_hreadyout`` and ``ahb_hresp`` are both low. An OKAY transfer ends in the
second cycle with ``ahb_hreadyout`` high and ``ahb_hresp`` low, and a read has
its data on ``ahb_hrdata`` in that cycle. An ERROR response follows the wait
cycle with two cycles, the first with ``ahb_hreadyout`` low and ``ahb_hresp``
high, the second with both high. A write takes effect by the end of its data
phase, and a read in the next transfer returns the new value.

3.2 Register map
----------------

The registers are listed below. Offsets are byte addresses in ``ahb_haddr``.
Offsets not listed read 0 and ignore writes with OKAY. Writes to read-only
registers are ignored with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 58

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - CTRL
     - RW
     - Enable
   * - 0x004
     - STATUS
     - RO
     - Enable, active and lock
   * - 0x008
     - STAT_BATCH
     - RO
     - Batches finished and IDs dropped
   * - 0x00C
     - STAT_ERROR
     - RO
     - Stale beats, ignored strobes and framing errors
   * - 0x010
     - STAT_PERIOD
     - RO
     - Period of the last finished batch and its number (release 1.1)
   * - 0x014
     - STAT_WAIT
     - RO
     - Memory wait of the batch of the last STAT_PERIOD read (release 1.1)
   * - 0x100 + 16t
     - ROW_BASE[t]
     - RW
     - Base of table t's BF16 rows, t = 0 to 15
   * - 0x104 + 16t
     - GRAD_BASE[t]
     - RW
     - Base of table t's FP32 rows for scatter-adds
   * - 0x108 + 16t
     - ROWS[t]
     - RW
     - Row count and valid of table t
   * - 0x10C + 16t
     - (none)
     - RO
     - Reads 0

3.3 Fields
----------

The fields of each register are given below. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 20 38

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - CTRL
     - 0
     - enable
     - 0 (fabric reset)
     - The core takes new IDs while set
   * - STATUS
     - 0
     - enable
     - 0 (fabric reset)
     - Copy of CTRL.enable
   * - STATUS
     - 1
     - active
     - none (synchronizer)
     - ``core_active`` through its synchronizer
   * - STATUS
     - 2
     - lock
     - follows the others
     - A descriptor write would be refused now
   * - STAT_BATCH
     - 15:0
     - batches
     - 0 (both resets)
     - Batches finished, wrapping
   * - STAT_BATCH
     - 31:16
     - dropped
     - 0 (both resets)
     - IDs dropped at ingress, wrapping
   * - STAT_ERROR
     - 15:0
     - stale
     - 0 (both resets)
     - Returned beats dropped, wrapping
   * - STAT_ERROR
     - 23:16
     - strobe
     - 0 (both resets)
     - Strobes ignored, wrapping
   * - STAT_ERROR
     - 31:24
     - framing
     - 0 (both resets)
     - Framing errors of the ID and gradient links, wrapping
   * - STAT_PERIOD
     - 15:0
     - period
     - 0 (both resets)
     - ``clk_core`` cycles of the last finished batch, saturating at 65,535
   * - STAT_PERIOD
     - 31:16
     - batch
     - 0 (both resets)
     - STAT_BATCH.batches as it counted that batch, wrapping
   * - STAT_WAIT
     - 15:0
     - wait
     - 0 (fabric reset)
     - Memory-wait cycles of the batch named in bits 31:16, saturating at
       65,535
   * - STAT_WAIT
     - 31:16
     - batch
     - 0 (fabric reset)
     - The same batch as STAT_PERIOD.batch of the last STAT_PERIOD read
   * - ROW_BASE[t]
     - 31:0
     - base
     - none, undefined
     - Bits 39:8 of the byte address of row 0 of table t
   * - GRAD_BASE[t]
     - 31:0
     - base
     - none, undefined
     - Bits 39:8 of the byte address of FP32 row 0 of table t
   * - ROWS[t]
     - 26:0
     - count
     - none, undefined
     - Rows in table t, 0 to 2^26
   * - ROWS[t]
     - 31
     - valid
     - none, undefined
     - IDs of table t are kept only while set

A row count above 2^26 must not be written. The block does not check it, and
rows of 2^26 or more would not fit the dedup map.

3.4 Descriptor lock
-------------------

ROW_BASE, GRAD_BASE and ROWS are the descriptors. A write to a descriptor gets
ERROR and changes nothing while the lock is set. The lock is set while any of
the following holds:

* CTRL.enable is 1,
* STATUS.active is 1,
* an enable set by software is pending, from the write that sets CTRL.enable
  from 0 to 1 until the enable has come back from the core's synchronizer,
* CTRL.enable has fallen less than four ``clk_fabric`` cycles ago, by a write
  or by a fabric reset.

The core sends its synchronized enable back through a register and a two-stage
synchronizer in the fabric, none of which has a reset, so the return also runs
while the core is in reset. The pending enable ends in the cycle after the
returned enable is seen at 1, whatever the transfers of that cycle, and at most
eight ``clk_fabric`` cycles after the edge at which the write that sets the
enable is taken. That bound allows the crossing delays of the constraints and a
late resolution in each synchronizer, and RTL simulations saw four or five. With
STATUS.active at 0 the lock therefore falls four ``clk_fabric`` cycles after the
enable falls, or when the pending enable ends if that is later, in or out of a
core reset.

The lock is judged with the effect of all earlier transfers, so a descriptor
write that directly follows the write that sets the enable gets ERROR. Writes
to CTRL are always taken. Software changes a descriptor by clearing the
enable, waiting for STATUS.lock to read 0, writing the descriptor and setting
the enable again.

``core_active`` is high while the synchronized enable is high or the core holds
any batch, so the lock stays set until the core has finished all batches that
it holds and has seen the enable low.

3.5 Status counters
-------------------

The counters are kept in the core, wrap, and are cleared by the core reset. The
fabric holds copies that a four-phase handshake refreshes without a break, and
a read of STAT_BATCH or STAT_ERROR returns the copy of the last completed
refresh. A count reaches its copy within two turns of the handshake, which is
less than 32 ``clk_fabric`` cycles. The fabric reset clears the copies, and the
next refresh shows the core's counts again.

3.6 Batch period and memory wait
--------------------------------

STAT_PERIOD and STAT_WAIT are present from release 1.1. They tell software
whether a batch was bound by the sort or held back by the memory network.

The core counts in ``clk_core`` cycles. The core holds a batch in a cycle if the
first ID of that batch was transferred on the ID link in an earlier cycle and
the batch has not finished in an earlier cycle (section 2.7). The interval of a
batch is every cycle in which the core holds a batch, from the cycle after the
previous batch finished up to and including the cycle in which the batch
itself finishes. Cycles in which the core holds no batch are not counted, so
the interval of a batch taken by an idle core, or the first after a core reset,
starts in the cycle after its first ID is transferred. The examples below
follow from the rule.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - STAT_PERIOD.period
   * - A batch whose first ID is transferred in cycle t into an idle core, and
       which finishes in cycle f
     - f - t
   * - A batch that finishes in cycle f while the core has held a batch in
       every cycle since the previous finish in cycle p
     - f - p, the batch period of the throughput target
   * - The same, with n cycles between p and f in which the core held no
       batch
     - f - p - n

A cycle of the interval is a memory-wait cycle if one or more of the following
holds in it:

* ``west_rreq_valid`` is high and ``west_rreq_ready`` is low,
* ``west_sadd_valid`` is high and ``west_sadd_ready`` is low,
* the batch whose rows are read is a forward batch with a unique row still to
  read, the read hold-off after a core reset is over, all 32 staging rows are
  taken, and no completed row waits for its adds.

A cycle counts once however many of these hold. A staging row is taken from the
cycle in which its read is first valid on ``west_rreq`` until its adds end, and
a completed row waits from the second cycle after its fourth beat until its
adds start (section 2.5). The last condition therefore leaves out a full
staging buffer whose rows have returned and wait for the adder array, as
happens while the batch ahead keeps the partial-sum buffer. Translation comes
to the next row only after it has passed the other IDs of the row read before,
so a stretch of the last condition can start later than the ports show, by up
to twice the number of IDs of that row. A stretch also ends later by the cycles
that returned beats add to the adds. STAT_WAIT.wait is never larger than
STAT_PERIOD.period.

Both counts saturate at 65,535 and stay there until the batch finishes, so
65,535 means 65,535 cycles or more. When a batch finishes, the core publishes
its period, its wait and its number, which is STAT_BATCH.batches including that
batch, together, and both counts start again from 0. The three are published two
cycles after STAT_BATCH.batches counts the batch, and a status copy taken
between the two shows the new STAT_BATCH beside the previous batch's period.
The batch field, not STAT_BATCH, names the batch that the counts describe. A
batch field of 0 with a period of 0 means that no batch has finished since the
core reset.

A read of STAT_PERIOD that gets OKAY also captures the wait and the batch field
of the same status copy, and a later read of STAT_WAIT returns that capture.
Software reads STAT_PERIOD and then STAT_WAIT, and the two describe the same
batch whatever refresh falls between the reads. A second master that reads
STAT_PERIOD between the two replaces the capture, so software compares the two
batch fields and reads both again if they differ.

4 Contention and order
======================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - Two adds to one partial-sum entry
     - Applied in the order of the Invar-EMB Specification, section 5. Adds to
       one entry are at least four cycles apart, and the result is bit exact
       for a given completion order.
   * - Beats of different staging rows interleaved on ``west_rrsp``
     - Order free. The order in which rows complete sets the add order.
   * - A second copy of a beat of an outstanding row
     - The first copy is kept. The second is dropped and counted as stale.
   * - A beat for a staging row that is not outstanding
     - Dropped and counted as stale.
   * - A duplicate beat after its row has been given to a new read
     - Cannot be told from the new read's beat. The memory network must return
       each beat once.
   * - Reads of one row address in different batches
     - Order free. Each read has a tag of its own.
   * - Scatter-adds to one address from two batches
     - Issued in batch order on ``west_sadd``. The order of the adds in memory
       is the memory network's.
   * - A descriptor write while locked, or right after the enable is set
     - ERROR, descriptor unchanged.
   * - A descriptor write while unlocked
     - OKAY, takes effect at the end of the data phase.
   * - A strobe while one is held, or while a drain runs
     - Ignored and counted in STAT_ERROR.strobe.
   * - A strobe in the cycle after ``east_pool_last``
     - Accepted.
   * - A strobe while a backward batch owns the partial-sum buffer
     - Held for the next forward batch.
   * - An ID while four batches are held
     - ``west_id_ready`` is low, so no transfer takes place.
   * - Gradient beats while a forward batch ahead in ID-link order holds the
       buffer
     - ``east_grad_ready`` is low until that batch has been drained.
   * - The enable cleared inside a batch on the ID link
     - ``west_id_ready`` falls. The rest of the batch is taken when the enable
       is set again, and the descriptors stay locked meanwhile.
   * - Two STAT reads while a counter changes
     - Each returns a completed snapshot, and the two may come from different
       snapshots.
   * - A STAT_PERIOD read and a refresh of the status copy at the same edge
     - The read and its capture of STAT_WAIT both take the copy from before
       the refresh.
   * - A refresh between a STAT_PERIOD read and the following STAT_WAIT read
     - STAT_WAIT returns the capture, from the same batch as the STAT_PERIOD
       read.
   * - A STAT_WAIT read with no STAT_PERIOD read since the fabric reset
     - Returns 0.
   * - Two masters reading STAT_PERIOD and STAT_WAIT in turn
     - Order free. The capture belongs to the last STAT_PERIOD read, and the
       batch fields show a mismatch.
   * - A batch that finishes while the next is held
     - The next interval starts in the following cycle, with no gap and no
       cycle counted twice.

5 Power-up
==========

The descriptors have no reset, and their contents after power-up are
undefined. A descriptor not yet written may read as valid with any row count.
Software must write all 16 descriptors, with valid at 0 for unused tables,
before it sets the enable for the first time. Both resets must be asserted at
power-up while both clocks run. CTRL.enable is 0 after the fabric reset, so the
core takes no ID before software has written the descriptors and set it.

6 Resets
========

6.1 Core reset alone
--------------------

``rst_core_n`` is sampled by a two-stage synchronizer. Let e0 be the first
rising edge of ``clk_core`` at which ``rst_core_n`` is sampled low. The core
reset is in force from edge e0 + 1, and the core's registers take their reset
values at edge e0 + 2. Let e1 be the first rising edge at which ``rst_core_n``
is sampled high. The core reset ends at edge e1 + 1, so the cycle that begins
at e1 + 1 is the first cycle after the reset. Inputs in that cycle are taken
normally at edge e1 + 2, and outputs may leave their reset values from that
edge on. With ``scan_mode`` at 1 the reset follows the port without the
synchronizer.

While the core reset is in force, the ports behave as listed below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Port
     - During the core reset
   * - ``west_id_ready``, ``east_grad_ready``
     - Low
   * - ``west_rreq_valid``, ``west_sadd_valid``
     - Low. A request waiting for ready is abandoned.
   * - ``east_pool_valid``
     - Low. A drain in progress stops.
   * - ``east_pool_last``, ``east_pool_avail``
     - Low from edge e0 + 2. In the cycle before that they show what the
       drain registered at edge e0 + 1 (see below)
   * - Address, tag and data outputs
     - Undefined while their valid is low
   * - ``west_rrsp`` beats, ``east_drain_strobe``
     - Ignored and not counted

A core reset abandons all batches that the core holds, in any state, and clears
the counters. Memory may have applied some of the four writes of a row and not
the others, and pooled rows of an interrupted drain are incomplete. The
fabric domain runs on, and the status handshake, whose core side has no reset,
runs on as well, so status reads show zeros from at most 32 ``clk_fabric``
cycles after edge e0 + 2.

The reset also clears the batch period and memory-wait counts, their published
values and the batch field (section 3.6). A batch that the reset cuts off never
finishes, and the next interval starts after the first ID transferred after the
reset. Each STAT read returns one status copy, either the last copy taken
before edge e0 + 2 or a later one, never a mix of the two. A read of
STAT_PERIOD in the first cycle after the reset therefore returns either the
values from before the reset or zeros. The STAT_WAIT capture is in the fabric
domain and keeps its value until the next STAT_PERIOD read.

``east_pool_last`` and ``east_pool_avail`` are registers that take their reset
value at edge e0 + 2 and are not gated by the reset at the port. In the cycle
from e0 + 1 to e0 + 2 they show the value that the drain registered at edge
e0 + 1, as it would without the reset, so ``east_pool_last`` rises there when
the last beat of a drain was due in that cycle. The tensor core reads
``east_pool_last`` only with ``east_pool_valid``, which is low in that cycle.

After the reset ends, the ports behave as follows:

* ``west_id_ready`` and ``east_grad_ready`` stay low until the core has seen
  its synchronized enable low and then high. Software clears and sets
  CTRL.enable after a core reset, and the senders restart at a batch boundary.
  The rest of an interrupted batch, or of an interrupted gradient stream, must
  not be sent.
* No read is issued in the 1,024 cycles from the first cycle after the reset.
* Each beat on ``west_rrsp`` is dropped and counted as stale while its row is
  not outstanding, from the first cycle after the reset. Beats of reads issued
  before the reset are all dropped in this way, because the memory network
  returns them within 1,024 cycles.
* A strobe from the first cycle after the reset on is held for the next
  forward batch, as in section 2.5.

6.2 Fabric reset alone
----------------------

While ``ahb_hresetn`` is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` is low
and no transfer is taken. The reset clears CTRL.enable, the pending enable and
the status copies, and the status handshake restarts only after the fabric has
seen the acknowledge low. The descriptors and the synchronizer of
``core_active`` keep their values.

The core sees the enable fall through its synchronizer within three core
cycles. ``west_id_ready`` then falls, also inside a batch, and no new ID is
taken until the enable is set again. The batches that the core holds run to
completion with the descriptors unchanged: reads, adds and drains on their
strobes, gradients, combines and scatter-adds. A batch partly received on the
ID link waits for the rest. The lock stays set while ``core_active`` is high,
so the descriptors cannot change under these batches. The core's counters are
not cleared.

The reset clears the copies of STAT_PERIOD and the STAT_WAIT capture. A read of
either in the first cycle after the reset returns 0, because the first refresh
after the reset needs at least eight ``clk_fabric`` cycles with the acknowledge
low. A read of STAT_PERIOD after the next refresh returns the core's last
published period and batch again.

A transfer whose address phase is in the first cycle in which ``ahb_hresetn``
is high is taken normally. A write to CTRL takes effect, a read returns its data
at the end of its data phase, and a descriptor write is refused while
STATUS.active is 1.

6.3 Reset order
---------------

The two resets are independent, and either may be asserted or released in any
order. No port accepts a transfer while the logic behind it is in reset.

7 Modes
=======

The two modes are set by the scan ports as listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation, clocks at 900 and 400 MHz
   * - ``shift``
     - 1
     - 1
     - Scan shift at 100 MHz on 8 chains, both clock ports driven in phase by
       the tester

In ``func`` the scan ports must be held at 0. The interface rules of sections 2
to 6 hold in ``func`` only.
