Run r20: placement without routability mode, rebuffer chains, hand-off views
===========================================================================

Run r17's placement settings converged on an older netlist (t7) but diverged on the current one
(e5), and t7's placement carried to global route (g7) ended at -0.86 ns with its worst path through
a chain of 40 size-1 buffers. This run looked for the causes. Trials p1 to p3 and p1f used the
committed scripts of ``172baf3`` with settings on the make command line, 4 threads, from e5's
floorplan (base) or a new floorplan of the final revision's netlist (p1f), in scratch work areas.

Global placement
----------------

Every earlier trial ran the placer's routability mode. Its congestion estimate never reached its
target in any of them: about a third of the tiles overflowed (e5: 24,005 tiles, 32.5%, a weighted
congestion of 1.48 to 1.51) whatever the inflation, so the mode gave up, reverted to the snapshot of
least congestion (top-level target 0.797 there, against 0.758 set) and went on from there. That is
where the top level diverged in e2, e3 and e5. Global route of t7's placement (g7) had no overflow,
so the estimate, not the placement, was off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Netlist
     - Settings changed from ``172baf3``
     - Global placement
     - Setup at placement (estimates, ideal clock)
   * - e5 (run r17)
     - base
     - none
     - diverged, reverted to overflow 0.250
     - -3.21 ns, TNS -1,681 ns
   * - p1
     - base
     - routability mode off
     - converged, overflow 0.0998 at iteration 1,279, 753 s
     - -5.31 ns, TNS -3,088 ns
   * - p1f
     - final
     - routability mode off
     - converged, overflow 0.0995 at iteration 1,280
     - not measured
   * - p2
     - base
     - routability mode off, second kept repair at overflow 0.40
     - converged, overflow 0.1000
     - -5.79 ns, TNS -124 ns
   * - p3
     - base
     - routability mode off, second kept repair at overflow 0.30
     - converged, overflow 0.0996
     - -4.37 ns, TNS -106 ns

The worst paths at placement run from the fanout unit's superlayer register into the fit lanes'
slope registers, through size-1 buffers and gates that drive 0.14 to 0.30 pF; they are left to the
repair after the clock tree. The figures at placement therefore say little on their own, and the
trials were judged after the clock tree's repair.

Rebuffer chains
---------------

The setup repair after the clock tree (``repair_timing``) strings rebuffer cells in series on
single-load nets beside their load and then fails on that path. In g7's clock-tree database there
were 116 such cells in ten chains; the longest was 40 ``sg13g2_buf_1`` within 45 um in front of one
``xnor2`` of the fanout unit. A probe on that database (placement estimates, slow corner):

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup slack
     - TNS
   * - g7 after its clock tree and repair
     - -0.998 ns
     - -3.0 ns
   * - the 116 chained cells removed
     - -0.468 ns
     - -1.3 ns
   * - a sizing-only setup repair after that
     - -0.468 ns
     - -0.6 ns

The remaining worst path (the register block's counter read into ``acc_rdata[12]``) runs through
gates that placement spread over 2,000 um of the bottom band, which no repair move reached.
``flow/post_cts.tcl`` now runs the setup repair, removes chains of three or more rebuffer cells
(each with one load and no port), runs the setup repair again, removes chains again, and then
repairs hold. The chains are removed through odb: the first attempt used ``remove_buffers`` with
the cells' names and ended at -170 ns. A probe on g7 showed why: ``remove_buffers`` does not match
a name with escaped brackets given as one argument (``g_lane\[1\].u_fit_lane/rebuffer28171``),
and with no instance matched it removes every buffer in the design, the clock tree's too (12,955
buffers, -182 ns). With one matched and one unmatched name it removes only the matched one.

Clock tree and global route
---------------------------

Setup and hold from the flow's own figures with placement or global-route estimates at the slow
corner. The repairs' figures are their own final line; the stage's are its report after the last
detailed placement and, at global route, after the incremental route.

.. list-table::
   :header-rows: 1

   * - Trial
     - First setup repair after the tree
     - Chains removed
     - Second setup repair
     - Hold buffers
     - End of clock-tree stage (setup, hold)
     - Global route's setup repair
     - End of global-route stage (setup, TNS)
   * - p1 (routability off)
     - -0.265 ns
     - 117, then 107
     - +0.012 ns
     - 841
     - -0.01 ns, +0.03 ns
     - -0.146 ns
     - -0.47 ns, -3.12 ns
   * - p3 (p1 and a second kept repair at 0.30)
     - -0.273 ns
     - 34, then 33
     - -0.277 ns
     - 863
     - -0.28 ns, +0.03 ns
     - not run
     - not run
   * - p1s (p1 and a slew margin of 60%)
     - +0.036 ns
     - 24, then 0
     - +0.104 ns
     - 957
     - +0.02 ns, +0.03 ns
     - +0.103 ns
     - -0.06 ns, -0.10 ns
   * - final revision at ``1e42d67`` (p1's settings, first flow build)
     - -0.997 ns
     - 116, then 12
     - -0.853 ns
     - 852
     - -0.93 ns, +0.01 ns
     - -1.428 ns
     - not read; stopped in detailed routing

Global route had no overflow in p1 and p1s after 11 extra iterations (wire length 6.30 and 6.37 m,
35% of the routing resources). In p1 the worst path at global route ran from the fanout unit's
pair register into lane 0's slope register through a ``nand3_1`` that drove 0.19 pF at 2.51 ns of
slew and took 2.0 ns; in the final revision's first build, the fanout unit's ``c2_branch`` into
``out_x0`` ran through ``buf_1`` and ``nand2_1`` cells driving 0.12 to 0.26 pF at up to 2.4 ns.
Liberty's slew limit is 2.51 ns at the slow corner, so ``repair_design`` left these nets, and
the timing repair did not reach them. With ``SLEW_MARGIN`` 60 the repairs after global placement
and at global route hold slew to about 1.0 ns (p1s: 1,437 buffers and 611 resized cells at the
placement's repair, +0.9% of area). p1's settings were taken into the flow at ``1e42d67`` and
the slew margin at ``d4980d7``; the base and final builds were started again from the placement's
repair with it.

Thread count
------------

The flow's builds at ``d4980d7`` (8 threads, in ``build/``) ended global placement on the same
line as the trials at 4 threads (base: iteration 1,279, overflow 0.0998, HPWL 3.708528e+06; final:
1,280, 0.0995, 3.795364e+06), and the base's clock tree and global route ended on the same
figures as p1s (+0.02 ns after the tree, -0.06 ns and TNS -0.10 ns at global route). Only these
printed figures were compared, not the databases.

Global route does not repeat
----------------------------

Run r19 found the two global-route databases of g7 differing by 444 bytes, with equal logs, dumps
and access points. Written as DEF, both are the same file; their guides (net, layer, box, flags),
marker categories and markers (box, layer, comment) are the same, and resetting the congestion
map in both leaves the difference as it was. With every pin access point cleared in both (each
master pin's access, each pin's preferred points, each port's points), the two files have the same
size, and 431 single bytes still differ, each 0 in one file and 1 in the other, in records about
105 bytes apart from byte 31,949,770 on. The 444 bytes are therefore in the pin access data that the
router's pin-access step writes (it runs on threads), and a one-bit field of some 431 objects
differs as well; which table holds those records was not found. Whether detailed routing gives the
same result from both databases was not run.

Hand-off timing views
---------------------

The timing views were written from the functional mode's SDC, whose ``set_driving_cell`` covers all
inputs, the clock ports too. Written both ways from release 1.0's base layout (slow corner, one
corner loaded), the view with the driving cell on the clock ports differed in 3,000 values by up
to 60 ps: every arc counted the buffer that drives the clock port. ``flow/handoff.tcl`` now writes
the timing views with the driving cell on the other inputs only (``all_inputs -no_clocks``); the
mode SDCs are written from the constraints as they stand. It stops if the SDC has not exactly one
``set_driving_cell`` on all inputs; given an SDC without that line it failed with FLW-0031, and the
view written by the committed script equals the one written in the trial.

Builds of both revisions at ``d4980d7``
---------------------------------------

``make eco handoff`` and ``make final-eco final-handoff`` ran side by side in ``build/`` at the
flow's 8 threads each, from the synthesised netlists, the floorplans and the global placements of
the first builds at ``1e42d67`` (global placement is the same with and without the slew margin,
which acts only afterwards). Figures at the slow corner unless named; "own extraction" is the ECO
round's OpenRCX extraction, which agreed with the sign-off's within 1 ps in run r18.

.. list-table::
   :header-rows: 1

   * - Step
     - Base (``eco``)
     - Final revision (``final_eco``)
   * - after the clock tree (flow)
     - setup +0.02 ns, hold +0.03 ns
     - setup -0.08 ns, hold +0.03 ns
   * - global route (flow)
     - no overflow; repair to +0.103 ns; stage end -0.06 ns, TNS -0.10 ns
     - no overflow; repair to -0.086 ns, hold -0.030 ns; stage end -0.84 ns, TNS -3.95 ns
   * - detailed route
     - 0 violations, 1 h 31 min
     - 0 violations, 1 h 48 min
   * - routed, flow's extraction
     - setup 0.00 ns, TNS 0
     - setup -0.26 ns, TNS -0.70 ns
   * - routed, sign-off's extraction (ECO start)
     - setup -0.363 ns, TNS -7.6 ns; hold +0.010 ns (fast)
     - setup -0.718 ns, TNS -7.9 ns; hold -0.142 ns (slow), -0.103 ns (fast)
   * - ECO after ``repair_design`` (slew and capacitance margins of 30%)
     - setup -0.915 ns, TNS -13.8 ns
     - setup -0.718 ns, TNS -8.0 ns
   * - ECO after its setup repair (its own view)
     - +0.303 ns
     - -0.441 ns (stuck on the fanout unit's ``out_x0[17]``)
   * - ECO after hold repair and delay cells (extracted parasitics for nets that kept their pins)
     - setup +0.025 ns, hold +0.032 ns (fast)
     - setup -0.435 ns, TNS -2.6 ns, hold +0.032 ns (fast)
   * - ECO changes
     - 62 cells added, 1 removed, 72 resized; 257 nets routed again
     - 292 added, 95 resized; 626 nets routed again
   * - ECO after routing, own extraction
     - setup -0.635 ns, TNS -2.6 ns; hold +0.005 ns (fast), then a second pass: +0.031 ns
     - see the sign-off below

Setup is not met in either layout. In the base, the ECO's ``repair_design`` first made setup worse
(-0.363 to -0.915 ns), its setup repair then reached +0.303 ns by its own view, and the 257 nets
that it had changed read 0.66 ns worse once routed and extracted. The round's later passes repair
hold only, so nothing repaired that. In the final revision the fanout unit's paths from
``c2_branch`` into ``out_x0`` stayed the worst from the clock tree to the ECO. These are the leads
for the next build; none was tried in this run.

The picture ``r20_base_route.png`` shows the base's routed layout before its ECO (``base/6_final``,
drawn by ``make image``): cell area per 10 um bin, the core clock's own trunk and taps, and the
fabric clock. Several areas of the upper centre and of the bottom band read 85 to 100% per bin; the
utilization check was not run on it.

Sign-off of the base's ECO layout (r20e)
----------------------------------------

``signoff run signoff/segfind.toml -j 8`` on ``eco/6_final`` (excerpt in ``r20e_signoff.txt``;
drc, ir and the record had not ended when this was written):

* slack fails: setup -0.634 ns at the slow corner, from the fanout unit's ``c2_branch[0]`` to
  ``out_x0[16]``, 5 of 21,865 endpoints, 2.568 ns in all. The round's own extraction had read
  -0.635 ns, so the two agree within 1 ps again. The base and the final revision now fail on the
  same family of paths.
* routing fails: Min_Area on Metal2 (15,000 listed), Metal3 (2,967) and Metal4 (1,437), Metal2
  spacing (16, on one net of lane 0's fit unit) and one NS_Metal. Run r16's layouts passed this
  check. The sign-off notes that no wire has a patch and that ``extract_parasitics`` drops patches,
  so a database must be written before it. ``flow/eco.tcl`` has run its own OpenRCX extraction on
  the routed database since ``a55a11e`` and writes ``6_1_fill.odb`` afterwards, which fits, but
  the cause has not been shown: the base's routed database before the ECO was not checked by the
  sign-off's routing rules.
* every other check that had ended passed: lock, design, size, structure, bench, crossings,
  placement, equiv, coverage, grid, parasitics, electrical, corners, antenna, frozen, power,
  exceptions, constrained, clocks, gatesim (24 of 24), sdc, macros, ir, mutants, lvs.
