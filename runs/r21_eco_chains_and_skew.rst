Run r21: the ECO round without rebuffer chains, with its own extraction apart, and useful skew
============================================================================================

Run r20's ECO layouts missed setup (base -0.634 ns by the sign-off, final revision -2.38 ns by the
round's own extraction) and the base's failed the sign-off's routing rules. This run found three
causes in the ECO round (``flow/eco.tcl``) and one in the final revision's layout, changed only
the ECO round, and ran it again on both revisions from run r20's routed databases (``base/5_route``
and ``final/5_route``, flow at ``d4980d7``) against the same sign-off extractions
(``build/parasitics-base``, ``build/parasitics-final``). Everything before the ECO is run r20's.
8 threads, in ``build/``.

Causes
------

1. **Rebuffer chains made by the ECO's setup repair.** The sign-off's worst path on r20e ran from
   the fanout unit's ``c2_branch[0]`` through 26 ``sg13g2_buf_1`` in series (``rebuffer30220`` to
   ``rebuffer30245``, 3.3 ns) into ``out_x0[16]``. They were not in the routed database before the
   ECO; the round's setup repair had added them at iterations 20 to 40 while its worst slack stood
   still at -0.178 ns. In the final revision's round the repair added 224 buffers, 193 of them in
   11 chains, and the round ended at -2.384 ns by its own extraction after routing its 626 nets
   (its log, read before this run replaced it). The clock-tree stage already removed such chains;
   the ECO round did not. It now removes them after each setup repair (``flow/rebuffer_chains.tcl``,
   the same procedures as ``flow/post_cts.tcl``).
2. **The repair's own view after a setup repair reads too well.** Each repair times the nets that
   it touches, resized cells' nets too, by placement estimates. In r20e its view read +0.303 ns
   after the setup repair and +0.025 ns once the nets that had kept their pins got the sign-off's
   parasitics back. The round now gives them back after every setup repair, and repeats the repair
   (up to three times) while it gains at least 5 ps and stays under the setup margin (0.3 ns).
3. **Extraction in the round's own session drops the router's patches.** A probe read
   ``base/5_route.odb``, wrote its DEF (130,617 ``RECT`` patches), ran ``extract_parasitics`` with
   the kit's rules and wrote it again: 428 patches were left. r20e's round had extracted its
   routed database and then written ``6_1_fill.odb``, whose layout then failed the sign-off's
   Min_Area rule (15,000 on Metal2, 2,967 on Metal3, 1,437 on Metal4). The round now writes its
   database and extracts a copy in a session of its own (``flow/extract.tcl``); the first round of
   this run wrote a database with 130,518 patches. Run without the database or without its
   variables, ``flow/extract.tcl`` exits with 1, and the round then stops (FLW-0057 if no SPEF is
   written).
4. **The final revision's issue registers are clocked early, across long paths.** With the
   sign-off's parasitics on ``final/5_route``, 44 register inputs were under +0.05 ns. Every one of
   them had at least 1.8 ns of setup slack on the paths that it launches and at least 0.3 ns of
   hold slack. The worst, ``u_fanout/out_x0[17]`` (-0.577 ns), starts at ``c2_branch[0]`` at
   x = 1,202 um, runs through the adder at x = 2,650 to 2,750 um, back to x = 1,235 um and to the
   register at x = 2,237 um, with 1.1 ns of wire buffers; its launching register's clock arrives at
   4.128 ns and the capturing one's at 3.473 ns. The round now delays the clock of a register whose
   D input stays under the setup margin after the setup repairs (``flow/useful_skew.tcl``): a
   ``sg13g2_dlygate4sd1_1``, ``sd2_1`` or ``sd3_1`` in front of its clock pin, the shortest that
   reaches the margin, as long as its output paths keep the setup margin and D keeps 0.1 ns of hold.
   Registers on a port's path are left alone, so that the port budgets stay as the sign-off reads
   them. A probe on ``final/5_route`` took ``out_x0[17]`` from -0.577 to -0.035 ns with the
   ``sd3_1``. The placement that spreads the fanout unit over 1.5 mm is not changed by this run.

Two rounds were not kept. The first round of the base at these changes (before useful skew) ended
at +0.162 ns by its own extraction, but its script was edited while it ran: the flow reads a script
as it goes, and the round stopped with an error after writing its database, so it was not signed
off. A first round of the final revision was stopped during routing, once its estimate before
routing (-0.503 ns) showed that the setup repair alone would not reach zero.

Rounds
------

Figures at the slow corner unless named. "Refreshed" means with the sign-off's parasitics on every
net that kept its pins and estimates on the others; "own extraction" is the round's OpenRCX
extraction of its routed result.

.. list-table::
   :header-rows: 1

   * - Step
     - Base (``eco``)
     - Final revision (``final_eco``)
   * - start, sign-off's parasitics
     - -0.363 ns, TNS -7.6 ns; hold +0.010 ns (fast)
     - -0.718 ns, TNS -7.9 ns; hold -0.142 ns (slow), -0.103 ns (fast)
   * - after ``repair_design``, refreshed
     - -0.915 ns
     - -0.718 ns
   * - setup repair 1, chains removed, refreshed
     - 1 chain of 26 cells; +0.025 ns
     - 11 chains of 193 cells; -0.611 ns
   * - setup repair 2
     - no chain; +0.172 ns
     - 5 chains of 74 cells; -0.601 ns
   * - setup repair 3
     - no chain; +0.290 ns
     - 3 chains of 22 cells; -0.503 ns
   * - useful skew
     - 1 register (lane 0's ``slope_offset[14]``, ``sd1_1``); +0.300 ns
     - 7 registers (``out_x0[9]``, ``[14]`` to ``[17]`` of the fanout unit, two of banks 5 and 6;
       ``out_x0[16]`` and ``[17]`` with ``sd3_1``); +0.062 ns, +0.093 ns after one more repair
   * - hold repair and delay cells, refreshed
     - setup +0.300 ns, hold +0.032 ns (fast)
     - setup +0.093 ns, hold +0.032 ns (fast)
   * - changes routed
     - 48 cells added, 1 removed, 88 resized; 283 nets
     - 135 added, 10 removed, 108 resized; 496 nets
   * - after routing, own extraction
     - setup +0.167 ns; hold +0.017 ns (fast)
     - setup +0.051 ns; hold +0.015 ns (fast)

Neither round needed its second hold pass (both above the 10 ps margin at the fast corner after
routing).

Sign-off
--------

Each layout was signed off twice. The first runs (``--record``, ``-j 6``, base first) wrote
``runs/signoff.csv``; the table gives the runs that decided. The figures agree with the rounds' own
extractions within 1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r21e)
     - Final revision (r21fe)
   * - verdict, second run
     - SIGNOFF PASS, 32 passed (rebuilt and record among them)
     - SIGNOFF PASS, 31 passed (rebuilt among them; record written by this run)
   * - verdict, first run
     - SIGNOFF PASS, 30 passed (rebuilt and record not applicable)
     - SIGNOFF FAIL, 30 passed, failed: rebuilt (see below)
   * - setup, slow corner
     - +0.167 ns (0.16746)
     - +0.051 ns (0.050978)
   * - hold, fast corner
     - +0.017 ns (0.016812)
     - +0.015 ns (0.014699)
   * - cell area
     - 1,291,740 um2
     - 1,319,200 um2
   * - wire length
     - 5.01 m
     - 5.18 m
   * - power (sign-off's workload)
     - 65.4 mW
     - 66.6 mW
   * - sustained rate (bench)
     - 11,648 cycles per 1,000 seeds
     - 11,648; 11,390 with a velocity table written

Every check that had failed or stopped on r20e passed here: slack, routing (6 of 6), drc (3 of 3,
the kit's main rules; extra rules and density not run, as the configuration sets above 10,000
cells), lvs, ir, gatesim (24 of 24 on the layouts' netlists), mutants, rtl. The rtl check notes
that 6 of 35,682 compare points rest on 20,000 random cycles rather than a proof (lane 0's
``position_step[10]``, ``slope_step[16]``, ``time_step[10]`` and 3 more). ``rebuilt`` was not
applicable in the base's run: the configurations got their ``[[rebuilt]]`` entries while it ran. The
final revision's run read them and failed on ``rebuilt`` alone, because it started before the final
revision's views had been copied under ``views/final`` (``there is no file views/final/*.lef``).
``signoff run ... --only rebuilt`` then passed for both revisions (6 of 6 each), and both sign-offs
were run again whole on the same layouts (below). Excerpts: ``r21e_signoff.txt``,
``r21fe_signoff.txt``.

The second runs (``-j 7``, side by side; the base's without ``--record`` into
``build/signoff-base2``, the final revision's with ``--record``) gave ``SIGNOFF PASS segfind: 32
passed; not applicable: levels, faults`` and ``SIGNOFF PASS segfind-final: 31 passed; not
applicable: levels, faults, record``, with every figure as in the first runs. In the base's,
``record`` compared 16 figures with those that its first run had written, and ``rebuilt`` found the
committed views equal to the ones just built (6 of 6 in each).

Own checks
----------

``make checks`` and ``make final-checks`` on the same layouts:

* scan shift (16 chains), four-state reset, TopMetal2: pass in both.
* clock skew: the base passes at both corners (427 port registers within 300 ps of the mean; taps
  within 32 ps slow, 27 ps fast). The final revision fails at the slow corner: 20 of 427 port
  registers arrive more than 300 ps after core_clk's mean, the worst ``g_sl[0].u_hit_port``'s
  ``port_time[31]`` at 436 ps; the fast corner passes. The same check on the final revision's routed
  layout before the ECO (run r20, ``final/6_final``) reads the same figures, so its clock-tree stage
  made them; the sign-off's clocks check passes. The late registers' clock runs through tap 1's
  subtree, where ``clkbuf_1_0_0_clktree_tap_1_net_regs`` drives 0.225 pF at 0.183 ns of slew into
  ``clkbuf_1_0_1`` (0.305 ns), a long branch that the tree builder made (slow corner, the final
  layout's SPEF from the flow). Listed in ``signoff/pending``.
* utilization fails in both: base 55 bins of 50 um above 90% of their free area and the band
  south-west of the banks at 62.0% (limit 60%), final revision 64 bins and 64.7%. Read on the base's
  stage databases: after placement one bin was above 90% (90.6%) and the band at 58.0%; after the
  clock tree 96.6% at most and 62.0%. In the four densest bins the cell area rose from 8,003 um2
  at placement to 9,719 um2 after the tree, 1,589 um2 of it clock buffers; over the ranking
  (y above 650 um) the tree stage placed 1,745 clock buffers, 1,235 of them in the gated word
  subtrees that ``flow/post_cts.tcl`` builds (389 ``sg13g2_buf_8``, 846 ``sg13g2_buf_4``). The
  placement leaves no room for them there. Listed in ``signoff/pending``.

Repeatability of the ECO round
------------------------------

The final revision's round was run a second time from the same input (``final/5_route``, the same
SPEF files, 8 threads) in a scratch work area. Its ``6_1_fill.odb`` has the same MD5 sum as the
first round's (``a4415b4c5f9cbdd85bde625e58df93af``), its SDC is the same file, and its messages on
chains, useful skew, changes and slack are the same lines. The base's round, run a second time in
the same way from ``base/5_route``, also wrote the same ``6_1_fill.odb``
(``05707a81955a8a1b58e189e695d11102``) and the same SDC.

Open after this run
-------------------

* ``make -j2 signoff`` has not been run from a clean checkout at these commits, so neither revision
  has had its ``--release`` run.
* Global route does not repeat byte for byte (run r20), so a clean rebuild's layouts may differ
  from r21's from global route on. The committed views would then differ from the rebuilt ones
  wherever the layout shows: the Liberty figures (1% or 0.5 ps allowed) and the mode SDCs, whose
  port delays name the register at the mean clock arrival as their reference pin. Whether the
  detailed route from the two global routes differs was not run.
* The final revision's flow ended global route at -0.84 ns by its own estimate (run r20); the
  setup near zero before detailed routing that the plan asks for is met by the base only.
* Utilization (both) and clock skew (final revision), as above.
