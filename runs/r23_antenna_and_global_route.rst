Run r23: the base's antenna net and global route's repeatability
================================================================

Run r22 left the base revision's layout one net over the antenna limit, and global route's database
did not repeat byte for byte. Both were taken up on run r22's own databases (``build/`` of the
fresh clone, 8 threads unless named).

Antenna net
-----------

The ECO's antenna repair inserts diodes and routes again while that lowers the count of violating
nets. On r22's base the one net left (``net28624`` on Metal3 at ``place24288/A``, an
``sg13g2_buf_1``, ratio 214.77 against 200) kept its violation after the diode round. The ratio is
the wire's area over the gate's, so ``flow/eco.tcl`` now gives such a net a larger gate: after the
diode rounds, every standard-cell pin still marked in the antenna report has its cell swapped for the
next size of the same cell (``_1`` to ``_2``, and so on, never to a barred cell), the swapped cells
are legalised with all others locked, their nets are routed again, and the rounds go on while the
count falls (commit ``4bb4a31``).

The base's ECO round was run again with that script on r22's routed database and the same sign-off
extraction (``ECO_START=../base/5_route``, 8 threads, 19:02 to 20:16 with the final report and GDS).
Up to its antenna rounds it repeated r22's round line for line (30 cells added, 2 removed, 43
resized, 158 nets routed again). Then::

    [INFO FLW-0023] Antenna round 1: 1 nets before, 1 after
    [INFO FLW-0067] place24288 A: sg13g2_buf_1 swapped for sg13g2_buf_2
    [INFO FLW-0022] 0 cells added, 0 removed, 1 resized, 0 moved; 2 nets to route again
    [INFO FLW-0068] Larger-load round 1: 1 nets before, 0 after
    [INFO FLW-0021] End, by the round's own extraction: slow setup 0.193 hold 0.148, fast setup 3.534 hold 0.028 ns; setup TNS 0.0 ns

The timing is r22's. ``make handoff`` wrote the base's views again: the LEF and both mode SDCs are
unchanged, and the three Liberty views differ from r22's in the area (3,673,524.50 against
3,673,524.75 um2) and in a few arcs by some 0.03 ps. They are committed under views/base. The
final revision's round had no antenna violation left after routing, so the new rounds do not run in
it and its layout stays r22's.

Global route
------------

Two runs of global route from one ``4_cts.odb`` wrote the same placement, guides, wires, preferred
access points and reports, and databases of different bytes (run r19 at 8 threads; at 4 threads
here, md5 ``9ff6490d`` against ``38e71c2c``). By a dump of every instance's pin access pattern
index and every access point, the runs differ in the 292 ``sg13g2_antennanp`` diodes that the
stage's antenna repair inserts: 150 have pattern 1 in one database and 0 in the other, 142 the
reverse, and the 16 access points of the two patterns are stored in the other order. The stage's
first ``pin_access``, run twice alone from the same database, wrote the same file. The repairs
after it ask the router to update pin access for the cells they add or move, and a new class of
cell (master, orientation, offset to the tracks) takes its master's next pattern index in an order
that is not fixed; by the OpenROAD source we read (``FlexPA::updateDirtyInsts``), that is the order
of the classes' addresses in memory. The source of the installed build was not read.

Detailed routing computes pin access again for every pin and reads none of it from the database
(in that source, and ORFS's routing step passes no ``-no_pin_access``). The stage's hook
(``flow/post_global_route.tcl``) now drops all pin access data just before the database is written:
every access point is destroyed, every pin's preferred points are cleared and every instance's
pattern index is unset, as in the clock tree's database. A fresh ``pin_access`` with the routing
step's guides gave the same guides, pattern indices and preferred points from the dropped database
as from the stage's own.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make repeat STAGE=grt NUM_CORES=4``, r22's base ``4_cts.odb``, hook without the drop
     - FAIL: ``9ff6490d`` against ``38e71c2c`` (1,409 and 1,286 s)
   * - the same with the drop
     - PASS: both ``26e4687a`` (1,415 and 1,307 s); dump, guides, SDC, metrics and reports equal to
       the runs without it
   * - ``make repeat STAGE=grt`` at the flow's 8 threads with the committed hook (``fa16b18``)
     - PASS: both ``26e4687a`` (801 and 1,010 s, the second beside an ECO run)
   * - global route at 8 threads from the same ``4_cts.odb`` (scratch), against r22's own
     - databases differ (``a7e1e730`` against ``5eb73642``), guides and metrics equal; with the
       pin access dropped from both offline, both are ``26e4687a``, the same as the 4-thread runs
   * - detailed route at 8 threads from that scratch global route (without the drop)
     - ``5_2_route.odb`` md5 ``e5d5c922``, the same file as r22's own (1 h 13 min)
   * - detailed route at 8 threads from that scratch global route with its pin access dropped, as
       the hook now writes it
     - ``5_2_route.odb`` md5 ``ec0bcf63``, another file than r22's (1 h 07 min); the dumps of both
       (``scripts/odb_dump.tcl``: every instance, net, pin, wire and guide) are the same file

So global route at 4 and 8 threads gives the same result once the pin access data is dropped, and
detailed routing from two global-route databases that differed in it wrote the same database as
r22. From the dropped database it routed the same wires, and the routed database differs from r22's
in data that the dump does not read: the router adds the ports' access points to those already
stored, so r22's routed database holds 844 for its 422 port pins and the new one 422 (12,867 and
12,445 access points in all). After the flow's fill step, the base's ECO round (the script of
``4bb4a31``, 8 threads, the same sign-off extraction) was run from that routed database too. Its
log equals this run's round line for line, apart from run times and paths, and its
``6_1_fill.odb`` (md5 ``9fa64087`` against ``76da5109``) dumps to the same instances, nets, pins,
wires and guides, with the same SDC. So a release build is expected to repeat r22's layouts and
this run's base ECO, by these results; only its own run can show it, and its hand-off and
extraction were not run here.

Sign-off
--------

Both runs in the project's folder, on r22's build with the base's ECO layout of this run
(``r23e_signoff.txt``, ``r23fe_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (slow)
     - Hold (fast)
   * - base, ``signoff run signoff/segfind.toml -j 3`` with the ``segfind:antenna`` row still listed
     - SIGNOFF FAIL, 31 passed; failed: antenna, only because nothing failed under the row any
       more (the sign-off asks for such a row to be removed)
     - +0.193 ns
     - +0.028 ns
   * - base, the same with the row removed and ``--record``
     - **SIGNOFF PASS segfind: 31 passed**; not applicable: levels, faults, record
     - +0.193 ns
     - +0.028 ns
   * - final revision, ``signoff run signoff/segfind_final.toml -j 3`` (r22's layout, frozen
       against this run's base)
     - **SIGNOFF PASS segfind-final: 32 passed**; not applicable: levels, faults
     - +0.240 ns
     - +0.020 ns

``lock`` passed in both, and ``rebuilt`` compared views/base and views/final with the views just
written from these layouts, so it shows that they were committed from them, not that a second build
repeats them. ``runs/signoff.csv`` holds the base's figures of this run (cell area 1,281,090 um2,
one buffer size larger than r22's) and the final revision's of run r22, which its ``record`` check
matched. No ``--release`` run was made.

Own checks on the base (``make checks``) gave r22's results: scan shift, four-state reset, TopMetal2
and clock skew pass, and utilization fails with the same 4 bins (worst 92.0%).

Open after this run
-------------------

* Utilization in both revisions (4 and 7 bins), as in run r22.
* A release run from a clean checkout with ``--release``. Its steps up to the routed layout are
  expected to repeat r22's, by the results above; the ECO rounds repeated in run r21, and the
  base's new antenna round was run once.
