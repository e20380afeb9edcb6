=========================================================
Run r22: ECO held route with new-cell release and a check
=========================================================

1. What ran
===========

Run r22 is the fourth attempt to route release 1.1's ECO with every
untouched net keeping release 1.0's wires (the first three are run r21).
It starts from version A of run r21 (held nets as special wires in a
scratch session from the DEF, the routed wires spliced back) and adds the
two fixes that run r21 pointed to, as version D (branch ``held-route-v4``,
commit 29d7b1d, not merged):

* **New cells.** The first round also routes every held net with a shape
  on M1, M2 or V1 within 18 nm (the minimum spacing of M2) of a pin or
  blockage shape of a new or resized cell on the same layer. Run r21 had
  found the M2 pins of new scan flops (``SDFHx1`` pin ``SI`` has an M2
  shape) under held wires, as 375 shorts.
* **A check of the spliced database.** Each round that the router
  finishes clean is spliced into the global-route database, where every
  net has ordinary wires again, and the router's checker
  (``drt::check_drc``) judges it in five upright strips of 60 um that
  overlap by 1 um. The global-route cell grid is coarsened to 2.7 um in the
  checker's session only: at the global route's own grid a 60 um strip
  took 29 GB and 124 s, at 2.7 um 8.3 GB and 51 s. Two strips run at a
  time at four threads each. A violation that the same check finds in
  release 1.0's routed database (7 on the whole die, on M2 and M5 at x =
  52 to 72 um, which sign-off's routing check passes) is not held against
  the route. The held nets that the other violations name are released
  for the next round.

The checker was first tried on run r21's databases, strip x = 100 to
160 um: it found 0 violations on release 1.0's routed database and 539 on
run r21's version A, which lay within 0.05 um of all 517 routing
violations that sign-off had found in that strip.

``make status-eco-route THREADS=8`` ran in a clone of main at 0152045
with version D's scripts, on a copy of run r19's build folder, so that the
global-route database was run r19's (first 16 hex digits of its SHA-256:
e68f1af9cc019c17).

2. Result
=========

The preparation found 1,538 changed nets without wires, 97,302 held nets
and 1,131 new or resized cells, and the check of release 1.0 took 147 s.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Released before it
     - Router violations after 8 iterations
     - Held nets that they name
     - Route (s)
     - Peak (GB)
   * - 1
     - 1,770
     - 232 beside new cells
     - 20
     - 18
     - 1,118
     - 20.1
   * - 2
     - 1,788
     - 250
     - 3
     - 1
     - 970
     - 16.5
   * - 3
     - 1,789
     - 251
     - 1
     - 1
     - 1,065
     - 16.5
   * - 4
     - 1,790
     - 252
     - 0
     - 0
     - 1,142
     - 16.6

Round 4 was spliced (1,790 nets, 0 antenna violations, 129 s) and checked
(five strips, 162 s). The check found 410 violations, 7 of them as in
release 1.0, so 403 new, naming 340 held nets:

.. list-table::
   :header-rows: 1

   * - Sides
     - Violations
     - Rules
   * - routed wire and held wire
     - 388
     - 353 corner spacings (M2 and M3), 30 end-of-line keep-outs, 5
       end-of-line spacings
   * - new cell and held wire
     - 15
     - 9 end-of-line keep-outs, 4 corner spacings, 2 end-of-line spacings

The router had reported 0 violations on the same wires. On M2 and M3 the
technology LEF's corner rule asks 0.02 um between convex corners, and two
wire ends on adjacent tracks, 18 nm apart, break it when their ends lie
within a few nm of each other along the track. The router judges that
rule and the end-of-line rules between two of its own wires, but not
between its wire and a fixed shape of another net, which is what a held
wire is in the scratch session; run r21's 594 violations against routed
nets were of the same kinds.

The step was stopped by hand after this check, in round 5. Releasing the
340 named nets would not have ended it: the released nets become routed
wires, and the router would again place wire ends beside the corners of
the held wires that remain, at about the same rate (run r21's version A:
837 violations for 1,590 routed nets; here 403 for 1,790, with the nets on
new cells' pins routed from the start). Had it converged, the route would
already reroute 1,538 changed and 592 held nets (2,130) against the 2,205
of the release 1.1 route, which lets the router move untouched nets as it
needs.

3. Version E, one round
=======================

Version E (same branch, commit 2720db2) changes what a round routes:
every round is spliced and checked, and a later round starts from the DEF
of the last spliced database and routes only the nets in trouble, holding
every other net, the routed nets of earlier rounds with their new wires.
Where the check found a violation between a routed wire and a held wire
or a new cell, the routed net is routed again with a routing blockage on
that layer over the violation's box, 20 nm wider on every side (the
corner rule's spacing), so that the routed wire, not the held one, moves.
A held net that the check names with no routed net beside it is
released.

E was not run from its start. One round of it ran by hand from D's state:
the DEF of D's fourth spliced database, the 265 routed nets that D's check
named and the 7 held nets that it named beside new cells only (272 nets),
and 388 blockages, at eight threads beside the sign-off of run r23:

.. list-table::
   :header-rows: 1

   * - Nets routed
     - Blockages
     - Router violations after 8 iterations
     - Of them against a blockage
     - Route (s)
     - Peak (GB)
   * - 272
     - 388
     - 139 (64 metal spacings, 50 end-of-line keep-outs, 20 shorts, 5
       end-of-line spacings)
     - 85
     - 1,136
     - 11.7

The router took as long for 272 nets as for 1,790 (round 4 of D: 1,142 s),
since most of its time goes to the whole die's pin access and set-up, and
it could not keep clear of a quarter of the blockages, which lie over the
only ways into some pins. Each further round would cost about 20 minutes,
and with violations left against the blockages the rounds would not end,
so E was not run from its start.

4. A plain detailed route on D's spliced database
=================================================

The remaining idea was tried by hand: a plain
``detailed_route`` (the release 1.1 route's command, eight threads, layers
as there) on D's fourth spliced database, in which every net has ordinary
wires and the checker had found 403 new violations. Its first pass over
the die reported 548 violations, its second, 17 minutes later, 546, at
35.3 GB (the router's own memory line); it was stopped in its third, as it was not converging at a
quarter of an hour a pass.

For scale, the nets whose routing in the DEF differs from the global-route
database's (a count of this run's own, by comparing each net's ROUTED
text): release 1.1's route of run r19, 2,072 (1,538 changed and 534
untouched; sign-off's count, which compares the final database with
release 1.0's, is 2,205); D's fourth round, 1,790 (1,538 and 252), before
the 403 violations are mended.

5. Outcome
==========

Five versions of the held route have now been tried (A, B and C in run
r21, D and E here). D shows the limit of the method on this block
with this router: the router cannot be made to keep its wires clear of
held wires by the corner and end-of-line rules, so the nets that must move
are found only by a check after the route, and the number of them is of
the order of the nets that the plain ECO route moves. E's blockages, which
make the routed net move instead, cost a full router pass a round and
block pins, and a plain detailed route over D's result did not reduce
its violations (section 4). Main keeps the release 1.1 route.

The strip check itself is cheap (8.3 GB, under 3 minutes for the die) and
is on the branch with the route scripts; main does not use it.

Note of run r24: the branches ``held-route`` and ``held-route-v4`` named
in this record did not reach the project's repository, so their commits
cannot be checked out (run r24, section 3).
