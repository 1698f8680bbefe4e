Run r06e: first ECO on the routed database
==========================================

Start: the routed database of run r06 (``5_route.odb``, commit ``6cf7821``) and the SPEF files
that the sign-off extracted from its final layout, one for each corner. Script: ``flow/eco.tcl``
as first written, without margins, 6 threads.

Why
---

Run r06 missed setup by 1.008 ns at the slow corner (246 endpoints, -100.3 ns) while the flow's own
final report read -0.42 ns. Timing the r06 layout in OpenROAD with the flow's SPEF and with the
sign-off's SPEF showed the gap: on the worst path the wire load of ``_08051_`` (nand4_1) read
103 fF with the flow's extraction and 115 fF with the sign-off's, and its delay 1.66 ns against
1.84 ns. The flow repairs nothing after detailed routing, so weak gates on long wires stayed.

What the ECO did (its own lines)
--------------------------------

::

   [INFO FLW-0021] Start, with the sign-off's parasitics: setup WNS -1.008 ns ...
   repair_design: [INFO RSZ-0039] Resized 7 instances.  [INFO RSZ-0038] Inserted 11 buffers in 44 nets.
   repair_timing -setup: final | 4 removed | 10 resized | 8 inserted | 7 pin swaps | WNS 0.007
   repair_timing -hold:  [INFO RSZ-0046] Found 23 endpoints with hold violations.  final WNS 0.031
   144 nets to route again
   detailed route: [INFO DRT-0199] Number of violations = 2758. ... = 0.
   antennas: 3 nets, then 1 after the first round; the same net after rounds two and three

The ECO took 68 minutes on 6 threads, of which about 30 were the second and third antenna
rounds, which changed nothing; the final report and GDS took 9 minutes more.

Sign-off (``--only frozen,slack,electrical,antenna,routing,parasitics,equiv,lvs``)
-----------------------------------------------------------------------------------

::

   OPEN  antenna      0 of 1 items passed, 183 s
           fail nets: 1 nets break an antenna rule: g_layer[1].u_hit_bank/a_data[9] on Metal2 at
           g_layer[1].u_hit_bank/u_sram/u_macro/A_DIN[9] (ratio 208.44, at most 200.00)
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  parasitics   3 of 3 items passed, 492 s
   OPEN  electrical   11 of 19 items passed, 494 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst g_layer[1].u_hit_bank/u_sram/u_macro/A_DIN[9]
           0.6335 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 26 pins over; worst u_reg_block/g_counter[11].count[5]$_SDFF_PP0_/Q
           387.4 fF (at most 300)
           fail capacitance/func/fast_1p32V_m40C: 15 pins over; worst g_layer[1].u_hit_bank/u_sram/u_macro/B_DOUT[7]
           94.16 fF (at most 64)
   OPEN  slack        29 of 30 items passed, 498 s
           fail setup/func/slow_1p08V_125C: -0.77524 ns (at least 0), g_lane[0].u_fit_lane/hit[11]$_SDFF_PP0_/Q to
           g_lane[0].u_fit_lane/short_$_SDFF_PP0_/D; 18 of 21265 endpoints miss, by 2.904 ns in all
   PASS  frozen       4 of 4 items passed, 557 s
   PASS  routing      6 of 6 items passed, 1203 s
   PASS  lvs          12 of 12 items passed, 1883 s
   figures: ... setup_slack_ns=-0.77524 hold_slack_ns=0.028528

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner)
     - r06
     - r06e
   * - Setup WNS, endpoints, TNS
     - -1.008 ns, 246, -100.3 ns
     - -0.775 ns, 18, -2.904 ns
   * - Hold WNS
     - -0.090 ns (one SRAM input)
     - +0.029 ns, met at every corner
   * - Slew misses
     - 43
     - 2 (SRAM data inputs, 0.634 and 0.608 against 0.595)
   * - Capacitance misses
     - 34
     - 26 (slow), 15 (fast, SRAM read outputs against their 64 fF)

Diagnosis
---------

* The remaining capacitance misses were already in r06 and ``repair_design`` did not touch them.
  Run alone on the ECO's result with only the SPEF loaded, it printed ``EST-0027 no estimated
  parasitics. Using wire load models`` and repaired no net: it judges nets by the router's
  estimate, not by the SPEF that timing uses. The worst, ``count[5]``, is a scan hop of 1,224 um
  from the register block to the bridge (``acc_addr[3]/SCD``), extracted at 387 fF.
* The worst setup path after the ECO runs through ``fanout34521``, an sg13g2_buf_1 that the ECO's
  ``repair_design`` added (its output net is not in r06's SPEF), which drives 287 fF at 1.48 ns.
  Wires that the ECO routes are timed by the router's estimate until the next extraction, and the
  ECO had repaired to 0 ps of margin.
* The antenna on bank 1's A_DIN[9] stays after three more rounds of diode repair; its cause was
  not investigated further in this run.

Fix that followed
-----------------

``make eco`` gives the ECO a capacitance and slew margin of 30% and a setup margin of 0.3 ns, and
the antenna rounds now stop when a round does not lower the count of violating nets.

A second ECO on r06 with these margins (4 threads) repaired 115 capacitance and 89 slew
violations by the router's estimate (79 buffers in 194 nets, 24 resized), reached +0.269 ns of
setup by its own reckoning and +0.031 ns of hold, and routed 442 nets to 0 violations with 4
antenna nets left; it was stopped in its first antenna round to free the cores for run r07, so it
has no sign-off figures.
