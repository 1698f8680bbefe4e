Run 05: own trunk and taps for core_clk
=======================================

Three trials of the planned clock structure on run r03's placement (old outline, 3,800 x 945 um),
each a clock tree step with our pre-tree hook (``flow/clock_tree.tcl``) and post-tree hook
(``flow/post_cts.tcl``). The trunk runs from the west port along the south band to the middle of
the strip, and a balanced tree of sg13g2_buf_16 carries it to eight taps, one for each eighth of
the strip. The tree builder builds only below the taps and behind the 81 clock gates.

Trial A: builder's own buffers
------------------------------

The builder chose sg13g2_buf_16 for every level and put the registers behind clock gates up to
0.5 ns after the others of the same tap::

    clock: sg13g2_buf_16 2981 sg13g2_inv_1 315 sg13g2_inv_2 38 sg13g2_inv_4 65 ...
    core_clk register arrival, slow corner: 3.12 to 4.01 ns
    worst slack max -0.59   tns max -50.68   (all on scan-enable pins)

The 2,981 buffers take about 135,000 um2. Every failing endpoint was a scan-enable pin, because
the flow's SDC gave scan_en the west edge's 3.75 ns input budget and its tree then had under
5 ns to reach 10,000 flops, some across the crossing bound into fabric_clk.

Trial B: smaller buffers, balanced levels and taps
--------------------------------------------------

Leaves of eight flops take sg13g2_buf_4 and the levels above sg13g2_buf_8, with the builder's
level balancing across clock gates. The centre's tree (tap 3, with the ranking's gated banks)
still came out about 0.5 ns later than the end taps, so the post-tree hook puts buffers between
each tap and its local tree until every tree's mean register arrival matches the latest::

    [INFO FLW-0011] Tap means before balance: 3.225 3.223 3.287 3.763 3.275 3.375 3.255 3.151
    [INFO FLW-0012] Tap means after balance: 3.656 3.657 3.692 3.763 3.683 3.721 3.682 3.672
    clock: sg13g2_buf_8 2298 sg13g2_buf_4 718 sg13g2_buf_16 23 ...
    FAIL port registers: 1 of 427 more than 300 ps from their clock's mean,
         worst u_ranking/seg_valid[0]$_SDFF_PP0_ at -446 ps

The flow SDC now gives scan_en the whole core cycle and leaves its paths into fabric_clk to the
shift mode. Slack after repair was -0.08 ns (TNS -0.27 ns) with 223 hold buffers.

Trial C: port registers moved to the mean
-----------------------------------------

Port registers of core_clk that arrive more than 150 ps before the mean get buffers on their own
clock pin (one each for 24 segment output registers, four for seg_valid[0])::

    PASS port registers: 427 within 300 ps of their clock's mean
    PASS tree taps: 8 core_clk taps within 50 ps
    PASS SRAM clock lead: 22 pins, lead 0.816 to 0.986 ns, mean 0.887 ns (report only)

Figures from ``scripts/clock_skew.tcl`` at the slow corner with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (stock)
     - A
     - B
     - C
   * - Register arrival spread, slow (ps)
     - 940
     - 890
     - 903
     - 903
   * - Port registers over 300 ps
     - 27
     - not measured
     - 1
     - 0
   * - Taps within (ps)
     - no taps
     - not measured
     - 50
     - 50
   * - SRAM lead (ns)
     - -0.35 to 0.13
     - about 1.1
     - not measured
     - 0.82 to 0.99
   * - Clock buffers
     - 3,078 buf_16
     - 2,981 buf_16
     - 3,039, mostly buf_8
     - 3,039, mostly buf_8
   * - WNS after repair (ns)
     - -1.06
     - -0.59
     - -0.08
     - -0.08

The tree's x positions came out up to 88 um from where the hook put them, because detailed
placement moved them into free sites. The taps still agreed within 50 ps, but the tree buffers are
now fixed, so that legalisation moves the cells around them. Spread within a tap, from 3.08 to
3.98 ns at the slow corner, comes from the local trees and was left as it is. These trials ran on
the old outline and were not routed. The fast corner was read only for trial B (1.68 to 2.12 ns,
port registers within 193 ps).
