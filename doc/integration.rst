===========================
Invar-EMB Integration Notes
===========================

1 Block
=======

Invar-EMB (``invar_emb``) is one of the eight embedding gather and gradient
scatter engines of the accelerator. It is a flat hard block in ASAP7 with 16
SRAM macros and LVT and RVT cells only. It abuts the tensor core on its east
edge, reaches the memory network on its west edge, and takes the AHB fabric,
clocks, reset and scan on its north edge. Its ports and registers are
specified in the Invar-EMB Interface, and its function, floorplan and timing
budgets in the Invar-EMB Specification.

The released block (release 1.0) is the routed database that ``make
signoff`` builds from an empty build folder at commit 2332393. Release 1.0.1,
which mends two RTL defects of release 1.0 in a new layout with the same
ports and outline, passes the sign-off with ``--record`` in run r27 (SIGNOFF
PASS), where its hand-off views were written and passed their own check; its
release run, from an empty build folder with the release bars, has not run,
and the figures of these notes are release 1.0's unless a release is named.
For release 1.0 the release
run r14 did so, and its sign-off with the release bars gave SIGNOFF PASS with
29 checks passed and nothing open. Run r13, the same ``make signoff`` on
commit 950ce21, built the same database, and its sign-off with ``--record``
wrote the figures that the release compares with. Every measured figure in
these notes comes from run r13 or r14, as named, either from the sign-off
command or from the project's own reports and hand-off views written on the
database, and every one of those own checks passes. The Vt split of the
final netlist is given below (``invar_emb_vt.txt`` of the hand-off views,
run r13).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Flavour
     - Instances
     - Share
     - Area (um2)
   * - LVT
     - 5,205
     - 5.4%
     - 699.2
   * - RVT
     - 91,803
     - 94.6%
     - 12,628.4
   * - SLVT
     - 0
     - 0.0%
     - 0.0
   * - Macros
     - 16
     -
     - 8,870.6

Taps and fill are not in the netlist and are not counted.

Release 1.1, which adds two status registers by an ECO on this database,
is described in section 9.3 with its own figures (run r17, rebuilt with the
same figures in run r19).

2 Clocks
========

2.1 Clock ports
---------------

The block takes two clocks, listed below. They have no phase relation in
``func``. In ``shift`` the tester drives both clock ports in phase.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - Port
     - ``func``
     - ``shift``
     - Notes
   * - ``clk_core``
     - 900 MHz
     - 100 MHz
     - Core, all links on the west and east edges
   * - ``clk_fabric``
     - 400 MHz
     - 100 MHz
     - AHB-Lite slave, asynchronous to ``clk_core``

The block synchronizes all crossings between the two clocks itself.

2.2 Insertion delay and skew
----------------------------

The block's own clock trees are built and fixed. Their arrival at the register
clock pins, measured from the clock port on the extracted parasitics of run
r13, is given below. Minimum, mean, maximum and skew are late arrivals with
the 5% late derate (clock report of run r13). The mean reference is the
sign-off figure that the port budgets use, taken midway between the early and
late arrival of each register with the macros left out (sign-off ``clocks``
check, run r13). The port spread is the largest distance of a port register
from that reference, against its bound of 5% of the period.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 11 11 11 10 12 11

   * - Clock
     - Corner
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
     - Mean reference (ps)
     - Port spread (ps)
   * - ``clk_core``
     - SS
     - 13,587
     - 309.6
     - 359.3
     - 397.3
     - 87.7
     - 337.1
     - 31.3 of 55.6
   * - ``clk_core``
     - TT
     - 13,587
     - 229.2
     - 268.6
     - 304.5
     - 75.3
     - 252.0
     - 29.3 of 55.6
   * - ``clk_core``
     - FF
     - 13,587
     - 184.3
     - 218.0
     - 253.3
     - 69.0
     - 204.7
     - 28.7 of 55.6
   * - ``clk_fabric``
     - SS
     - 1,600
     - 199.4
     - 214.1
     - 229.3
     - 29.9
     - 197.9
     - 13.9 of 125.0
   * - ``clk_fabric``
     - TT
     - 1,600
     - 145.9
     - 157.7
     - 171.8
     - 25.8
     - 145.9
     - 12.8 of 125.0
   * - ``clk_fabric``
     - FF
     - 1,600
     - 115.0
     - 126.6
     - 139.8
     - 24.8
     - 117.3
     - 11.9 of 125.0

The worst clock-pin slew at TT is 30.6 ps against the limit of 60 ps, at
``u_status_xfer.fabric_status[57]_reg/CLK`` (sign-off ``clocks`` check, run
r13). The clock report, which also counts the macros' clock pins, finds
49.0 ps at SS at a register file's read clock. The macro clock pins are
scheduled ahead of the register tree to help hold at the macro inputs (the
Invar-EMB Specification, section 9.4), and they are not part of the mean
reference.

2.3 Reference for the port budgets
----------------------------------

The external delays of section 8.3 count from the mean clock arrival at the
block's registers, not from the clock pin. The chip must therefore deliver
each clock to the block's pin earlier than to the neighbour's registers by the
block's mean reference of section 2.2, so that the block's registers and the
neighbour's registers are clocked together. A chip tree that balances the
block's clock pin as if it were one register clocks the block late by the
whole reference (337.1 ps on ``clk_core`` at SS). That delay comes off the
setup budget of every output and off the hold margin of every input. The
hold checks of the block assume a minimum external delay of 0 ps from the same
reference, so a neighbour's output must not change before the clock edge
reaches the block's registers at their mean arrival.

The Liberty views of section 9 count from the clock pin and contain the
insertion delay of each port register, so a chip timing run with them needs no
latency of its own for the block. They also carry the insertion delay as
minimum and maximum clock tree paths, listed below for the rising edge (views
of run r13). These are timed without the driving cell and the derates of
sign-off, and they are not the mean reference. A chip clock tree built on them
must still be aligned to the mean reference of section 2.2.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS, min / max (ps)
     - TT, min / max (ps)
     - FF, min / max (ps)
   * - ``clk_core``
     - 244.7 / 334.0
     - 188.9 / 265.1
     - 156.2 / 225.6
   * - ``clk_fabric``
     - 156.4 / 196.3
     - 118.2 / 150.0
     - 95.0 / 123.9

3 Resets
========

3.1 Reset ports
---------------

The block has two resets, listed below. Both are low active.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Port
     - Clock
     - Notes
   * - ``rst_core_n``
     - async
     - Asserted and released at any time. A two-stage synchronizer samples it
       on ``clk_core``. The core reset is in force from the edge after the
       first edge that samples the pin low, and ends one edge after the first
       edge that samples it high.
   * - ``ahb_hresetn``
     - ``clk_fabric``
     - AHB-Lite HRESETn. Its release must be synchronous to ``clk_fabric``.

3.2 Reset order
---------------

At power-up both resets must be asserted while both clocks run. A pulse of
``rst_core_n`` that no rising edge of ``clk_core`` samples low has no effect.
The two resets are independent, and either may be asserted or released in any
order, also alone. No port accepts a transfer while the logic behind it is in
reset. The cycle-level outcome of each reset is given in the Invar-EMB
Interface, section 6.

3.3 Core reset alone
--------------------

A core reset abandons every batch that the core holds and clears the counters.
While it is in force, ``west_id_ready`` and ``east_grad_ready`` are low.
``west_rreq_valid`` and ``west_sadd_valid`` are low, and a request waiting for
ready is abandoned. ``east_pool_valid``, ``east_pool_last`` and
``east_pool_avail`` are low, so a drain in progress stops. Beats on
``west_rrsp`` and strobes on ``east_drain_strobe`` are ignored and not counted.
Memory may have applied some of the four scatter-add writes of a row and not
the others, and the pooled rows of an interrupted drain are incomplete.

After the reset ends, no read is issued for 1,024 core cycles, and beats of
the abandoned reads are dropped and counted as stale. The ID and gradient
links stay closed until the core has seen the enable low and then high
(section 4.3). The fabric domain and the status handshake run on, so status
reads show zeros from at most 32 ``clk_fabric`` cycles after the core registers
take their reset values (Invar-EMB Interface, section 6.1).

3.4 Fabric reset alone
----------------------

While ``ahb_hresetn`` is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` is low
and no transfer is taken. The reset clears CTRL.enable, the pending enable and
the status copies, and keeps the descriptors. The core sees the enable fall
within three core cycles and takes no new ID, also inside a batch. It finishes
the batches that it holds with the descriptors unchanged, and its counters are
not cleared. A transfer whose address phase is in the first cycle in which
``ahb_hresetn`` is high is taken normally.

4 Software
==========

4.1 Start-up
------------

The descriptors have no reset, so their contents after power-up are undefined
and a descriptor not yet written may read as valid. Software starts the block
as follows:

1. Release both resets.
2. Read STATUS until STATUS.lock is 0.
3. Write all 16 descriptors (ROW_BASE, GRAD_BASE and ROWS of each table), with
   valid at 0 in ROWS for each unused table. A row count must not exceed
   2^26.
4. Set CTRL.enable.
5. Start the ID link and the tensor core's side of the batch.

The enable must not be set before all 16 descriptors are written.

4.2 Changing descriptors
------------------------

Descriptor writes are refused with an AHB ERROR, and change nothing, while
STATUS.lock is 1. The lock is set while CTRL.enable is 1, while STATUS.active
is 1, while an enable that software has set has not yet come back from the
core's synchronizer, and for four ``clk_fabric`` cycles after the enable falls
(Invar-EMB Interface, section 3.4). The enable comes back within eight
``clk_fabric`` cycles of the write that sets it, also while the core is in
reset, so the lock falls within five ``clk_fabric`` cycles after the enable
falls, or when STATUS.active falls if that is later, whatever the core reset
has done. A descriptor write that directly follows the write that sets the
enable therefore gets ERROR. To change a descriptor, software clears
CTRL.enable, waits until STATUS.lock reads 0, writes the descriptor and sets
CTRL.enable again. The lock stays set until the core has finished all batches
that it holds, so the enable should be cleared at a batch boundary of the ID
link. Writes to CTRL are always taken.

4.3 After a core reset
----------------------

A core reset abandons the batches that the core held. Software then clears
CTRL.enable, waits until STATUS.active reads 0, and sets CTRL.enable again. The
ID link and the gradient link stay closed until this is done. The host sends
the abandoned batches again from their start, and the tensor core discards
what it received of them. A backward batch may have been stopped between the
four writes of a row, so its update may be partly applied in memory.

4.4 After a fabric reset
------------------------

A fabric reset clears CTRL.enable and the status copies and keeps the
descriptors. The core finishes the batches that it holds. Software sets
CTRL.enable again to resume, and the status registers show the core's counts
again after the next refresh.

4.5 Batch period and memory wait
--------------------------------

From release 1.1, STAT_PERIOD and STAT_WAIT give the period of the last
finished batch and the cycles of it in which the memory network held the block
back (Invar-EMB Interface, section 3.6). Software reads them as follows:

1. Read STAT_PERIOD. Bits 31:16 are the batch's number, as STAT_BATCH.batches
   counted it, and bits 15:0 its period in ``clk_core`` cycles.
2. Read STAT_WAIT. Bits 15:0 are the wait of the same batch, captured by the
   read of step 1.
3. If bits 31:16 of the two reads differ, another master has read STAT_PERIOD
   in between: read both again.

To see every batch, software reads at least once a batch period, about 4 us at
the throughput target. A period of 65,535 means that many cycles or more. A
batch that is bound by the sort shows a period near the target and a small
wait. A period well above the target with a wait that makes up most of the
difference shows a slow memory network, and one without such a wait points at
the ID source or the tensor core. A batch field of 0 with a period of 0 means
that no batch has finished since the core reset.

A core reset clears the counts (section 3.3). A read just after a core reset
may still return the figures of a batch finished before it, with its old
number. A fabric reset clears the copies and the capture, and a read returns 0
until the next refresh.

5 Tensor core
=============

The tensor core must keep the rules below. They are specified at the cycle in
the Invar-EMB Interface, section 2.

* It pulses ``east_drain_strobe`` for one cycle for each forward batch, and
  strobes again only after it has seen ``east_pool_last`` of the previous
  drain. A strobe may come before the sums are complete, and it is then held.
* It takes 128 consecutive pooled beats without a ready. With T the later of
  the strobe cycle and the first cycle of ``east_pool_avail``, the first beat
  is driven in cycle T + 6.
* A strobe that arrives while one is held or while a drain runs is ignored and
  counted in STAT_ERROR.strobe. A strobe in the cycle after ``east_pool_last``
  is accepted.
* It drains forward batches and sends gradients in the order in which the
  batches were sent on the ID link. Otherwise the block and the tensor core can
  wait for each other.
* It sends exactly 128 gradient beats for each backward batch, beat 4s + b
  holding beat b of sample s, with ``east_grad_last`` on beat 127, and it keeps
  valid and data steady until ``east_grad_ready`` takes them.
* After a core reset it restarts at a batch boundary and does not resume an
  interrupted gradient stream.

The workload run of the testbench measured the drain latency at 6 cycles in
every batch, against the bound of 7 (sign-off ``goals`` check, run r14).

6 Memory network and ID source
==============================

The memory network must keep the rules below.

* It returns four beats for each read, each beat once, with
  ``west_rrsp_tag`` = {``west_rreq_tag``, beat}, in any order and at most one
  beat a cycle.
* It returns each beat within 1,024 core cycles of the read request. The block
  relies on this bound after a core reset to tell beats of abandoned reads from
  new ones.
* For the stated throughput, its round trip is at most 128 core cycles and it
  accepts a scatter-add write in most cycles.
* It applies each scatter-add as an FP32 add of 16 lanes into the 64 bytes at
  its address.
* It accepts that a core reset of the block drops ``west_rreq_valid`` or
  ``west_sadd_valid`` without a transfer.

The ID source keeps valid and data steady until ``west_id_ready`` takes them,
and ends each batch with ``west_id_last`` on its last ID, at the 512th ID at
the latest.

7 Scan and modes
================

The scan ports and their levels in each mode are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 12 48

   * - Port
     - Width
     - ``func``
     - ``shift``
     - Notes
   * - ``scan_mode``
     - 1
     - 0
     - 1
     - Bypasses the core reset synchronizer, so ``rst_core_n`` acts directly
   * - ``scan_en``
     - 1
     - 0
     - 1
     - Scan enable and test enable of the clock gates
   * - ``scan_in``
     - 8
     - 0
     - data
     - Chain inputs
   * - ``scan_out``
     - 8
     - (unused)
     - data
     - Chain outputs

The block has 8 full-scan chains, ``scan_in[i]`` to ``scan_out[i]``, whose
length depends on the release, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Release
     - Flops a chain
     - Scan flops
     - Run
   * - 1.0
     - 1,895
     - 15,160
     - r13, r14
   * - 1.0.1
     - 1,902 in chain 0, 1,901 in the others
     - 15,209
     - r27
   * - 1.1
     - 1,922
     - 15,376
     - r17

The scan shift simulation of each release's final netlist shifted a pattern
through every chain to ``scan_out`` (runs r13, r17 and r27). The netlist holds one
lockup latch (``scan_lockup_7``), where a chain passes from ``clk_core`` flops
to ``clk_fabric`` flops (sign-off ``structure`` check, run r13). The core
reset synchronizer and the synchronizer stages of the clock-domain crossings
are not on the chains.

In ``shift`` the external delay of ``scan_in`` and ``scan_out`` is 2.5 ns
against the 10 ns period. Shift mode has 4.44 ns of setup slack at SS and
1.4 ps of hold slack at FF (sign-off ``slack`` check, run r14).

8 Physical
==========

8.1 Outline and layers
----------------------

The block is a 2:1 rectangle with its long axis from west to east. The die is
291.60 x 145.80 um and the core 287.28 x 143.64 um, fixed at RTL freeze for
52% starting utilization (51.8% at the floorplan). The routed block fills
53.8% of the core with 13,327.6 um2 of cells and 8,870.6 um2 of macros
(hand-off views, run r13). Signal wires are on M2 to M7, and no signal net is routed
above M7. M8 and M9 carry the supply mesh, and M9 carries the block's supply
pins.

8.2 Pins
--------

The signal pins are grouped by interface as listed below, from the abstract
of run r13, unchanged since the floorplan of the frozen RTL. West and east spans are measured from the south edge and north
spans from the west edge, at the pin centres.

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 16 10 10 10 10

   * - Group
     - Pins
     - Edge
     - Span (um)
     - M4
     - M5
     - M6
     - M7
   * - ``west_id``
     - 67
     - West
     - 133.9 to 143.7
     - 22
     -
     - 45
     -
   * - ``west_rreq``
     - 40
     - West
     - 126.1 to 129.8
     - 40
     -
     -
     -
   * - ``west_sadd``
     - 548
     - West
     - 43.0 to 112.4
     - 369
     -
     - 179
     -
   * - ``west_rrsp``
     - 264
     - West
     - 15.5 to 41.0
     - 99
     -
     - 165
     -
   * - ``east_pool`` (valid, data, last)
     - 258
     - East
     - 75.0 to 119.1
     - 215
     -
     - 43
     -
   * - ``east_pool_avail``, ``east_drain_strobe``
     - 2
     - East
     - 72.0 to 72.1
     -
     -
     - 2
     -
   * - ``east_grad``
     - 259
     - East
     - 20.0 to 70.9
     - 220
     -
     - 39
     -
   * - ``scan_out``, ``scan_mode``, ``scan_en``, ``scan_in``
     - 18
     - North
     - 185.7 to 202.2
     -
     - 18
     -
     -
   * - ``rst_core_n``, ``clk_fabric``, ``clk_core``
     - 3
     - North
     - 204.3 to 207.0
     -
     - 3
     -
     -
   * - ``ahb``
     - 87
     - North
     - 209.0 to 289.5
     -
     - 58
     -
     - 29

The west edge holds 919 pins, the east edge 519 and the north edge 108, 1,546
signal pins in all. No pin is on the south edge. Pin shapes are 0.084 x 0.024
um on M4, 0.069 x 0.032 um on M6, 0.024 x 0.084 um on M5 and 0.032 x 0.069 um
on M7, at the die edge. The pins of each group were placed after a first
global placement beside the cells that they serve, so a group need not fill
its planned stretch of edge (flow script ``flow/pins.tcl``).

8.3 Timing at the ports
-----------------------

The neighbours are given the external delays below, counted from the mean
clock arrival of section 2.3. The minimum external delay is 0 ps on every
budgeted port. All ports are registered inside the block, and five outputs
have a gate after their register (section 9.2).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Interface
     - External delay
     - Clock
   * - West, memory network
     - 555 ps
     - ``clk_core``, 1.111 ns
   * - East, tensor core
     - 390 ps
     - ``clk_core``, 1.111 ns
   * - AHB
     - 1,125 ps
     - ``clk_fabric``, 2.5 ns

The port timing of the Liberty views is given below for each group, as the
worst figure of the group in ps at SS, TT and FF (``make check-views``, run
r13). Setup and hold are the largest requirements at the pin, relative to the
clock edge at the block's clock pin, so they contain the insertion delay. A
negative setup lets data arrive after that edge. Clock-to-output is the latest
arrival at the pin, at the load of the block's own port net with no external
load. The model and the block's own timing of the same database agreed within
0.0003 ps in every group shown.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 23 23 22

   * - Group
     - In
     - Out
     - Setup SS / TT / FF
     - Hold SS / TT / FF
     - Clock to output SS / TT / FF
   * - ``west_id``
     - 66
     - 1
     - 82.4 / 29.6 / 4.7
     - 212.6 / 174.0 / 149.4
     - 629.1 / 448.3 / 346.0
   * - ``west_rreq``
     - 1
     - 39
     - 87.8 / 39.1 / 17.7
     - 158.2 / 130.2 / 115.5
     - 612.6 / 455.2 / 363.6
   * - ``west_rrsp``
     - 264
     - 0
     - -119.7 / -111.1 / -103.3
     - 212.8 / 174.9 / 151.8
     -
   * - ``west_sadd``
     - 1
     - 547
     - 104.2 / 68.0 / 57.1
     - 176.1 / 143.1 / 120.7
     - 747.4 / 538.4 / 423.8
   * - ``east_pool``
     - 0
     - 259
     -
     -
     - 813.1 / 582.4 / 449.6
   * - ``east_drain``
     - 1
     - 0
     - 5.0 / -18.8 / -29.8
     - 42.9 / 49.3 / 52.1
     -
   * - ``east_grad``
     - 258
     - 1
     - 13.9 / -11.8 / -24.2
     - 193.2 / 164.0 / 145.7
     - 822.0 / 597.9 / 469.6
   * - ``ahb``
     - 53
     - 34
     - 217.6 / 146.1 / 107.2
     - 132.3 / 97.7 / 82.0
     - 351.7 / 254.0 / 199.0
   * - ``rst_core_n``
     - 1
     - 0
     - -177.7 / -149.5 / -130.9
     -
     -
   * - ``scan``
     - 10
     - 8
     - -18.4 / -26.9 / -27.6
     - see below
     - 622.4 / 452.6 / 355.8

In this check ``east_pool`` holds ``east_pool_avail`` and ``east_drain`` holds
``east_drain_strobe``. The scan group counts ``scan_en`` and ``scan_mode``
among its inputs, although they are held constant in ``func`` and carry no
timing. ``scan_in`` carries nothing in ``func`` and is held at 0 there, so
the views have no hold arc on it, as the block's own timing has no hold check
on it.

8.4 Supply pins and grid
------------------------

The block has one supply, VDD, and one ground, VSS, each a single pin of
vertical M9 stripes across the full height of the die (1.07 to 144.73 um). The
stripes are listed below from the abstract of run r13.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 14 46

   * - Pin
     - Stripes
     - Width (um)
     - Pitch (um)
     - West edges of the stripes (um)
   * - VDD
     - 13
     - 1.6
     - 21.6
     - 8.96 to 268.16
   * - VSS
     - 14
     - 1.6
     - 21.6
     - 5.36 to 286.16

The grid inside the block is built by ``flow/pdn.tcl`` with the layers below.
M5, M7 and M9 run north to south, and M6 and M8 west to east. The macros' M4
supply pins are joined to the M5 straps that run over them, with a 1.0 um halo
around each macro.

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 16 14 14

   * - Layer
     - Use
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2
     - Rails on the cell rows
     - 0.018
     -
     - 0.270 (row)
     -
   * - M5
     - Straps over rows and macros
     - 0.120
     - 0.072
     - 2.700
     - 0.300
   * - M6
     - Straps
     - 0.288
     - 0.096
     - 10.800
     - 0.513
   * - M7
     - Straps linking M6 and M8
     - 0.544
     - 0.224
     - 5.400
     - 1.828
   * - M8
     - Mesh
     - 1.600
     - 2.000
     - 10.800
     - 5.000
   * - M9
     - Mesh and supply pins
     - 1.600
     - 2.000
     - 21.600
     - 4.000

The static IR drop of the block, with ideal supplies at its M9 pins and the
macros at the figures of the Invar-EMB Specification, section 10.5, is given
below (sign-off ``ir`` check, run r14). The limit of 2% is per rail and covers
the drop of all levels together, because the drop in the chip's grid above the
block's pins adds to the block's own.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 22 34

   * - Rail
     - Block drop
     - Limit
     - Left to the chip
     - Worst point
   * - VDD
     - 1.54% (10.8 mV)
     - 2%
     - 0.46% (3.2 mV)
     - ``u_back.u_adder_array.g_slice[6]`` register file macro
   * - VSS
     - 1.54% (10.8 mV)
     - 2%
     - 0.46% (3.2 mV)
     - ``u_back.u_adder_array.g_slice[2]`` register file macro

In the report 10.8 mV is 1.54% of the rail, which puts the rail at 0.70 V and
the limit at 14.0 mV. The chip's grid must therefore hold its own static drop
to the VDD and VSS pins of each Invar-EMB to 0.46% of the supply. The block's
drop rests on macro power that is counted twice (section 8.5): the check
draws each macro's power from its Liberty view and adds the specification's
figure on top (a register file carries 5.0 mW from Liberty and 8.5 mW in the
drop). The block's drop is therefore a pessimistic estimate, and the share
left to the chip is at least 0.46%.

8.5 Power
---------

The power of the block on the testbench's workload run, in ``func`` at TT with
both clocks at their ``func`` periods, is given below (sign-off ``power``
check, run r14). Activity is annotated on all 348,002 pins. It comes from a
simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Power (mW)
   * - Cells and macros, from their Liberty views: internal 84.6, switching
       12.4, leakage 2.1
     - 99.1
   * - of which the 16 macros
     - 60.4
   * - Macro power of the Invar-EMB Specification, section 10.5, added on top
       by the check
     - 54.0
   * - Total reported
     - 153.1

The check adds the specification's macro figures to what the macros'
Liberty views already give, so the macros are counted twice and the 153.1 mW
reported is high by up to 54.0 mW. Without the added figures the block draws
99.1 mW, of which the macros 60.4 mW from their typical-only views. Which of
the two macro figures is nearer the silicon is not known, so both the macro
power and the total are estimates, between 99.1 and 153.1 mW. The workload
lasted 53.6 us.

9 Hand-off views
================

9.1 Views
---------

``make views`` builds the views below from the routed database into
``build/invar_emb/views``. Each corner's SPEF and Liberty model come from a
session of their own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``invar_emb.gds``
     - Copy of the final layout (``8_final.gds``), for chip assembly
   * - ``invar_emb.lef``
     - Abstract with outline, pins and routing blockages, written by the slow
       session, for chip placement and routing
   * - ``invar_emb_slow.lib``, ``invar_emb_typical.lib``,
       ``invar_emb_fast.lib``
     - Timing model of the ports at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C)
   * - ``invar_emb.v``
     - Copy of the final netlist with scan (``8_final.v``), for chip simulation
       and equivalence
   * - ``invar_emb_slow.spef``, ``invar_emb_typical.spef``,
       ``invar_emb_fast.spef``
     - Parasitics extracted from the routed block
   * - ``invar_emb_func.sdc``, ``invar_emb_shift.sdc``
     - The block's own constraint files of each mode, joined in the order
       that sign-off reads them
   * - ``invar_emb_vt.txt``
     - Instance count and area of each Vt flavour in the netlist

``make check-views`` compares the abstract with the block's ports and outline,
and each port group's setup, hold and clock-to-output in the Liberty views with
the block's own timing of the same database at every corner, and passes on
run r13 with the views and block within 0.0003 ps of each other. ``make test-check-views`` feeds the check three damaged views (a slow
model with the ``east_grad`` setup raised by 20 ps, the fast model given as
the slow one, and an abstract without ``east_drain_strobe``), and the check
refused all three on run r13.

9.2 Limits of the views
-----------------------

The views leave out the points below, which the chip must cover by other
means.

* The macro timing views are typical only, so every figure in the Liberty
  views that passes through a macro is an estimate.
* The models carry no derate. They are written without a driving cell, so
  they assume ideal input slews.
* ``rst_core_n``, ``scan_in`` and ``scan_out`` are bounded in the block by a
  maximum delay that ignores clock latency. The models fold the clock latency
  into their arcs all the same, so a chip timing run treats them as ordinary
  clocked pins.
* Only the latest clock-to-output of each output is modelled. Five outputs
  (``west_id_ready``, ``west_rreq_valid``, ``west_sadd_valid``,
  ``east_pool_valid`` and ``east_grad_ready``) are gated after their register
  by the synchronized core reset, so they have a second, shorter path, which
  the models leave out. Hold at the neighbour must be checked against the flat
  netlist and SPEF rather than the models.
* VDD and VSS appear in the Liberty views as plain input pins of zero
  capacitance, not as ``pg_pin`` groups.
* The LEF obstruction covers the whole block on M1 to M9, so the chip cannot
  route over the block on any of these layers and meets the block's supply
  only at the M9 pins.
* The kit has one set of extraction rules, so the three SPEF files carry the
  same parasitics and the corners differ only in their Liberty.
* The kit ships no layout for the four SRAM macro types. The GDS holds none
  inside the macros, and sign-off's DRC and LVS took them as black boxes from
  their LEF pins.
* The SDC views still source the sign-off command's script
  (``/opt/signoff/sdc.tcl``), which sets the port budgets at the mean clock
  arrival of the routed block, so they can be read only where that file is
  installed.
* The hold margin inside the block is small: +1.4 ps at FF (sign-off
  ``slack`` check, run r14), at a register file's write data whose macro
  hold comes from a typical-only view. In release 1.0.1 it is +3.1 ps at FF
  (``address_queue[1][28]_reg`` to the scan input of ``rrsp_data[96]_reg``),
  and +1.4 ps for the output hold of ``scan_out[7]`` in ``shift`` (run
  r27). Timing the block flat in the chip,
  with its netlist and SPEF, can read hold inside a block a few ps worse
  than the block alone, since the chip's clock tree and the block's share
  other parts of the clock path. The chip's flat hold run should include
  the block's internal paths, and a miss there is fixed with hold buffers
  inside the block by an ECO of the block.

9.3 Release 1.1
---------------

Release 1.1 adds the STAT_PERIOD and STAT_WAIT registers (Invar-EMB
Interface, section 3.6; software sequence in section 4.5 here) by a
functional ECO on release 1.0's routed database, and its scan chains are
longer (section 7). Its ports, pins, pin order,
outline and the placement of every release 1.0 cell are unchanged, except
the 134 cells of the old AHB read-data logic, which the ECO removes; the
supply straps on M8 and M9 are unchanged too (sign-off ``frozen``, run r17).
A chip that placed and routed release 1.0 takes release 1.1 without
change to its floorplan or its routes.

Release 1.1 is not signed off. Inside the block, the ECO's detailed router
rerouted 537 nets whose pins the ECO did not change, 134 of them clock
nets with the ``clk_core`` and ``clk_fabric`` trunks, against the ECO's
requirement that every such net keep release 1.0's wires; the sign-off's
goal for it reads 2,205 nets rerouted against at most 1,669, and every
other check of the sign-off passes (run r24). The views and the timing
of this section are those of the rerouted database, so the chip times
what the block holds; a chip that compares the block's wires with release
1.0's sees those nets changed as well as the 1,669 that the ECO removes,
adds or reconnects.

``make status-eco-views`` writes the same set of views as section 9.1 from
the ECO's database into ``build/invar_emb_eco/views``, one corner a session,
and ``make status-eco-check-views`` checks them as ``make check-views`` does
release 1.0's. On run r17 the views were within 0.0001 ps of the block's own
timing and the damaged-view test refused all three views. The Vt split of
the ECO netlist (``invar_emb_vt.txt``, run r17):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Flavour
     - Instances
     - Share
     - Area (um2)
   * - LVT
     - 5,281
     - 5.4%
     - 707.0
   * - RVT
     - 92,722
     - 94.6%
     - 12,775.7
   * - SLVT
     - 0
     - 0.0%
     - 0.0
   * - Macros
     - 16
     -
     - 8,870.6

The clock trees keep their structure. The new ``clk_core`` flops hang on
existing leaves, and the new ``clk_fabric`` flops on seven new leaf buffers
under the four branch nets of that tree. Late clock arrival at the
registers, min / mean / max in ps on the flow's extraction (run r17):
``clk_core`` at SS 339.2 / 360.6 / 398.5 for release 1.0's registers and
341.8 / 353.0 / 378.0 for the new ones, at FF 203.6 / 218.9 / 254.2 and
205.3 / 213.1 / 230.8; ``clk_fabric`` at SS 203.7 / 216.7 / 233.2 and
209.6 / 216.8 / 227.7, at FF 115.5 / 128.1 / 147.7 and 132.0 / 136.5 /
144.9. The block's worst setup at SS is +13.5 ps and its worst hold at FF
+2.7 ps (sign-off, run r17), both above release 1.0's +5.2 ps and +1.4 ps,
so the margin that section 9.2 asks the chip to keep for flat timing is no
smaller than in release 1.0. The limits of section 9.2 hold for these
views as well.
