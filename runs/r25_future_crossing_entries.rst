Run r25: the ranking's entries of a future crossing
===================================================

After a step back of bx_id, the ranking kept every waiting entry, whose crossing then lay 2048 or
more ahead of the current one, until the new numbering reached its tag plus SEND_DELAY. With
SEND_DELAY 127 and sixteen entries waiting at a step of 500, RANK_FULL went from 0 to 40, none of
ten later tracks was sent, and the sixteen old entries came out about 515 crossings later labelled
with crossings that had no track. A segment of a future crossing also took or joined an entry.

``rtl/ranking.sv`` compared only ages below 2048 with SEND_DELAY, both for the release of an entry
and for a late segment. Both compares now take the 12-bit age as it stands, so an age of 2048 or
more counts as past SEND_DELAY: the strobe that steps bx_id back frees such an entry without a
send, and a segment of a future crossing is dropped and counted in SEG_LATE (commit ``a6c74e4``).
The interface note states the rule (Ranking). The final revision's patch does not touch the file.
The other RTL files were searched for a use of the current crossing. Only the fan-out, which
already discards a seed of a future crossing, and the hit writer, whose scrub restarts on any change
of period, use it.

Bench
-----

The model now follows the rule (``1e4e216``). The new test ``bx_step_back`` (``efa5a77``, in the
ranking run of both revisions) fills the table with sixteen lone pairs three crossings apart, steps
bx_id back by 500 while their entries wait, and then sends ten pairs of the new numbering. A
seventeenth seed is still in the lanes at the step, so its segments reach the ranking as a future
crossing. Every cycle's words are compared with the model, so a send of a crossing without a track
fails the test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ranking before ``a6c74e4``
     - This RTL
   * - ten tracks of the new numbering
     - none sent
     - all sent, two words each, equal to the model's
   * - sends of crossings without a track
     - 16, 524 to 569 crossings after the step
     - none
   * - RANK_FULL
     - 44
     - 0
   * - SEG_LATE
     - 0
     - 11 (the seventeenth seed's 4 and 7 segments of the old entries still in the lanes)
   * - SEG_SENT
     - 32
     - 20

The base's sign-off bench fails on the old ranking in that run alone (15 of 16 items) and passes on
this one; the final revision's does the same. With LANES at 4 (run by hand, not in CI) the old
ranking fails the same way and this one passes with SEG_LATE 4. The model cannot give SEG_LATE and
RANK_FULL across the step, so the test bounds SEG_LATE (4 to 68) and holds RANK_FULL at 0 from its
own inputs.

Layout
------

``make -j2 signoff`` at ``a6c74e4`` in a worktree with an empty build folder, 8 threads a revision,
built both revisions from synthesis through ECO and hand-off (18:08 to 19:32 UTC on 2026-12-28 for
the base, to 19:43 for the final revision). Its sign-off steps ran outside the project's folder
(lock not applicable) with the bench before the new test and the old views, and the run was stopped
at 19:58, after the final revision's own checks, once they had shown what follows. The sign-off of record
was then run in the project's folder on the same build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base (``base``, ``eco``)
     - Final revision (``final``, ``final_eco``)
   * - Synthesis
     - 55,737 cells
     - 56,526 cells
   * - Global placement
     - density 0.715, converged at iteration 1,292 in 287 s
     - converged at iteration 1,293 in 212 s
   * - Global route (flow's estimate)
     - no overflow (34.7% of resources) after 7 extra iterations, setup +0.05 ns, TNS 0
     - no overflow (36.8%) after 21 extra iterations, setup -0.42 ns, TNS -2.78 ns
   * - Detailed route
     - 0 violations, 4.962 m of wire, 31 min
     - 0 violations, 5.300 m, 31 min
   * - ECO start, sign-off parasitics
     - slow setup -0.020, fast hold -0.005 ns
     - slow setup -0.433, fast hold -0.114 ns
   * - ECO end, own extraction
     - slow setup +0.277, fast hold +0.028 ns
     - first round +0.118 and +0.028 ns; again with the repairs below, +0.120 and +0.030 ns

The final revision's first layout failed its sign-off on two checks::

    FAIL  clocks       port_skew/func/slow_1p08V_125C/core_clk: 0.52689 ns (at most 0.5),
                       g_layer[1].u_hit_bank/a_data[26]$_DFF_P_/CLK at 4.068, mean 3.541; 11 of 323 port registers over
    FAIL  electrical   capacitance/func/slow_1p08V_125C: 3 pins over; worst g_layer[2].u_hit_bank/hold31406/X 371.9 fF (at most 300)

The late port registers (the hit port registers of superlayer 0 and the head of scan chain 12) hang
below ``clkbuf_1_1_0_clktree_tap_1_net_regs``, which the tree builder placed in the channel between
banks 2 and 3, 187 um from the buffer that it drives in the south band. Global routing found the
channel's mouth full (vertical overflow at 828 to 900 um, 288 to 324 um in its fifth iteration) and
rerouted that net by way of the west end of bank 0: 1.6 mm of wire, 346 fF, and a stage delay of
0.515 ns behind a 0.254 ns slew. Four more tree nets of taps 1 and 4 had detours of the same kind.
The three capacitance violators are flow hold buffers (``sg13g2_dlygate4sd3_1``) on scan hops of
about 400 um, which repair_design in the ECO had judged by its own estimate.

``flow/eco.tcl`` now follows repair_design with two repairs (``d7db8d5``). A tree net whose extracted
wire exceeds 0.1 pF and three times what its pins' half perimeter gives at 0.25 fF/um gets
``sg13g2_buf_16`` as its driver and is routed again. A driver still over its capacitance limit by the
sign-off's extraction gets an ``sg13g2_buf_4`` after it. On the base's routed database both find
nothing (checked with the sign-off's SPEF), so the base's ECO was not run again. The final
revision's ECO and hand-off were run again::

    [INFO FLW-0076] clknet_1_1_0_clktree_tap_1_net_regs: 346 fF of wire on a 185 um span, driver clkbuf_1_1_0_clktree_tap_1_net_regs sg13g2_buf_8 swapped for sg13g2_buf_16
    [INFO FLW-0073] g_layer[2].u_hit_bank/hold31406/X (sg13g2_dlygate4sd3_1): buffer eco_cap_buf_final_eco_1 after it
    [INFO FLW-0022] 84 cells added, 20 removed, 85 resized, 0 moved; 385 nets to route again
    [INFO FLW-0021] End, by the round's own extraction: slow setup 0.120 hold 0.103, fast setup 3.545 hold 0.030 ns; setup TNS 0.0 ns

The five nets were routed again without a detour (``clknet_1_1_0``: 39 fF of wire, from 346), and
``g_sl[0].u_hit_port/port_cell[21]`` is now clocked at 3.790 ns, from 4.249, at the slow corner.
The pin tables written from both layouts equal those in the integration notes. The pictures are
``r25e_route.png`` and ``r25fe_route.png``.

Sign-off
--------

In the project's folder at ``d7db8d5`` and after, with the views from these layouts
(``r25e_signoff.txt``, ``r25fe_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (slow)
     - Hold (fast)
   * - base, ``signoff run signoff/segfind.toml -j 6 --record``
     - **SIGNOFF PASS segfind: 31 passed**; not applicable: levels, faults, record
     - +0.277 ns
     - +0.028 ns
   * - final revision, ``signoff run signoff/segfind_final.toml -j 8``
     - **SIGNOFF PASS segfind-final: 32 passed**; not applicable: levels, faults
     - +0.120 ns
     - +0.030 ns
   * - base, the same with ``--release``
     - **SIGNOFF PASS segfind: 32 passed**; not applicable: levels, faults
     - +0.277 ns
     - +0.028 ns
   * - final revision, the same with ``--release``
     - **SIGNOFF PASS segfind-final: 32 passed**; not applicable: levels, faults
     - +0.120 ns
     - +0.030 ns

Bench 16 of 16 and gate-level simulation 24 of 24 in both. Coverage is 99.3% of lines and 99.2% of
branches in the base and 99.4% and 99.2% in the final revision, by the main bench alone. Mutants,
default draw, are 30 of 30 and 20 of 20 in both, by the main bench alone. The sustained rate is
11,648 cycles per 1,000 seeds in both revisions (11,402 with a table written). The second draw
(``--seed 2``, ``--only lock,design,bench,mutants``) gives 28 of 30 and 18 of 20 in the base and
27 of 30 and 18 of 20 in the final revision, with the survivors of the earlier runs of that draw.

Own checks
----------

Scan shift, four-state reset and TopMetal2 pass on both layouts. Clock skew passes in the final
revision (427 port registers within 300 ps of the mean, taps within 55 and 28 ps) and fails in the
base at the slow corner, where the taps differ by 101 ps against the plan's 100 ps (60 ps at the
fast corner; 429 port registers within 300 ps). Utilization fails on both: the base has 3 bins
above 90% of their free area (worst 98.3% at the top edge over the segment pins), the final
revision 6 bins (worst 96.6%) with the south band west at 62.4% against 60%. Both are listed in
``signoff/pending``.

Not run: ``make repeat`` on these databases, and the base's ECO with the new script (a no-op by the
check above).
