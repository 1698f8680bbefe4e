Run r07: register names kept through synthesis, and the ECO with margins
=========================================================================

The whole flow again from synthesis (commit ``10496fb``), 12 threads, then ``make eco`` on its
routed database (commit ``f62de5c``), then the whole sign-off run.

Why
---

In run r06 the sign-off's rtl check found 7,382 of 9,330 registers' next states differing from the
RTL and no partner for 1,306 RTL registers and 1,098 netlist registers, while equiv (final against
synthesised netlist) passed. Its list of unmatched registers showed the cause: arrays such as the
fit lane's ``distance [2:8]`` came out of synthesis as one word, ``distance[0][0..62]``, where the
sign-off, which maps arrays to registers straight after reading, names them ``distance[2][0..8]``
to ``distance[8][0..8]``. The flow's memory passes had widened and renumbered them.

A first try with slang's ``--no-implicit-memories`` flattened each array into one vector
(``distance[0..62]``), which matches no better. Mapping the arrays right after reading
(``flow/synth_canonicalize.tcl``: ``proc``, ``memory_collect``, ``memory_map``) left 181 of the
1,306 RTL names without a register of the same name in the synthesised netlist, against 1,252
before; the netlist has the same 10,455 registers and 0.1% less area.

Flow
----

Global route ended with one overflow on Metal5 after 30 extra rounds (r06: none after
18), and the flow's antenna repair then stopped::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

``repair_antennas`` now allows congestion, like every ``global_route`` call of the flow, and the
route stage was run again from the clock tree. Detailed routing reached 0 violations; five rounds
of diode repair took the antenna nets from 3 to 2, both SRAM data inputs
(``g_sl[0]`` seed queue A_DIN[13] at ratio 292.10, ``g_layer[5]`` A_DIN[17] at 449.43).
Stage times: placement 15 minutes, clock tree 6.5, global route 17.6, detailed route with the
antenna rounds 118, final report 8. The flow's final report read -0.73 ns (TNS -7.01 ns).

ECO
---

Its own lines (``make eco``, margins of 30% on capacitance and slew and 0.3 ns on setup)::

   [INFO FLW-0021] Start, with the sign-off's parasitics: setup WNS -1.260 ns, TNS -21.6 ns; hold WNS -0.074 ns
   [INFO FLW-0025] 2 macro inputs break an antenna rule at the start
   [INFO RSZ-0038] Inserted 101 buffers in 218 nets.      (repair_design: 121 slew, 114 capacitance)
   [INFO FLW-0021] After setup repair: setup WNS -0.161 ns, TNS -0.2 ns; hold WNS -0.074 ns
   [INFO RSZ-0032] Inserted 62 hold buffers.
   [INFO FLW-0024] g_sl\[0\].u_seed_queue/u_sram/u_macro A_DIN[13]: buffer eco_antenna_buf_0 beside the pin
   [INFO FLW-0024] g_layer\[5\].u_hit_bank/u_sram/u_macro A_DIN[17]: buffer eco_antenna_buf_1 beside the pin
   [INFO FLW-0022] 205 cells added, 642 nets to route again
   [INFO FLW-0023] Antenna round 1: 15 nets before, 0 after

Setup repair stopped at -0.161 ns on hit bank read registers (``g_layer[6]`` rd_data[2]), whose
data come from the SRAM's B_DOUT over long wires. The ECO took 34 minutes on 12 threads, the
sign-off's extraction before it 4 minutes, and the final report and GDS after it 10.

Sign-off of r07e
----------------

The whole run (``signoff run signoff/segfind.toml -j 12``, 1,381 s; excerpt in
``runs/r07e_signoff.txt``) ended::

   SIGNOFF FAIL segfind (not signed off): 24 passed; failed: rtl, antenna, clocks, record; open: slack, electrical, goals

* rtl and antenna failed only because their pending rows had nothing left under them: the rtl
  comparison now passes (6 of 34,818 compare points rest on 20,000 random cycles, not a proof:
  lane 0's ``position_step[10]``, ``slope_step[16]``, ``time_step[10]`` and three more), and no
  net breaks an antenna rule. Both rows are removed.
* record: this version of the sign-off wants the run's figures in ``runs/signoff.csv``; the run
  was repeated with ``--record``, after the pending rows had been brought up to date, and ended::

     SIGNOFF OPEN segfind (not signed off): 26 passed; open: slack, clocks, electrical, goals; not applicable: rebuilt, levels, faults, record
* clocks: port skew 0.635 ns against 0.5 at the slow corner (``u_ranking/entry_list[1448]``) and
  clock slew up to 214 ps against 150 at the typical corner on 42 pins of fabric_clk leaf nets.
  A ``--only clocks`` run on the base variant gave the same misses (0.644 ns, 39 pins), so they
  come from this run's clock tree, not from the ECO; run r06's tree passed both.
* slack: setup -0.151 ns (22 endpoints, -1.006 ns in all), led by ``g_layer[6]`` B_DOUT[2] to
  ``rd_data[2]``; hold met at every corner.
* electrical: three SRAM read outputs drive 98 to 99 fF against their 64 fF.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r06
     - r06e
     - r07e
   * - Setup WNS, endpoints, TNS (slow)
     - -1.008 ns, 246, -100.3 ns
     - -0.775 ns, 18, -2.904 ns
     - -0.151 ns, 22, -1.006 ns
   * - Hold
     - -0.090 ns
     - met
     - met
   * - Slew, capacitance misses (slow)
     - 43, 34
     - 2, 26
     - 0, 3
   * - Antenna nets
     - 1
     - 1
     - 0
   * - rtl
     - 7,382 registers differ
     - not run
     - passes
   * - clocks
     - passes
     - not run
     - port skew and typical-corner clock slew fail

Own checks on r07e (``make checks``): scan shift through all 16 chains passes, four-state reset
passes, no TopMetal2 shape, taps within 43 ps (slow) and 22 ps (fast), 2 of 427 port registers
over 300 ps at the slow corner (worst ``entry_list[1448]`` at +592 ps), utilization 56.3% by the
plan's definition and 73.8% with macros, 72 bins of 50 um above 90% of their free area.

A second ECO round
------------------

A second round from the ECO's own routed database, with the SPEF of the r07e sign-off and a new
step that buffers SRAM outputs on nets of over 200 um, was tried and did not run through: the
database written after detailed routing holds no global routes, so the parasitic estimate stopped
(``EST-0005 Run global_route before estimating parasitics for global routing``), and after a full
global route had been added in front, ``repair_design`` stopped on ``RSZ-0074 Failed to build tree
from global routes`` for a ranking net. It was put aside for lack of time; the committed ECO is the
single round that made r07e.
