Run r14: trials for the sustained rate
======================================

The two-lane goal of 12,000 cycles per 1,000 seeds is missed by 3% (12,337, bench seed 1). The
retry rule and the early branch end were the first two attempts (plan, section Sustained rate). This
third one measured eight changes of the RTL on copies, with the committed testbench and model
unchanged. Nothing here is in the design: the patches are in ``runs/rate_trials/`` (against
``rtl/`` at ``6f511aa``, which equals ``700bdcd``), and none was laid out.

Each variant was built with Verilator 5.046 (``--binary --timing``) and run through the 12 main runs
of ``design.json`` and the workload at seeds 1 to 5. A probe bound into the lanes (not committed)
counted every pass at stage 9 as row 0 to 3, refused or idle, since the bench's printed split takes
its rows from the model. The base reproduces the plan: 12,337, 12,319, 12,325, 12,332 and 12,362.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Seeds 1 to 5
     - Main runs failing
     - Cells (flat synthesis)
   * - ``issue_prefer``
     - the fan-out prefers a lane whose first read meets no branch of the other lane
     - as the base
     - none
     - as the base
   * - ``issue_hold``
     - as above, and the branch waits while every free lane would meet
     - 12,265 to 12,409
     - none
     - as the base
   * - ``porta_second``
     - a refused lane reads through the write port in a cycle without a write
     - 12,049 to 12,212
     - bank_conflict, workload at seed 5
     - +332
   * - ``pair``
     - a bank word holds two bins as 16-bit halves, so an even straddle reads both in one pass
     - 11,612 to 11,762
     - arbitration, workload at seeds 1 and 3
     - +1,550
   * - ``other``
     - rows 0 and 2 of a straddle also ask for the other bin, which the write port reads when it
       writes nothing; a second multiplier decides reach in the same pass
     - 11,480 to 11,600
     - ranking, bank_conflict
     - +1,800
   * - ``other_lite``
     - as ``other`` without the second multiplier; an other-bin hit that fails the cut is read again
       alone
     - 11,588 to 11,690
     - ranking, bank_conflict
     - +981
   * - ``porta``
     - ``porta_second`` and ``other`` together
     - 11,510 to 11,540
     - ranking, bank_conflict, workload at seed 5
     - +2,645
   * - ``twomacro``
     - each bank as two 256 x 16 macros, even and odd bins
     - 11,229 to 11,252 (the feed's own limit is 11,250)
     - workload, arbitration, ranking, bank_conflict
     - +1,613 and 16 macros instead of 8

The split of the base (mean of seeds 1 to 5) is 9,613 row-0 passes, 1,094 row 1, 832 row 2, 58 row
3, 584 refused and 153 idle. Scheduling at issue cannot recover the refused reads. Holding a branch
turns refused reads into idle slots one for one (584 to 320 refused, 153 to 456 idle), and preferring
a lane never applies, because when both lanes have a free slot neither holds a branch in stage 0.
The write port is free in about 40% of the cycles (the scrub holds it 120 of every 192), so
``porta_second`` absorbs only part of the conflicts. Of the 170 idle slots at seed 1, 167 came when
both lanes freed a slot and the fan-out filled one, so a two-branch fan-out is capped near that.

Reading the other bin in the same pass is what works. ``other`` removes about 670 row-1 and row-3
passes and 100 refused reads, and meets the goal at seeds 1 to 10 (11,480 to 11,600, and 11,528 to
11,570). The results of every branch and every counter but BANK_REFUSED stay as the model has them.

Why the bench fails
-------------------

No segment or counter differed from the model in any run. Each failure is a timing premise of the
bench:

* workload: the saturation check has a floor of one or two waiting seeds in the base, so a faster
  design trips it by chance;
* arbitration: with ``pair`` and ``twomacro`` the lone pair's fit ends before the gain write that
  should meet a draining lane arrives;
* ranking: when the previous wait ends at another phase of the strobe, the seed is released between
  the pair and its layer-2 hits (the base fails the same way with ``+seed=5``);
* bank_conflict: its rounds rely on four passes at bank 0, and with both bins read together the lanes
  no longer meet there.

A diagnostic copy of the bench (``runs/rate_trials/bench_diagnostic.diff``) turns those checks into
notes and pushes the third-candidate hits after a strobe. Every variant run on it passes all 12 runs
with every segment and counter checked. The sign-off's bench (``--only design,bench``) on a clone
with ``other`` gives 14 of 16 items and ``bench_cycles_per_kseed`` 11,522 (11,648 with ``other_lite``).

Outcome and what is left
------------------------

The goal stays missed in the design. The change that meets it in simulation (``other`` or
``other_lite``) changes the interface note (a layer read "one per pass", the retry after a miss, the
crossbar's use of the write port), the plan's rate table and SRAM read budget (a second register at
the write port's output), and two runs of the bench. It also adds 8 x 18 read-data bits from the
banks to both lanes along the strip. It then needs a fresh review and both layouts again.

Not run: timing, placement or routing of any variant, coverage, mutants, gate-level simulation,
scan and reset checks, and the final revision (its patch no longer applies to ``fit_lane.sv`` after
``other``, two hunks, context only). The two-branch fan-out and per-macro arbitration for
``twomacro`` were not built.
