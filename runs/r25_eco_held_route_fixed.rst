=====================================================
Run r25: ECO route with untouched wires of type FIXED
=====================================================

1. What ran
===========

Run r25 is the sixth attempt to route release 1.1's ECO so that every
untouched net (same pins as in release 1.0) keeps release 1.0's wires,
which the sign-off goal ``nets_rerouted`` (at most 1,669) asks and the
release 1.1 route misses (2,205, run r24). Runs r21 and r22 held those
nets as special nets with their shapes as special wires, and the router
then judged no corner or end-of-line rule between its wires and theirs.

Version F keeps every held net an ordinary net and gives its wire paths
the type FIXED instead. The public source of the detailed router was read
for it: the router marks a net fixed when its wire's first path has the
type FIXED, never rips up a fixed net, does not write it back, and checks
the shapes of every net in a worker against each other by every rule. A
net set FIXED as a whole (``dbNet`` wire type), which the sign-off
command's notes say changes nothing, is a different thing: the router
reads the type of each path.

New scripts (commit of this record), used only with ``make status-eco
ECO_HOLD=1``; without it ``make status-eco`` builds release 1.1's route
as before:

* ``flow/eco_status/wires.tcl``: decodes a wire, writes it again with
  every path of another type and checks it op by op against the original;
  the shapes of a wire and of a placed cell by layer.
* ``flow/eco_status/clear.tcl`` (step ``status-eco-clear``, after repair):
  moves each new cell whose pin or blockage shapes lie on or beside an
  untouched net's wire to the nearest clear, free place within four rows
  and 15 um.
* ``flow/eco_status/hold.tcl`` (step ``status-eco-hold``, after the global
  route): every untouched net with wires gets the type FIXED, except those
  with a shape within 0.04 um on M2 and V1, or 0.02 um on M1, of a new or
  resized cell's shapes, whose wires are removed (released).
* ``flow/eco_status/route_held.tcl``: the detailed route in rounds (below).
* ``flow/eco_status/test_wires.tcl`` (``make status-eco-test-wires``, also
  in the ECO's own checks).

All sessions ran at eight threads on a copy of run r24's build folder
(release 1.0 and the ECO up to its repair step as ``make status-eco``
builds them), in a clone of main at 2ba3c21 with these scripts.

2. Wire types
=============

Every one of release 1.0's 97,845 wires was written with type FIXED and
then ROUTED again (67 s each way for the whole block); the NETS section of
the DEF written afterwards is the same text as release 1.0's, all
2,048,781 lines. ``make status-eco-test-wires`` repeats the round trip
with an op-by-op comparison of every wire, and checks that a wire whose
point moves by one database unit on the way is refused; on release 1.0's
database it passed, and the refusal was seen (4 min 48 s).

3. New cells on held wires
==========================

Every untouched net's shapes on M1, V1 and M2 were measured against the
pin and blockage shapes of the 1,131 new or resized cells of run r24's
global-route database:

.. list-table::
   :header-rows: 1

   * - Nearest distance
     - Layer
     - Nets
   * - 0 (overlap)
     - M2
     - 229, every one on an SDFHx1
   * - 8 to 9 nm
     - M2
     - 3
   * - 18 to 19 nm
     - M2
     - 85
   * - 26 to 34 nm
     - M2
     - 10
   * - 25 to 39 nm
     - M1
     - 531

The kit's SDFHx1 has M2 pins and blockages on five of the row's M2
tracks across its whole width (1.35 um), so any untouched M2 wire through
a new scan flop stands on it. The M1 cases are via pads on the pins of
cells that did not move, beside the new cells' pins, as cells of the kit
abut by design; the hold step's M1 margin (0.02 um) leaves them held.

The clear step found 185 new cells on or beside held wires and moved 35
of them, 5.3 um on average and 15.4 um at most; 150 had no clear, free
place within reach. Tried once with ten rows and 40 um, it moved 78, by
19.5 um on average, which was not kept. With the clear step the hold step
released 284 nets and held 97,018 (328 released without it).

4. Detailed route
=================

Two routes ran; neither gave a database.

**First**, without the clear step, in one router run to the router's own
end. The violations after each iteration:

.. code-block:: text

   5725  546  305  58  33  26  26  19  19  19

They stayed at 19 from the seventh to the tenth iteration, and the run was
stopped in the eleventh (peak 39.5 GB, about 73 min).

**Second**, with the clear step, in rounds within one session: ten router
iterations a round, the held nets named by the violations left released
for the next round.

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after each iteration
     - Left
     - Detailed route
   * - 1
     - 5615, 513, 348, 93, 31, 24, 20, 23, 20, 20
     - 20 shorts (19 on M2, 1 on M3)
     - 59 min 26 s, peak 40.4 GB
   * - 2
     - 57, 50, 27, 22, 22, 22, ..., 22
     - the same 20 shorts at the same places, and 2 more
     - 33 min 17 s

Each of the 20 shorts of round 1 lies between a held wire and a wire of a
changed net at the changed net's end, and the router did not move the
held side in ten iterations. Round 2 found them again at the same
coordinates, although the held nets that they name had lost their wires
in the database before it: the router keeps its own copy of the design
between two calls in one session, so wires removed in between stay in
its copy. The run was stopped at the start of round 3.

No round wrote a clean database, so the held nets were not given their
type back or compared with the global route's database, and no sign-off
ran. Whether the router kept every held wire unchanged was therefore not
checked; what the runs show is that it never mended a short by moving a
held wire.

5. Outcome
==========

``flow/eco_status/route_held.tcl`` now runs each round in a session of its
own (``make status-eco ECO_HOLD=1`` loops over up to three rounds), which
is what round 2 lacked; it was written after the two routes above and
ran afterwards (section 7): clean in two rounds, with 302 untouched nets
rerouted against 537 in the release 1.1 route, still not the goal,
which counts every untouched net. Meeting it needs the new scan
flops off the held M2 wires, which the clear step managed for 35 of 185
within 15 um.

Release 1.1's database, its figures and its pending row are those of run
r24; ``make status-eco`` without ``ECO_HOLD`` builds it as before. Its
global-route step was run once more in a scratch folder on run r24's
repair database with the changed script (section 6).

6. Default route unchanged
==========================

Without ``ECO_HOLD`` the changed ``flow/eco_status/global_route.tcl``
reads the repair step's database as before. It ran once so, in a scratch
folder on run r24's repair database (four threads): its global-route
database has the same SHA-256 as run r24's (first 16 hex digits
e68f1af9cc019c17, as in run r19), and its net and timing reports are the
same text apart from the step's time. ``flow/eco_status/route.tcl`` is
unchanged. The stamps of the global-route and route steps now hash the
``ECO_HOLD`` setting, so a build folder from before this commit redoes
the ECO from its global route on.

7. Rounds a session each
========================

After the commit of the scripts (d1f5dea), ``make status-eco-route
ECO_HOLD=1 THREADS=8`` ran in the same clone, brought up to that commit,
on the same build folder. It redid the clear, global-route and hold steps
(161, 167 and 196 s; the hold step again held 97,018 nets and released
284) and ran the route a round a session:

.. code-block:: text

   round  without wires  violations  held nets named  route (s)  peak (GB)
       1           1822          20               18       3645       39.2
       2             18           0                0       1916       38.0

Round 1 ended as in section 4 (the same violation counts after each
iteration), and released the 18 held nets that its 20 shorts name. Round
2, in a session of its own, read that database: 155 violations after its
first iteration, 14, 12 and then 0 after its fourth. The step's report:

.. code-block:: text

   held nets kept op by op                     97000
   held nets released after a round               18
   router rounds                                   2
   router violations                               0
   nets left without wires                         0
   nets with antenna violations                    0

So the held route ends clean, with 97,000 untouched nets given their type
ROUTED back and found op by op as in the global route's database, and 302
untouched nets rerouted (284 released beside new cells, 18 after round 1)
against 537 in release 1.1's route (run r24). The step took 96 min for the
two rounds at a peak of 39.2 GB. The later steps (slew swap, fill, GDS),
the count of rerouted nets from the layout (``make
status-eco-route-keep``) and the sign-off have not run on this route, so
its timing, DRC, LVS and the sign-off's ``nets_rerouted`` are not known;
by the step's count it would read about 1,669 + 302 = 1,971, still above
the goal of 1,669.

On the commit d1f5dea, ``.ci/run`` on a fresh clone with an empty HOME
passed: 7 passed, 0 failed.
