Run r24: both revisions again for the fan-out's discard rate and the corner views
=================================================================================

Four faults were found after run r23 by simulation at the ports and by reading the hand-off
scripts. Three are in the RTL of both revisions, the fourth in the flow.

- A seed queue popped one word in four cycles, a discard as well as a release. ``fanout.sv``
  registered its old-head flag from the head of the cycle before and masked it after a pop, and
  ``seed_queue.sv`` fetched the next word only once the popped head had gone. When seeds came faster
  than one in four cycles, a full queue's head was always older than SEED_MAX_AGE and no seed was
  released while the stream lasted (none in 3,000 cycles with two lanes, and 10.0
  cycles a seed against the plan's 6.0 with four lanes at 40% overload).
- A head of age 2048 or more, a crossing in the future, was neither released nor discarded, so one
  such seed held its queue for up to 2,047 crossings.
- The slot scrub moved on only when it wrote, and it did not write during the 512-cycle clear sweep
  after a core reset, so SCRUB_MISS counted three periods in each bank after every core reset.
- ``flow/handoff.tcl`` timed the slow and fast timing views with the nominal extraction.

Changes (commits ``041e3b1`` and ``d254eee``): the queue prefetches its next word, so it can pop in
every cycle; the fan-out classifies each head as it stands and discards an old head in each queue
in every cycle, a head of age 2048 or more included, while it releases one seed at a time; the scrub
moves on in the sweep's cycles without writing; the hand-off runs the sign-off's parasitics step
first and reads its maximum-RC SPEF for the slow view and its minimum-RC SPEF for the fast view.
The final revision's patch applied unchanged. The lane loop, register map and pins are as before.

Layout
------

The RTL change moves logic, which the ECO round keeps frozen, so both revisions were built again
from synthesis: ``make -j2 signoff`` at ``d254eee`` in an empty build folder on a new machine, 8
threads a revision, 10:54 to 12:43 UTC on 2026-12-28, through ECO, hand-off and sign-off. The flow
scripts are run r23's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base (``base``, ``eco``)
     - Final revision (``final``, ``final_eco``)
   * - Synthesis
     - 55,673 cells
     - 56,574 cells
   * - Global placement
     - density 0.715, converged in 298 s
     - density 0.722, converged in 198 s
   * - Global route (flow's estimate)
     - no overflow (34.5% of resources), setup +0.06 ns, TNS 0
     - no overflow (36.2%), setup +0.01 ns, TNS 0
   * - Detailed route
     - 0 violations, 4.915 m of wire, 33 min
     - 0 violations, 5.169 m, 30 min
   * - ECO start, sign-off parasitics
     - slow setup -0.099, fast hold -0.004 ns
     - slow setup -0.223, fast hold -0.014 ns
   * - ECO end, own extraction
     - slow setup +0.291, fast hold +0.029 ns
     - slow setup +0.248, fast hold +0.028 ns

From the ECO logs::

    base  [INFO FLW-0061] Useful skew: g_layer\[7\].u_hit_bank/other_grant\[0\]$_SDFF_PP0_ behind sg13g2_dlygate4sd1_1 ..., setup 0.232 to 0.441
    base  [INFO FLW-0022] 37 cells added, 1 removed, 20 resized, 0 moved; 112 nets to route again
    base  [INFO FLW-0021] End, by the round's own extraction: slow setup 0.291 hold 0.115, fast setup 3.484 hold 0.029 ns; setup TNS 0.0 ns
    final [INFO FLW-0022] 53 cells added, 0 removed, 29 resized, 0 moved; 188 nets to route again
    final [INFO FLW-0023] Antenna round 1: 2 nets before, 0 after
    final [INFO FLW-0021] End, by the round's own extraction: slow setup 0.248 hold 0.127, fast setup 3.499 hold 0.028 ns; setup TNS 0.0 ns

The pin tables written from both ECO layouts equal those in the integration notes (``make
pin-tables``), and the final revision's frozen check against the base passes. The pictures are
``r24e_route.png`` and ``r24fe_route.png``.

Corner views
------------

``make handoff`` and ``make final-handoff`` wrote the views of both layouts, the slow and fast
Liberty views from the sign-off's corner extractions. To see what that moves, the base's slow and
fast views were also written from the same layout with the nominal SPEF in place of the corner SPEFs
(scratch folder, not committed). The largest value of each table, corner SPEF less nominal:

.. list-table::
   :header-rows: 1

   * - View, arcs
     - Change
   * - slow, clock-to-output (268 tables)
     - 0 to +0.170 ns, mean +0.050 ns (largest ``seg_data[61]``)
   * - slow, setup and hold of inputs (572 tables)
     - -0.110 to +0.110 ns; the clock tree's wires lengthen the capture clock more than the data
       path, so setup falls and hold rises (largest ``hit_time[67]``)
   * - fast, clock-to-output
     - -0.086 to 0 ns, mean -0.026 ns
   * - fast, setup and hold of inputs
     - -0.061 to +0.061 ns

The abstract LEF is the same file as run r23's, and the mode SDCs differ from r23's in the new
layout's instance names. The views of both revisions are committed under views/.

Own checks
----------

Clock skew, scan shift, four-state reset and TopMetal2 pass on both layouts. Clock skew: 429 port
registers (428 in the final revision) within 300 ps of their clock's mean, and the eight core_clk
taps within 98 ps (slow) and 56 ps (fast) in the base, 67 ps and 41 ps in the final revision. Utilization fails on both, as in every run before: the base has 2 bins of 50 um
above 90% of their free area (worst 93.3%, at 1,260 and 411 um, beside gain table 0), and the final
revision 8 bins (worst 97.9% at the top edge over the output pins) with the south band west at 60.6%
against 60%.

Sign-off
--------

The bench and the model were changed for the new rule before the sign-off (commits up to
``9cba1dc``). The reset cases had sent a track's hits about four crossings before its own strobe,
which the fan-out now discards as a seed of a future crossing, so their strobe is now sampled first.
The model judged a seed against the crossing of the last strobe before it was queued, and now
against the crossing that the block has when the seed reaches the head of its queue. Three tests
were added, each seen to fail on the RTL before the change (``954afab``) and to pass on this one:

.. list-table::
   :header-rows: 1

   * - Test
     - RTL before the change
     - This RTL
   * - ``overload``: lone pairs at 0.5 seeds a cycle with two lanes, then tracks, then both queues
       full of old seeds
     - 0 seeds issued in 3,054 cycles; 152 of 512 old seeds discarded in 327 cycles
     - 236 issued (bound 220); 512 of 512 discarded in 327 cycles; the tracks after it are sent
   * - ``future_seed``: a seed 1,496 crossings ahead, and a queued seed put in the future by a jump of
       bx_id 500 back, each followed by ten tracks
     - SEED_OLD 0, 0 of 10 seeds issued within 338 crossings, in both parts
     - SEED_OLD 1 in each part, 10 of 10 issued, the 20 sends equal to the tracks' own fits
   * - ``scrub_reset``: a core reset and strobes from bx_id 1984 as in the bring-up, then a first
       period of 24 cycles
     - SCRUB_MISS 24 at edge 700; 32 in the short-period case
     - 0 at edges 700 and 1,400; exactly 8 (one a bank) in the short-period case
   * - ``overload_lanes4`` (``make bench-lanes4``, LANES 4, outside the sign-off): 0.233 seeds a cycle
     - 9.998 cycles a seed
     - 5.993 cycles a seed (1,006 issued in 6,029 cycles), against the plan's 6.0

Both revisions were then signed off in the project's folder on run r24's layouts
(``r24e_signoff.txt``, ``r24fe_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (slow)
     - Hold (fast)
   * - base, ``signoff run signoff/segfind.toml -j 7 --record``
     - **SIGNOFF PASS segfind: 31 passed**; not applicable: levels, faults, record (the wire length,
       4.92 m against run r23's 5.06 m, had moved past the record's 2%)
     - +0.292 ns
     - +0.029 ns
   * - final revision, ``signoff run signoff/segfind_final.toml -j 7``
     - **SIGNOFF PASS segfind-final: 32 passed**; not applicable: levels, faults
     - +0.248 ns
     - +0.028 ns
   * - base, the same with ``--release``
     - **SIGNOFF PASS segfind: 32 passed**; not applicable: levels, faults
     - +0.292 ns
     - +0.029 ns
   * - final revision, the same with ``--release``
     - **SIGNOFF PASS segfind-final: 32 passed**; not applicable: levels, faults
     - +0.248 ns
     - +0.028 ns

Bench 16 of 16 and gate-level simulation 24 of 24 in both; coverage 99.3% of lines and 99.2% of
branches in the base, 99.4% and 99.2% in the final revision, by the main bench alone; mutants 30 of
30 and 20 of 20 in both, by the main bench alone. The sustained rate is 11,648 cycles per 1,000
seeds in both revisions (11,402 with a table written), as before the change.

The second mutant draw (``--seed 2``, ``--only lock,design,bench,mutants``) gives 28 of 30 and 18
of 20 in the base and 27 of 30 and 18 of 20 in the final revision, with the same survivors as the
earlier runs of that draw (run r20). ``make repeat``
was not run on this run's databases, and the ECO round was run once a revision.
