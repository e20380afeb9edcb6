=======================================================
Run r02: pre-placement timing of the first full netlist
=======================================================

1. Cause
========

The first 4-lane netlist (``make synth scan``, commit b338076) missed the core
period before any wire was added. OpenSTA in ``func`` at SS with ideal clocks,
5% OCV and 35 ps setup uncertainty reported a worst slack of -170.9 ps and a
total of -28.4 ns. The worst paths were 22 to 28 gate levels deep:

.. code-block:: text

   -170.9 ps  u_back.u_adder_array...u_add_high  operand_a -> s1_mant_small   25 levels
   -165.5 ps  u_back.u_adder_array...u_add_*     s2_leading_zeros -> sum      21 levels
    -94.3 ps  u_back.u_translation               table_d2 -> walk_addr        24 levels
    -20.5 ps  u_front.u_merger                   batch_size -> pointer_b      22 levels

The FP32 adder did all of its exponent work in the first add stage, while the
operand stage, which waits about 240 ps for the partial-sum read, had slack to
spare. Translation selected the descriptor and added the row in one cycle. One
bank-select register in staging and one operand-select pair in the adder array
each drove 512 loads through about eight buffer levels.

2. Fix
======

The operand stage now forms both exponent differences, the special-value flags
and the zeroed mantissas. Stage 1 aligns, with the mantissa compare and the
sticky bit beside the shifter. Stage 2 adds in two carry-select halves and
counts leading zeros. Stage 3 rounds on fixed fields. The forwarding distances
(4 and 5) and the drain latency are unchanged. Translation registers the
selected base a cycle ahead, each merge stream forms its own next pointer, and
the select registers are kept once per lane pair.

3. Result
=========

The same script on the changed RTL (commit 4b42181) gave the figures below.

.. list-table::
   :header-rows: 1

   * - Path
     - Before (ps, levels)
     - After (ps, levels)
   * - Adder align
     - -170.9, 25
     - +315.2, 16
   * - Adder add and leading-zero count
     - -119.7, 25
     - +134.6, 16
   * - Adder normalize and round
     - -165.5, 21
     - +138.3, 15
   * - Staging macro to operand stage
     - not reported
     - +120.6, 15
   * - Translation address
     - -94.3, 24
     - +215.5, 14
   * - Run merger pointer
     - -20.5, 22
     - +282.1, 17
   * - Worst slack, TNS
     - -170.9, -28,398
     - +120.6, 0

The cost was 1,059 cells and 678 flops (91,582 cells and 15,101 flops in all).
All 11 bench runs pass with port traces equal to those before the change, and
200,000 adder vectors match a float32 reference with flush to zero.

4. Open
=======

The margin is small against wires, and the same unchanged stage moved by up to
100 ps between synthesis runs because ABC spends slack under its delay target on
area. Two chains are still 19 levels deep. The worst path now runs from the
staging macros in the south-west to the adder slices in the centre.
