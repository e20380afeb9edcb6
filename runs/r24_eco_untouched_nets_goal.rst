=====================================================
Run r24: release 1.1 rebuilt, untouched nets as a goal
=====================================================

1. What ran
===========

Release 1.1's ECO was to route "incrementally with every untouched net
kept": every net whose pins the ECO leaves as they were keeps release
1.0's wires. Runs r17 and r19 showed that the detailed router reroutes
some of them, and runs r21 and r22 tried five ways of holding them (A to
E), none of which kept more. Run r24 puts that requirement into the ECO's
sign-off as a goal, counts the nets by kind from the layout, and records
the miss.

Changes on main (commit 0b9cc4a and the commit of this record):

* ``scripts/route_keep_report.py`` and ``make status-eco-route-keep``
  (also made by ``make status-eco``): every signal net of the ECO's final
  DEF against release 1.0's, sorted into removed, new, pins changed, and,
  among the untouched nets, kept (the same routing text) and rerouted.
* ``flow/eco_status/route.tcl``: its report said "nets that kept their
  wires" for the nets that the step gave the router with their wires,
  which the router may still reroute; the line now says so, and the next
  one counts the nets whose wires the step destroyed.
* ``signoff/invar_emb_eco.toml``: goal ``nets_rerouted`` at most 1,669, the
  nets that the ECO removes, adds or reconnects; ``signoff/pending``: that
  goal, with its figure and cause.

A fresh clone of main at 0b9cc4a, its build folder linked to an empty
folder under /var/cache, ran ``make gds THREADS=8`` (release 1.0, 102 min
48 s) and then ``make status-eco THREADS=8`` (66 min 42 s, of which the
ECO's detailed route 2,382 s at a peak of 35.8 GB). The configuration and
pending list of the commit of this record were then copied into the clone,
and

.. code-block:: text

   signoff run signoff/invar_emb_eco.toml -j 12 --out build/signoff_r24

ran alone on the machine (31 min 54 s). Neither ``--record`` nor
``--release`` was given, release 1.0's sign-off and the own checks were
not run, and the clone's runs/signoff.csv was the committed one.

2. Result
=========

The ECO's final netlist is the same file as in runs r17, r19 and r21 (first
16 hex digits of its SHA-256: 9d18e7cf709250fa). Its own timing report
gave setup +13.5 ps at SS and hold +2.7 ps at FF, and the route step's
report:

.. code-block:: text

   nets given to the router with wires     97441
   nets whose wires the step destroyed      1538
     of which after DRT-1231                   0
   router violations                           0
   detailed route (s)                       2382
   peak memory (GB)                         35.8

``make status-eco-route-keep`` (``reports/8_route_keep.txt``, 10 s):

.. code-block:: text

   signal nets in the start                        97984
   signal nets in the result                       98979
   removed (start only)                              134
   new (result only)                                1129
   pins changed                                      406
   changed by the ECO (removed, new, pins)          1669
   untouched (same pins)                           97444
     kept (same routing text)                      96907
     rerouted (routing text differs)                 537
       of which clock nets                           134
     without wires in the start                      139
   changed and rerouted untouched nets              2206

   rerouted untouched nets by use: CLOCK 134, SIGNAL 403

Of the 134 rerouted clock nets, 11 are ``clk_core``'s (the port, the trunk
to its second level and three leaves), 4 are ``clk_fabric``'s (the port,
its first net and two leaves), and 119 belong to the trees behind the AHB
descriptor clock gates, among them the 48 gated clock nets of all 16
tables and their 48 first-level nets. The signal nets include
``ahb_hresetn``. The sign-off:

.. code-block:: text

   OPEN  goals        11 of 12 items passed, 0 s
           fail nets_rerouted: 2205 (at most 1669) [open: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN invar_emb_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Every other check passed: lock, size, structure, bench, design, coverage,
frozen, equiv, placement, crossings, mutants (survivors 15, 17 and 102),
rtl, lvs, gatesim, grid, power, electrical, parasitics, slack, corners,
macros, drc, ir, exceptions, clocks, sdc, constrained, routing and record.
The figures equal run r17's record and run r19's: setup +13.514 ps, hold
+2.730 ps, 1,129 cells added, 134 removed, 3 resized, 0 moved, 721,488 um
of wire, 153.39 mW, 92,366 synthesized cells, batch 3,628 cycles, drain
latency 6 and 6.

The sign-off counts 2,205 nets rerouted, the report 2,206 (1,669 changed
and 537 untouched rerouted). Which net the two count differently was not
found: no removed or new net is without wires, and no net with changed
pins has the same routing text in both DEFs. The report reads DEF text,
so a net whose wires were written again in another order counts as
rerouted there.

Release 1.0's sign-off then ran in the same clone, on commit a76a1c6
(whose pending list holds the ECO's row), on the rebuilt database, alone:

.. code-block:: text

   signoff run signoff/invar_emb.toml -j 14 --release --out build/signoff_r24_release10
   SIGNOFF PASS invar_emb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 29 min 27 s, with release 1.0's figures (setup +5.163 ps, hold +1.357
ps, 91,332 synthesized cells, 704,143 um of wire, 153.09 mW, batch 3,628
cycles, drain latency 6 and 6), so the ECO's pending row leaves release
1.0's sign-off as it was. The own checks of ``make signoff`` and ``make
signoff-eco`` were not run in this run.

3. The miss
===========

The goal stays missed after five attempts (runs r21 and r22: held nets
routed in rounds; the same with a whole-die check; the same with a boxed
check; held nets on new cells' pins routed first with a strip check; and
routing blockages over each violation). In each, the router judged no
corner or end-of-line rule between its own wire and a held wire, which
the scratch session holds as a fixed shape of another net, and the
checked results either failed sign-off's routing, DRC and LVS, ran out of
memory, or did not converge. The flow therefore keeps the plain ECO route,
the goal stands in ``signoff/pending``, and release 1.1 is not signed off.

The scripts of versions C, D and E were committed on two branches
(``held-route``, ``held-route-v4``) that are not in the project's
repository: only main landed, so commits 770815e, 29d7b1d and 2720db2,
which runs r21 and r22 name, cannot be checked out. Versions A and B are
on main as commits 4ca8d56 and 1c75cce (both reverted).
