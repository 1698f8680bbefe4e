Run r22: room for the clock tree
================================

Run r21's layouts failed the own utilization check in both revisions (55 and 64 bins of 50 um above
90% of their free area, and the south band west of the banks at 62.0 and 64.7% against 60%). Its
record traced the bins to the clock-tree stage: over the ranking the tree added up to 20 points to
bins that placement had left 76 to 80% full. This run looked for the causes in trials and then
built both revisions again from synthesis with the changes.

Trials
------

Scratch work areas, the committed scripts of ``6b8ace4`` with the changes named, 3 or 4 threads,
from the synthesis and floorplan databases of run r20's builds (``build/``). Utilization is the
own check (``make check-utilization STAGE_ODB=...``) on the trial's database; setup and hold are
the clock-tree stage's own report (placement estimates, slow corner for setup).

.. list-table::
   :header-rows: 1

   * - Trial
     - Revision
     - Change
     - Global placement
     - After placement: bins over 90%, south band west
     - After the clock tree: bins over 90%, south band west, setup, hold
   * - r20 (reference, ``build/``)
     - base
     - density addon 0.40 (target 0.758)
     - converged, iteration 1,279
     - 1 bin, 58.0%
     - 43 bins, 62.0%, +0.02 ns, +0.03 ns
   * - tA
     - base
     - addon 0.20 (target 0.674)
     - diverged near overflow 0.11 at iteration 1,280, reverted to iteration 963 (overflow 0.250)
     - not judged (stopped)
     - not run
   * - tB
     - base
     - addon 0.28 (target 0.708)
     - converged, iteration 1,290
     - 2 bins, 59.4%
     - 9 bins, 63.4%, +0.04 ns, +0.03 ns (863 hold buffers)
   * - tD
     - final
     - addon 0.20 (target 0.682)
     - converged, iteration 1,294
     - 2 bins, 58.2%
     - 11 bins, 62.2%, +0.07 ns, +0.03 ns (896 hold buffers)
   * - tE
     - final
     - addon 0.28 (target 0.715)
     - converged, iteration 1,286
     - stopped after placement's repair to free the cores for the builds
     - not run
   * - tC
     - base
     - r20's placement; word subtrees by bisection, leaves within 100 um, levels from 200 um
     - (r20's)
     - (r20's)
     - 43 bins, 62.0%, -0.26 ns; 1,674 word-subtree buffers
   * - tC2
     - base
     - r20's placement; word subtrees by bisection, leaves within 200 um, levels from 400 um
     - (r20's)
     - (r20's)
     - 12 bins, 62.0%, +0.02 ns, +0.03 ns (838 hold buffers); 795 word-subtree buffers

Gated word subtrees
~~~~~~~~~~~~~~~~~~~

``flow/post_cts.tcl`` rebuilds the subtree behind each clock gate whose builder leaves span over
300 um (24 gates in the base: the ranking's list and queue words, its incoming word, two setting
words and the data word of the register block, and one select gate of a seed finder). It grouped
the sinks greedily round the westmost point left, up to eight within 60 um, then up to four within
150 um, doubling. In r20's base that gave 1,546 buffers for 2,718 sinks: 997 leaves (``buf_4``),
175 of them with one sink and 329 with two, and 548 ``buf_8`` above them, 27,400 um2 in all. A
word's flops sit among the other words' flops (each list word has 192 flops over 300 to 400 um),
so few of them lie within 60 um of each other. A probe on r20's placement counted the groups that
other reaches give, for the 4,811 sinks of every gate whose sinks span over 300 um:

.. list-table::
   :header-rows: 1

   * - Leaf reach (um)
     - Leaves
     - Buffers above them (level reach from 200 um)
     - Buffers above them (from 400 um)
   * - 60
     - 2,512
     - 954
     - not counted
   * - 100
     - 1,734
     - 812
     - not counted
   * - 150
     - 1,157
     - 760
     - 345
   * - 200
     - 917
     - 684
     - 337
   * - 300
     - 683
     - 599
     - 284

The subtrees are now grouped by recursive bisection (cut across the longer side, the first part
taking a multiple of eight, until each part has at most eight points within the reach), with
leaves within 200 um and levels of up to eight buffers from 400 um, doubling. Trial tC2 on r20's
placement: 795 buffers (531 ``buf_4``, 263 ``buf_8``, one ``buf_16``), 14 of them for delay; 26
clock drivers upsized for slew (19 before); the same setup and hold after the tree's repair. tC,
with leaves within 100 um, made more buffers than before (1,674), since at that reach the
bisection splits most groups of eight again.

South band west
~~~~~~~~~~~~~~~

The band below banks 0 to 3 holds superlayer 0's seed finder (102,000 um2 of its 164,000 um2 at
r20's placement), its hit port and the fanout unit's nearby cells. The clock tree and hold repair
added 8,350 um2 of clock buffers and 1,750 um2 of hold buffers there (r20's base), 3.6 points; a
lower density target did not take cells out of the band (tB 59.4%, tD 58.2% after placement). For
global placement each south band now holds fixed ``sg13g2_fill_8`` cells on 8% of its rows'
length (``flow/band_reserve.tcl``: one every 48 um, staggered from row to row; 1,558 in each band,
22,600 um2), and ``flow/channel_restore.tcl`` removes them before legalisation. This was not tried
in a trial before the builds; the builds below are its first run.

Changes taken into the builds (``738f495``)
-------------------------------------------

* ``PLACE_DENSITY_LB_ADDON`` 0.28: target 0.708 in the base, 0.715 in the final revision (tB, tE).
* Gated word subtrees by bisection, leaves within 200 um, levels from 400 um (tC2).
* Fixed fillers on 8% of both south bands during global placement.

Builds
------

``make -j2 signoff NUM_CORES=8`` in a fresh clone of ``738f495`` with an empty ``build/``.
``make -j2 signoff NUM_CORES=8`` was started in a fresh clone of ``738f495`` with an empty
``build/``. Both builds' hand-off calls then ran at once beside their ECO chains and failed
(``ORD-0007``: no ``6_final.odb``), since ``make eco handoff`` under the outer ``-j2`` runs its two
goals in parallel and the hand-off target names no prerequisite. The final revision's make stopped
there; the base's went on through its flow to the routed layout. Each build now calls its ECO and
then its hand-off (``1227098``), and the sign-off steps test fails on the old Makefile (its flow
stand-in's hand-off fails before its ECO) and passes on the new one (``9326f05``). In the clone the
final revision was started again with ``make final-eco && make final-handoff`` four minutes later,
and the base's ECO and hand-off were run after its flow.

Global placement converged in both revisions (base: target 0.708, iteration 1,302; final revision:
target 0.715, iteration 1,300), with the south bands' fillers removed afterwards (3,116). Before
legalisation the south band west held 55.1% (base) and 55.3% (final revision) of its free area.

Figures of the builds (8 threads each, side by side), slow corner for setup unless named; the
stages' figures are the flow's own reports, the ECO's its log (``FLW-0021``):

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - Final revision
   * - global placement
     - converged, iteration 1,302, 12 min 36 s
     - converged, iteration 1,300, 9 min 56 s
   * - after the clock tree (its repair)
     - setup +0.04 ns, hold +0.03 ns; 855 word-subtree buffers, 876 hold buffers
     - setup +0.09 ns, hold +0.03 ns; 1,096 word-subtree buffers (32 gates), 734 hold buffers
   * - global route
     - no overflow (35.45% of resources); stage end -0.07 ns, TNS -0.09 ns
     - no overflow (36.36%); stage end +0.10 ns, TNS 0
   * - detailed route
     - 0 violations, 1 h 25 min
     - 0 violations, 1 h 28 min
   * - routed, flow's extraction
     - setup +0.09 ns, TNS 0
     - setup +0.13 ns, TNS 0
   * - ECO start, sign-off's extraction
     - setup -0.256 ns, TNS -0.7 ns; hold -0.045 ns (fast)
     - setup -0.360 ns, TNS -6.4 ns; hold -0.019 ns (fast)
   * - ECO changes
     - 30 cells added, 2 removed, 43 resized; 158 nets routed again
     - 80 added, 4 removed, 46 resized, 278 nets; a second pass added 1 delay cell
   * - ECO end, own extraction
     - setup +0.193 ns, hold +0.028 ns (fast)
     - setup +0.240 ns, hold +0.020 ns (fast)

The final revision's global route, at -0.84 ns in run r20, now ends at +0.10 ns: both revisions
reach detailed routing with setup near zero or better and no overflow.

Own checks on the ECO layouts (``make checks``, ``make final-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Base (``eco``)
     - Final revision (``final_eco``)
   * - scan shift, four-state reset, TopMetal2
     - pass
     - pass
   * - clock skew
     - pass: 427 port registers within 300 ps at both corners (taps within 51 and 22 ps)
     - pass: 428 within 300 ps at both corners (taps within 29 and 30 ps); run r21's miss is gone
   * - utilization
     - **fails**: 4 bins over 90% (worst 92.0%); south band west 59.8% (60%); 57.0% of the core
       less macros (60%)
     - **fails**: 7 bins over 90% (worst 98.5%); south band west 59.9%

Against run r21 the dense bins fell from 55 to 4 (base) and from 64 to 7 (final revision), and
both south bands pass. The bins left, read on the global-route databases:

* Base, three bins at y 311 to 361 um over gain table 0 (x 1,860 to 2,110 um): the strip between
  the table's halo (to 338.9 um) and the bottom of lane 1's box (340.2 um). 4,139 um2 of lane 1's
  fit unit, 459 um2 of the register block and 381 um2 of clock buffers sit in the 1,122 um2 of free
  area of each such bin's row: lane 1's cells pack against the lower edge of their box. The same
  bins were the densest after placement (90.3 and 90.1%).
* The bin at the top edge over the output pins (x 1,860 to 1,910 um, y 961 um; 884 um2 free): the
  ranking's output registers (675 um2) and their clock buffers.
* Final revision, two bins left of gain table 0 just above lane 0's box (x 1,410 to 1,510 um,
  y 211 to 261 um): the register block (3,259 um2 in the two bins), the fanout unit and clock
  buffers; and the bins at y 311 as in the base.

Not tried: a lower edge for lane 1's box clear of the strip over table 0, and room for the
register block beside table 0.

Sign-off
--------

Base (``signoff run signoff/segfind.toml -j 8 --record`` in the clone, output in
``r22e_signoff.txt``): **SIGNOFF FAIL, 29 passed; failed: antenna**. Setup +0.193 ns at the slow
corner, hold +0.028 ns at the fast corner, equal to the ECO round's own extraction. The one net
over the antenna limit is ``net28624`` on Metal3 at ``place24288/A`` (ratio 214.77 against 200).
The ECO's antenna round found it after its detailed route, inserted one diode, routed again and
still found it, so the round stopped after its first round as written (rounds go on only while
they lower the count). A scratch probe on a copy of ``eco/6_1_fill.odb`` swapped ``place24288``
from ``sg13g2_buf_1`` to ``sg13g2_buf_2`` (input gate area 0.2132 against 0.1807 um2, which puts
the ratio near 182), legalised it, destroyed and rerouted its nets (incremental global route,
detailed route at 8 threads): OpenROAD's ``check_antennas`` then found no violation. The router's
own violation count and the sign-off's checks were not read on that copy, and the ECO script does
not do this yet. ``lock`` read N/A, since the clone lies outside the project's own folder; ``rebuilt``
compared the views copied from this build's hand-off, so it shows only that they were copied.

Final revision (``signoff run signoff/segfind_final.toml -j 8 --record``, output in
``r22fe_signoff.txt``): **SIGNOFF PASS segfind-final: 30 passed**; not applicable: lock, levels,
faults, record. Setup +0.240 ns, hold +0.020 ns at the fast corner, equal to the round's own
extraction; ``frozen`` passes against this run's base layout. ``runs/signoff.csv`` was written by
these two runs (base first, then the final revision).

Neither ``--release`` run was made, and this was not a release run: the views committed from it
(views/base, views/final) are this build's, and only a second build from a clean checkout that
repeats it can show that ``rebuilt`` holds. Whether it does depends on global route, which does
not repeat byte for byte (run r20); that is still open.

The picture ``r22e_route.png`` shows the base's ECO layout (``make image``): against run r21's,
the area left of the gain tables is used, and the bins over the ranking are lighter.

Open after this run
-------------------

* Base: the antenna net (``segfind:antenna`` in ``signoff/pending``). With that row,
  ``signoff run signoff/segfind.toml --only lock,antenna`` in the project's folder, on this layout,
  read lock PASS and antenna OPEN.
* Utilization in both revisions (4 and 7 bins), as above.
* Global route's repeatability, and a release run from a clean checkout with ``--release``.
