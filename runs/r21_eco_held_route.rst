=====================================================
Run r21: ECO detailed route with untouched nets held
=====================================================

1. What ran
===========

Run r21 tried to route release 1.1's ECO so that every net whose pins did
not change keeps release 1.0's wires, which the release 1.1 route does not
do (2,205 nets rerouted by sign-off's count, 1,538 of them changed; runs r17
and r19). The method: in a scratch session read from the DEF of the ECO's
global-route database, every net that has wires becomes a special net whose
shapes are its wires, so that the router keeps it fixed and routes only the
nets without wires; the routed wires are then copied back into the
database. Two versions were written and committed, and both were reverted
when they had not given a clean database within the session (a third is
in section 3):

* **A**, commit 4ca8d56: the route in rounds. A round whose router still
  reports violations against held nets after eight iterations releases
  those nets (their wires go, their release guides stay), and the next
  round routes them with the changed nets. The wires of the last round are
  copied opcode by opcode into the global-route database, each net checked
  to have the same shapes as the routed DEF.
* **B**, commit 1c75cce: A, plus the held nets with a wire on M1 to M3
  within 0.1 um of a new or resized cell routed from the first round, and
  the router's checker (``drt::check_drc``) run on the whole die before the
  route and after each splice, with the held nets that a new violation names
  released for another round.

Both ran on the global-route database of run r19 (release 1.1 rebuilt at
commit b4ab794), whose content is what ``make status-eco`` builds on main:
A in a scratch folder, by the committed scripts, and then the later steps
(slew swap, fill, final views, GDS) by ``make status-eco`` in a clone of
4ca8d56 whose build folder was a copy of run r19's; B by ``make
status-eco`` in the same clone at 1c75cce. Every session ran at eight
threads.

2. Version A
============

The route, from the step's own report:

.. list-table::
   :header-rows: 1

   * - Round
     - Router iterations
     - Nets routed
     - Router violations at the end
     - Held nets named
     - Route (s)
     - Peak (GB)
   * - 1
     - 8
     - 1,538
     - 81
     - 49
     - 786
     - 15.5
   * - 2
     - 8
     - 1,587
     - 4
     - 3
     - 900
     - 17.9
   * - 3
     - 8
     - 1,590
     - 0
     - 0
     - 829
     - 18.3

So 97,250 nets kept their wires and 1,590 were routed (1,538 changed, 52
held nets released), with 0 router violations and 0 antenna violations, in
2,701 s for the step and 18.3 GB at the peak (the release 1.1 route:
2,218 s and 35.6 GB, run r19). The later steps needed no slew swap, and
the final netlist was the same file as run r19's (first 16 hex digits of
its SHA-256, 9d18e7cf709250fa, in both). The ECO's own timing report gave
setup +13.5 ps at SS and hold +2.8 ps at FF.

``make signoff-eco RECORD=1 THREADS=8`` then ran in the clone. The ECO's
sign-off with ``--record`` (1,909 s) ended:

.. code-block:: text

   SIGNOFF FAIL invar_emb_eco (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: antenna, rebuilt, levels, faults, record

* ``routing``: 4 of 19 items passed, 837 violations: 375 shorts on M2,
  304 corner spacings on M2 to M5, 135 end-of-line keep-outs, 16
  end-of-line spacings and 7 metal spacings.
* ``drc``: the kit deck found 26 M2.S.6, 93 M3.S.6 and 14 M4.S.2 markers
  (corner-to-corner and horizontal spacing), in rules that stock blocks do
  not break.
* ``lvs``: 107 shorts, among them ``eco_n634`` to ``eco_n768`` to
  ``net12312`` to ``net12313``; no open.

Every other check passed, ``frozen`` among them (0 start cells moved,
1,129 added, 1,724 nets rerouted by sign-off's count). Setup was
0.013509 ns and hold 0.002819 ns; wire 721,682 um; power 153.39 mW. The
own checks that the script runs beside the sign-off passed as in run r19.
Release 1.0's sign-off, which the script runs last, was stopped by hand,
as release 1.0 had not changed. Its record was not committed.

Each routing violation was sorted by whether its two sides are a routed
net, a held net or a cell (from sign-off's violations.txt): every one of
the 837 has a held net on one side. 243 of them are against a cell: 182
shorts, 48 end-of-line keep-outs, 8 corner spacings, 4 end-of-line
spacings and 1 metal spacing. The other 594 are against a routed net: 296
corner spacings, 193 shorts, 87 end-of-line keep-outs, 12 end-of-line
spacings and 6 metal spacings.

One short was read through. The new flop ``u_ahb_slave.wait_capture[0]_reg``
(SDFHx1, mirrored in X) has its D pin on M2 at y = 101.934 to 101.952 um,
and release 1.0's M2 wire of ``clknet_4_5__leaf_clk_fabric``, from x =
146.052 to 150.930 um at y = 101.943 um, runs across it. The router ended
``eco_n217`` on that pin with a via from M3. A held wire over a new cell's
pin is a fixed shape against a fixed shape, which the router does not
report; in the release 1.1 route the same wire is a normal one, which the
router moves. The corner spacings and shorts against routed nets show that
the router also did not judge every rule of its own wires against the
held nets' special wires: it reported 0 violations where sign-off found
594.

The router's checker, ``drt::check_drc`` over x = 100 to 220 um and y =
85 to 145.8 um, found 1,024 violations on A's route database (368 shorts,
300 corner spacings, 280 end-of-line keep-outs, 36 metal spacings, 30
end-of-line spacings and 10 minimum widths; 59 s, 22.7 GB) and 212 on run
r19's, which sign-off's routing check passed: the checker is stricter than
that check, so only a violation that was not there before the route can be
held against a new route.

3. Version B
============

B added the two fixes that section 2 points to. Its preparation step found
1,131 new or resized cells and began the router's checker on the whole die
before the route; that session grew to 49.0 GB of resident memory and was
killed by the kernel's out-of-memory killer (the machine has 48 GB), so no
round ran. The checker over a part of the die took 22.7 GB (section 2).

A third version, **C** (branch ``held-route``, commits 876e177 and
770815e, not merged), ran the check before and after the route only over
the box of the new and resized cells and of the cells on changed nets, 5 um
wider. The changed nets include clock and scan nets whose cells lie all over
the block, so that box came out as x = 0 to 291.6 um and y = 4.648 to
145.8 um, nearly the whole die, and the session was killed again at 49.0 GB
before any round. Checking in windows small enough for the machine, and
judging only the windows that hold routed wires, would avoid it but was
not written.

4. Outcome
==========

Neither version gave a database that could be signed off, and the session
could not hold another build, sign-off and release run, so main was put
back to the release 1.1 route (commits 3a49171 and 05199c1). ``make
status-eco`` on main builds release 1.1's database as in run r19. The
scripts of A and B stay in the history at 4ca8d56 and 1c75cce, and
those of C on the branch ``held-route``.

What a next attempt needs, from what this run read:

* held nets over or beside the pins and blockages of new and resized cells
  routed from the start (B's 0.1 um on M1 to M3; not yet measured against
  sign-off);
* the spliced database judged by a check that sees held wires as ordinary
  wires, against the same check before the route, in windows small enough
  for the machine;
* the held route's memory (18.3 GB in A) is under the aim of 24 GB where
  the release 1.1 route is not (35.6 GB).

Note of run r24: the branches ``held-route`` and ``held-route-v4`` named
in this record did not reach the project's repository, so their commits
cannot be checked out (run r24, section 3).
