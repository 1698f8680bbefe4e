Run r12: why global placement ends where it does
================================================

Run r10 placed the final revision at 10 threads and was stopped after 2,890 iterations with the
overflow near 0.38. Run r12 repeated it at the pinned 8 threads (``make final-place`` in a fresh
work area, sources of ``700bdcd``) to see whether the thread count was the cause. It was not.

What the logs show
------------------

Every placement of this floorplan ends the same way. The top-level region's overflow falls to about
0.19 to 0.27 and stops there. Its density penalty keeps rising until the wire length jumps, and
only the placer's divergence check ends the run, reverting to the snapshot with the least wire
length. The base run r09 (and its repeat r11) and the final's first layout r09f both ended that
way. r09f was recorded as converged, which was wrong.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads, target density
     - End of global placement
   * - r09, r11 (base)
     - 8, 0.728
     - divergence after iteration 920 (wire length +206% in ten iterations), reverted to 887,
       overflow 0.191
   * - r09f (final, ``e5a2ba4``)
     - 4, 0.734
     - divergence after iteration 1,520, reverted to 1,462, overflow 0.192
   * - r10 (final, ``11811c0``)
     - 10, 0.734
     - overflow 0.36 to 0.40 from iteration 1,340, stopped at 2,890
   * - r12 (final, ``700bdcd``)
     - 8, 0.734
     - the same as r10 (wire length +52%, +45%, +46% per ten iterations, too slow for the
       divergence check); the clean-checkout run of the same sources reached the iteration limit
       of 5,917 with overflow 0.39 and ten times the wire length, and was stopped
   * - r12 with the new target
     - 8, 0.84
     - divergence after iteration 1,990, reverted to 1,951, overflow 0.192; repeated exactly by the
       clean-checkout run r13

The cause was not found. The flow's target is the uniform lower bound plus 40% of the rest, and the
lower bound (0.53) counts the movable cells over the whole free area. But the lane regions hold their
own cells, and the top level does not use their boxes: after placement only 6,000 um2 of other cells
lie in each 244,536 um2 lane box. The top level therefore has 1,104,205 um2 for 850,065 um2 of
cells, which is 77%, or about 81% with the placer's pin allowance, above its target of 0.73. Two
trials tested that reading, and neither placement reached the overflow goal of 0.1:

* Target 0.84 (final revision, 8 threads): the routability phase inflated the cells by 32% instead
  of 16% and took the room. The top level again stopped near 0.19 and the run ended by the
  divergence check.
* Target 0.84 with the routability phase off (base, 2 threads, run r15, stopped at iteration 750):
  the top level reached 0.26 at iteration 390. Its wire length then grew by 137% as the lane regions
  finished (iterations 420 and 430), and it stayed near 0.27 to 0.30 with ten times the wire length.

In every run the jump comes when the top level's density penalty reaches about 3 to 8e-8, near the
point where the lane regions close on their target. Whether the run then ends depends on how fast
the wire length grows, and that changes with the thread count and the netlist.

Setting
-------

The final revision's placement now targets a density of 0.84 (``flow/config.mk``, flow variant
``final``). This is not a fix of the cause. It ends global placement the way the base's setting
does, through the divergence check near 0.19, and run r13 repeated it exactly at 8 threads. The
base keeps its target, since its layout was signed off through it and repeats exactly at 8 threads.

.. list-table::
   :header-rows: 1

   * - After detailed placement (flow's figures, ideal clocks)
     - r09f (0.734, 4 threads)
     - r12 (0.84, 8 threads)
   * - setup worst slack
     - +0.44 ns
     - +0.67 ns
   * - bins of 50 um above 90% (own utilization check)
     - 1
     - 17
   * - routability inflation
     - +15.7%
     - +32.1%

The denser target puts more bins over 90% at placement. Most of them are at y = 311 um, between
lane 0's box and gain table 1, and at x = 2,560 um near the top edge.

Later reading: the lower bound (run r13's base log)
----------------------------------------------------

The base's global placement log of run r13 (``3_3_place_gp.log``, 8 threads, target 0.728) was read
again, and the lane regions of its ``3_3_place_gp.odb`` were measured with a one-off OpenROAD query
(one thread). The lower bound of 0.53 from which the flow derives the target is the placer's uniform
density of the top-level region alone: 840,626 um2 of movable cells over the core less the fixed
instances (3,740,973 - 2,151,760 um2). That free area still holds both lane boxes (2 x 244,536 um2),
while the 327,678 um2 of lane cells are counted only in their own regions (67.3% and 67.8% by the
placer, 61.4% and 62.1% of the box by the query, before the pin allowance).

Counted together, the movable cells take 1,109,676 um2, or 1,168,304 um2 with the placer's pin
allowance (the region figures above include it), on 1,589,213 um2 of free core: a uniform density
of 0.698, and 0.735 with the allowance, above the target of 0.728. The top level on its own holds
0.764 outside the lane boxes, with the allowance.

That alone leaves an overflow of a few per cent. The routability phase then inflates the cells (by
15.7% in r09f, 32.1% at the target of 0.84). Assuming that the overflow counts the inflated areas,
which this reading did not check in the placer's source, the top level needs about 0.764 x 1.157 =
0.88 against 0.728, an overflow floor of about (0.88 - 0.728) / 0.88 = 0.17, and at 0.84 about
1.01 against 0.84, again 0.17. Both lie near the 0.19 at which every run stalls. This is an
estimate. It does not explain why run r15 (0.84, routability phase off) also stalled once the lane
regions had closed, so it is a cause, not the whole one. Not tried: a target derived from the
uniform density of all regions together, and lane boxes sized to their cells at the same density
as the top level. Both change the layouts of both revisions.
