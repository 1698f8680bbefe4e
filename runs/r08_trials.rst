Trials t1, t3 and t4: read registers, tie sharing, lane regions, estimates, global route
======================================================================================

Three trials from run r07's floorplan (RTL of r07), judged at global routing before run r08 went
on to detailed routing. Threads: 6 (t1), 4 (t3), 5 (t4). Each finding of the r07e records got its
fix in the flow scripts first; the trials decide which of them stay.

What each trial had
-------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Read registers held at the SRAM outputs
     - Reset ties shared
     - Lane regions
     - SRAM input buffers
     - Global route
   * - t1
     - yes
     - yes
     - no
     - no
     - r07's settings (0.5, 0.4, 0.05, 0.05, congestion allowed)
   * - t3
     - yes
     - yes
     - 900 um around each gain table
     - yes (565)
     - TopMetal1 as the router's top layer, 0.65, 0.5, 0.15, 0.15, no allowance
   * - t4
     - yes
     - yes
     - 1,200 um below each gain table
     - (not reached)
     - (not reached)

All three repaired with the platform's RC values, since the fitted ones (``flow/layer_rc.tcl``)
came later. So their slack is read again below, on each trial's global-route database with the
fitted values (``estimate_parasitics -global_routing``, slow corner, func SDC of the flow).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - t1
     - t3
   * - longest SRAM output to its register at placement (um)
     - 523
     - 42
     - 42
   * - largest SRAM output load at global routing, slow (fF)
     - 94 (placement)
     - 12.5
     - 13.9
   * - reset tie cells after placement
     - 10,337
     - 2,618
     - 2,699
   * - global route extra rounds, overflow at the end
     - 30, 1 (Metal5)
     - 18, 0
     - 6, 0
   * - Metal5 capacity for the router (tracks)
     - 749,196
     - 749,196
     - 883,861
   * - WNS / TNS at global routing, fitted RC (ns)
     - -1.04 / -15.07
     - -0.83 / -17.54
     - -1.44 / -20.66

The flow log lines behind the first rows::

   [INFO FLW-0045] SRAM reads after placement: 272 outputs, longest pin-to-load distance 42.1 um
   [INFO FLW-0046] SRAM reads after global route: largest output load at slow 12.5 fF
   [INFO FLW-0047] Reset tie cells: 10337 before, 2618 after sharing.

What they decided
-----------------

* The read registers stay beside their SRAM outputs: the longest output wire fell from 523 um to
  42 um and the largest load from 94 fF to 12.5 fF, well under the 64 fF limit.
* Shared tie cells stay: 7,700 fewer cells, about 56,000 um2.
* The global router's phantom Metal5 blockage is gone (cause in ``flow/global_route.tcl``): 35%
  more Metal5 capacity, no overflow after 6 rounds with the adjustments of 0.65, 0.5 and 0.15, and
  no congestion allowance anywhere.
* Lane regions: lane 0's worst paths improved (its request and prediction paths left the top 40
  endpoints at placement, -0.04 ns at global routing), but lane 1's gain-table multiply got worse
  (-1.44 ns). Global placement did not count gain table 1 inside lane 1's box and put cells over
  it; legalisation then moved them to the table's far side (``_06870_`` from y 636 um to 688 um),
  so the multiply now runs round the table twice. t4 put each box below its table instead, which
  left the placer a target density of 0.95 in the box; its overflow stayed at 0.41 after 3,100
  iterations and the trial was stopped. Run r08 keeps the t3 boxes; the lane 1 detour is a known
  weakness and the next placement change.
* With the fitted RC, every trial's global-route slack is far from the flow's own figure (0.00 ns),
  which is what let r07's lane paths through. Run r08 repairs with the fitted values and a setup
  margin of 0.1 ns.

Not checked
-----------

No trial was routed in detail or extracted. t1's and t3's timing differ in more than the regions
(t3 also had the SRAM input buffers and the new global-route settings).
