Segment finder plan
===================

``segfind`` finds straight track segments in one drift-tube chamber of the barrel muon trigger. It
takes one hit word per layer per core cycle from the TDC collector, keeps the hits in eight hit
banks, pairs hits of adjacent layers into seeds, grows each seed into four laterality branches in
two fit lanes, and sends the best two segments of every bunch crossing to the link block. A
32-bit AHB-Lite slave on the slow-control fabric holds the configuration, the gain tables and the
counters. The block is flat, about 50,000 logic cells and 12 SRAM macros in IHP SG13G2, in a 4:1 strip
between the TDC collector (south) and the link block (north). What is seen at the ports and
registers is specified in the segment finder interface note.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Hit port
     - ``hit_port`` (2)
     - Port registers, acceptance, clear sweep after reset
   * - Hit write
     - ``hit_writer`` (8)
     - Write port of each bank: sweep, hits, slot scrub
   * - Hit banks
     - ``hit_bank`` (8)
     - 512x32 two-port macro, bank arbiter, read data registers at the pins of both ports
   * - Seed finders
     - ``seed_finder`` (2)
     - Windows of four hits per layer, 27 candidates a cycle, one seed a cycle
   * - Seed queues
     - ``seed_queue`` (2)
     - 256x32 two-port macro as a FIFO
   * - Fan-out
     - ``fanout``
     - Release, seed hit reads, four starting states, issue to a lane
   * - Fit lanes
     - ``fit_lane`` (LANES)
     - 12-stage loop of 12 interleaved branches
   * - Gain tables
     - ``gain_table`` (LANES)
     - 256x32 single-port macro, lane and host ports
   * - Ranking
     - ``ranking``
     - 16 crossings of four candidates, duplicate removal at sending
   * - Slow control
     - ``ahb_slave``, ``bridge_core``, ``reg_block``
     - AHB-Lite slave, four-phase bridge, registers and counters
   * - Infrastructure
     - ``reset_tree``, ``bx_port``, ``sync_2ff``, ``clock_gate``, SRAM wrappers
     - Resets, current crossing, synchronizers, clock gates, macros

The lane loop
-------------

The lane loop is the timing centre of the design. Each lane interleaves 12 branches, one per stage,
so the state written back by stage 11 is read again by stage 0 in the next cycle, and no branch
ever sees a stale state. Pipelining beyond 12 stages would break the interleave.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - slot select, new branch inserted into an empty slot
   * - 1
     - prediction at the next layer, target cell, time bin and retry address
   * - 2
     - bank request to the arbiter, with the other bin on a straddle, gain address formed
   * - 3
     - grant, address registered beside the bank and the gain table
   * - 4
     - SRAM access
   * - 5
     - read data captured at the macro pins
   * - 6
     - crossbar transport to the lane
   * - 7, 8
     - hit test, drift multiply, hit position for the side of the prediction
   * - 9
     - residual, cut, drop decision, quality update
   * - 10
     - gain multiplies of the three parameters
   * - 11
     - parameter update and write-back

The drift velocity reaches stage 7 as a register in the base revision. The final revision adds a
16-entry table of velocity offsets, indexed by four bits of the slope, and an adder, both inside
stages 1 to 6, so the loop keeps its 12 cycles. The table's 16 register words are reserved in the
base map.

In the final revision stages 5 and 6 form the velocity of the pass, and stage 7 still sees one
registered velocity:

.. list-table::
   :header-rows: 1

   * - Stage
     - Added in the final revision
   * - 5
     - the branch's slope limited to -8192 to 8191, bits [13:10] select one of the 16 offsets (a 16:1
       mux of 8-bit words), offset registered
   * - 6
     - VDRIFT plus the offset, limited to 0 to 255, registered as the stage-7 velocity

The slope is part of the branch state and stages 1 to 10 carry it unchanged, so it is read in the
stage that needs it and no new state is carried. The offsets and VDRIFT come from the register block
in the west column, about 1.9 mm from the lanes, so the mux and the add each get a stage of their own
and share it only with that wire. In the base revision stage 6 registers VDRIFT as it arrives. In the
synthesised netlist at the slow corner, before placement and without wires, the select path takes
2.64 ns and the add 2.32 ns of the 8.333 ns cycle. The loop keeps its 12 stages and the interleave is
unchanged, and only 8 offset flops are added in each lane.

Throughput
~~~~~~~~~~

A seed is four branches of up to six steps, at most 24 updates. Each lane retires one update a
cycle. The lane count was set after the first synthesis to the one of 2, 3 or 4 whose cell count
came nearest the 31,000 of the requirements, which is two (run record "Run 01: first synthesis and the lane count"). Two lanes finish
a seed every 12 cycles with no bank conflicts, 12,000 cycles for 1,000 seeds. Three lanes would give
eight and four lanes six. Passes that are refused by a bank conflict, and the extra reads at a cell
or time-bin edge, come on top, and the steps of branches that are cut or end early are saved.

The workload run of the testbench measures 12,337 cycles per 1,000 seeds (bench seed 1, commit
99f6dcd, RTL of 4848b59), and 12,319 to 12,362 over bench seeds 1 to 5. Its feed offers a track every
15/LANES crossings, 1/16 above what two ideal lanes take, and turns tracks away evenly over the phases
of the time bin while more than 15 seeds wait, so the mix of bin-edge crossings does not follow the
design's speed. The run fails unless the polled issue count shows a released seed waiting in every
interval of its window. It splits the figure from the passes of the seeds in that window. Refused
reads are BANK_REFUSED at the run's rate per seed, and idle lane slots are what is left. One pass a
seed is worth 500 cycles with two lanes. The table sets the measurement beside the one taken before
the retry rule and the early end of the interface note, the model's estimate for both rules, the
first measurement with the old feed, which kept only 6 + 2*LANES seeds outstanding, and the design
with both bins read in one pass (below).

.. list-table::
   :header-rows: 1

   * - Cycles per 1,000 seeds
     - Measured before the rules
     - Estimate with both rules
     - Old feed, 4848b59
     - Saturating feed, seed 1
     - Both bins in one pass, seed 1
   * - 24 passes a seed
     - 12,000
     - 12,000
     - 12,000
     - 12,000
     - 12,000
   * - steps left undone by cut branches
     - -1,423
     - -1,362
     - -1,257
     - -1,305
     - -1,245
   * - steps left undone by branches that end early
     -
     - -1,120
     - -1,144
     - -1,114
     - -1,135
   * - row 1, other time bin
     - 1,670
     - 962
     - 809
     - 1,069
     - 477
   * - row 2, neighbour cell
     - 963
     - 831
     - 836
     - 841
     - 873
   * - row 3, both
     - 164
     - 38
     - 35
     - 64
     - 35
   * - rows read again after an other-bin hit fails the cut
     -
     -
     -
     -
     - 32
   * - refused reads
     - 625
     - 530
     - 478
     - 614
     - 481
   * - idle lane slots
     - 268
     - 227
     - 1,000
     - 169
     - 130
   * - total
     - 14,267
     - 12,106
     - 12,756
     - 12,337
     - 11,648

The old feed left about 1,000 idle lane slots, because with fewer passes a seed its 10 outstanding
seeds no longer kept both lanes busy (Third review). The saturating feed leaves 111 to 169. It also
brings tracks closer together, so more crossings straddle a bin edge than in the old window, and row 1
costs about 260 cycles more. Without the other-bin reads the goal of 12,000 is missed by about 3%,
and what is left above the 24 passes is mostly the retries at bin and cell edges and the refused
reads between the lanes.

The run sets SEED_MAX_AGE to 80 and SEND_DELAY to 127. At 87 one segment came late, so a fit in this
workload can take longer than the 40 crossings that the send delay below allows for.

The estimate took the model's passes for the hits of the run before the rules, with refused reads
and idle slots at that run's share of the lane cycles. The measured steps, retries and refused reads
lie within about 150 cycles of it in every row and come to 11,756 against its 11,879. Only the idle
slots differ much.

In the run before the rules we also counted in the lanes. Of 1,279 refused reads, 1,276 were a lane
losing a bank to the other lane, both lanes alike, and 89% of them fell on banks 2, 3, 6 and 7,
which both visiting orders of a full track read (pairs 0 and 3). One in ten of the cycles in which
both lanes read met on one bank. The arbitration only decides which lane waits, so the workload is
not free of bank conflicts, and no arbitration makes it so while both lanes read freely. Of the 586
idle slots, 260 came when both lanes freed a slot in the same cycle and the fan-out, one branch a
cycle, filled one, 279 while it took a seed, read its hits or formed its starting states, and 47
while no seed was due.

After a miss, rows 1 and 3 are left out only where no hit that passes the residual cut can lie in
the other bin. A hit in the upper bin lies at least ``dhi`` from its wire and one in the lower bin
at most ``dlo``, so their residuals are at least ``dhi - D`` and ``D - dlo``. The bound holds for
any drift velocity as long as ``dlo`` and ``dhi`` take the velocity of the hit test. It is one-sided,
because the upper bin's bound leaves out the longest drift, so some reads of the other bin cannot
find a hit that passes. A window around ``tp`` at 4 ticks a unit would not do by itself: at VDRIFT 66
a unit is 3.88 ticks, and the hits that pass a cut of 48 lie from ``tp - 201`` to ``tp + 190`` ticks.
Such a window needs a guard of 32 ticks to hold for VDRIFT 62 to 68, and reads 0.2 passes a seed
more than the rule.

The neighbour cell can hold a hit that passes the cut only within 47 units of the cell edge at the
reset values (``256 - Dp - RES_CUT`` at most ``(DRIFT_MAX * VDRIFT) >> 8``), so CELL_MARGIN (16)
reads no more than it needs, and the cell-edge rule stays.

The early end of the interface note ("Hit test and update") ends a branch as soon as a step without
a hit leaves its hits plus its steps left below MIN_HITS, and the branch counts in BRANCH_SHORT. In
the workload the branches that end early leave 2.29 steps a seed undone (2.24 in the estimate), and
the retries those steps would have made go with them (0.32 row-1, 0.28 row-2 and 0.02 row-3 passes
a seed in the estimate).

The early end leaves the segments sent unchanged. Its counters change only where a branch that ends
early would later have met a hit that fails the cut. Such a branch counts in BRANCH_SHORT instead of
BRANCH_CUT, 8 of 2,908 short branches in the estimate. The other-bin rule does change the segments
sent. A hit in another bin that is out of reach is no longer read, so a hit there that would fail
the cut no longer drops the branch. The branch goes on to its later layers and can be sent. We have
not counted how many segments of the workload differ for this reason.

We also estimated a fan-out that issues up to two branches a cycle, one to each lane with a free
slot. This is not a change of the interface note. It would fill the 260 slots that the run before
the rules lost when both lanes freed a slot in one cycle, about 100 cycles per 1,000 seeds with the
early end. But two branches that enter the lanes in the same cycle request their banks in the same
cycles, and two branches of one seed visit the same layers in the same order. Their first step then
meets on one bank, and one of them is refused. A refused pass costs what the idle slot did, and
three in four such pairs are of one seed (the fourth takes the last branch of one seed and the first
of the next, which mostly start in another layer). We expect a net gain of about 25 cycles, less if
retries bring the pair back onto one bank later, so the estimate stays near 12,080.

Both bins in one pass
~~~~~~~~~~~~~~~~~~~~~

A third attempt measured eight changes of the RTL on copies (Run r14: trials for the sustained
rate). Scheduling at issue cannot recover the refused reads, because holding a branch only turns
them into idle slots. What works is reading the other time bin in the same pass through the bank's
write port (port A), in a cycle in which that port writes nothing. On a straddle, a pass of row 0 or
row 2 also asks for the other bin of its cell. The run tried two forms:

* ``other`` decides the reach of the other bin in the same pass, with a second drift multiply in
  the loop,
* ``other_lite`` takes an other-bin hit only when it passes the cut, and otherwise reads the row
  again alone, so that the reach test of rows 1 and 3 decides as before.

We chose ``other_lite``, and the design now reads both bins this way (interface note, Both bins in
one pass). Both forms meet the goal, ``other`` at 11,480 to 11,600 over bench seeds 1 to 5 and
``other_lite`` at 11,588 to 11,690. The hundred cycles between them do not pay for a second
multiplier in the 12-stage loop. By flat synthesis in the run, ``other_lite`` adds 981 cells and
``other`` 1,800. ``other_lite`` is also simpler to specify and to check, because the second word
either gives the hit that row 1 or 3 would have taken or is set aside. In the run no segment or
checked counter of either form differed from the model.

The last column of the table is the workload at bench seed 1 on the design's RTL, 11,648 cycles
(11,618, 11,690, 11,637 and 11,588 at seeds 2 to 5). The bench prints its rows from the model, which
reads rows 1 and 3 in passes of their own, so the rows in that column were counted in the lanes at
stage 9 by a probe that is not committed, over the whole run at its rate per seed. The steps are the
model's for the window's seeds, and the idle slots are the rest. The other bin was read in 2.9
passes a seed. Row 1 keeps 45% of its cost, because the write port is often busy with hits and with
the scrub, which holds it for 120 of every 192 cycles (section Time bins and scrub). Refused reads
fall from 614 to 481 cycles, since fewer passes meet on a bank, and the rows read again cost 32
cycles. Two runs of the bench (ranking, bank_conflict) rest on the old timing and change with the
interface note (Run r14: trials for the sustained rate, Why the bench fails).

Sizes and margins
-----------------

Drift window
~~~~~~~~~~~~

Half a cell is 21 mm. At 54.5 um/ns the longest drift is 385 ns, which is 493 ticks of 0.78125 ns
(DRIFT_MAX) or 15.4 crossings. With one crossing for the TDC's own transport, every hit of a
crossing is written 17 crossings after it (RELEASE_DELAY). The drift velocity is then 0.2596
position units a tick, which is 66 in units of 1/256 (VDRIFT).

Time bins and scrub
~~~~~~~~~~~~~~~~~~~

The bin is bits [12:11] of the hit time, 64 crossings wide, so the four slots of a cell span 256
crossings. A track's hits lie within 16 crossings of its crossing, so a quarter of the crossings
straddle a bin edge. After a miss the lane reads the other bin unless no hit there can pass the
residual cut, which keeps two thirds of those reads in the model's estimate for the workload. On a
straddle rows 0 and 2 also read the other bin in the same pass whenever the write port is free. The
scrub clears the slot that comes next, which is three periods (192 crossings) old, while its hits
are needed for at most 80. It needs 120 idle write cycles in a period of 192 core cycles, so it
finishes unless a layer carries hits in more than 37% of the cycles. With the slot cleared every 256
crossings, a hit never survives the 4,096-crossing wrap of the hit time.

Send delay and ranking depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A seed is released at 17 crossings. The fan-out takes a few cycles, and six passes of 12 cycles
take 24 crossings. A seed may start as late as SEED_MAX_AGE = 40 crossings, which leaves room for
queue waits in a burst. The send comes at SEND_DELAY = 80, which leaves 16 crossings (four more
passes) for refused reads and edge reads. The ranking keeps 16 crossings in flight, each with four
candidates. Only crossings with segments take an entry, and at the expected rate of a few muons in
a hundred crossings 16 entries are ample. A full table is counted.

SRAM read budget
~~~~~~~~~~~~~~~~

At the slow corner the hit bank's access is 6.56 ns of the 8.333 ns cycle. Taking 0.25 ns of
uncertainty, about 0.35 ns of OCV on the clock paths and 0.15 ns of setup leaves about 1 ns, so
the read data go into a register at the DOUT pins before any logic, and the crossbar mux follows in
the next stage.

Port A now reads the other bin as well. Its A_DOUT has the same access as B_DOUT in the kit's
Liberty, 6.56 to 6.86 ns over the table at the slow corner (6.62 ns in the datasheet), so the same
budget applies, and its word goes into a second register at the
A_DOUT pins (``other_data``). The macro interleaves the A_DOUT and B_DOUT pins along its pin edge, so
both registers sit beside the pins in the 12.5 um that each channel keeps for them. The lanes'
crossbar mux for the second word follows in the next stage, as for port B. In the synthesised
netlist at the slow corner, with the SRAM clock lead and no wires, the paths from A_DOUT and B_DOUT
into their registers both have 1.99 ns of slack.

The port-A address register loads the write address in a cycle with a write, and otherwise the
other-bin address (the cell of the lane that holds port B with the other bin). The mux sits ahead of
the pin register, so the path from the register to the macro is as before and keeps its several
nanoseconds. A_MEN now enables both a write and a read. It is driven by a register of its own,
loaded with the OR of the two enables, so no gate lies between a pin register and the macro. Its
setup of up to 0.97 ns at the slow corner (0.85 ns in the rise table, 0.97 ns in the fall table at the
largest slews) leaves ample margin. The mux lengthens the paths into the bank's pin registers. The
port-A read enable is the latest of them, because it waits for the grant and then compares the two
addresses. Without wires it has 4.02 ns of slack from the current crossing through the scrub address
(4.52 ns into the port-B address), and 5.19 ns from a lane's request register (5.70 ns). In release
1.0's netlist the port-B address had 4.68 and 6.13 ns. The lane's request crosses up to half the
strip to the bank, so we watch this path at placement.

Each bank now sends two 18-bit words to both lanes, which adds eight buses of 18 bits to the eight
of port B, with 16 grant and 6 request wires. The pin channels lie about 350 um and 860 um from the
west end of the core and 250 um and 760 um from the east end, and the lane boxes span 1,383 to
2,583 um, so a bus runs about 1.6 mm from banks 0,
1, 6 and 7 and 1.1 mm from banks 2 to 5 to the middle of the lanes, and then forks to the two lanes,
one above the other. A 1.6 mm bit is about 0.33 pF at the fitted 0.21 fF/um of Metal5, plus two mux
inputs, so it is buffered along the way as the port-B bits are. Its register and the lane's crossbar
register have a whole cycle between them, and without wires the path has 5.74 ns of slack, as for
port B. The 166 new wires are few against the about 1,630 Metal5 tracks over a bank's height, but
they join the crowded pin channels and Metal3, which run r09's global route used to 55.8% over the
whole core. Their effect on routing and on the dense bins has not been measured yet.

SRAM clock lead
~~~~~~~~~~~~~~~

The macros' input hold at the slow corner is 0.8 ns on the address and 1.0 ns on write data. The
SRAM clock pins are therefore scheduled about 1.0 ns ahead of the registers around them. The lead
gives the same 1.0 ns to the read path, while the address and write data paths have several
nanoseconds to spare. What hold remains is fixed with delay cells, for which the pin channels keep
room.

Reset lengths
~~~~~~~~~~~~~

The core reset is registered once at its port and distributed through one more register level,
so it reaches every register two edges after the port. The fabric reset goes straight to the
slave's registers as a synchronous reset, because the slave must idle its outputs from the first
edge of the reset and take a transfer in the first cycle after it.

* The core reset must last until the fabric side has seen it and any request in flight has been
  cancelled. That takes two core edges into the reset tree and the core-reset flag, three fabric
  edges through the synchronizer to the slave (75 ns), one fabric edge to drop the request (25 ns)
  and three core edges for the core to see the request low (25 ns): 117 ns, or 14 core cycles. We
  specify 24 core cycles (200 ns), which also covers the phase of the two clocks.
* The fabric reset clears only the slave and its half of the bridge, which it reaches at the first
  fabric edge. A request in flight is left to finish on the core side. We specify four fabric
  cycles (100 ns).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - core_clk
     - core_clk
     - 8.333 ns
     - 40 ns
   * - fabric_clk
     - fabric_clk
     - 25 ns
     - 40 ns

The two clocks are asynchronous. The only crossings are the bridge's request and acknowledge, the
core-reset flag, and the held address, data and response words, which are stable while the
handshake is up. Each crossing is bounded by a maximum delay of one core period. The modes are
``func`` (scan_en 0) and ``shift`` (scan_en 1). Capture is timed as func.

core_clk enters at the middle of the west edge. An unloaded trunk of five repeaters carries it
along the south band to a root at the middle of the strip, and a balanced binary tree of
sg13g2_buf_16 runs from there to eight taps, one at the centre of each eighth of the strip. The
tree's buffers are fixed in place, so every tap sees the same cells and wire from the root, and
the taps agree within 100 ps at both corners. Below each tap the tool builds a local tree over the
registers and clock gates of its eighth. The local trees differ in depth (the centre's, with the
ranking's gated banks, is about 0.6 ns deeper), so buffers between each tap and its local tree
bring every tree's mean register arrival to the latest one. The SRAM clock pins hang on those
balanced nets ahead of the local trees, which gives them their lead. Port registers lie at both
ends of the strip and must sit within 300 ps of the mean arrival. One that its local tree clocks
early gets buffers on its own clock pin. fabric_clk has a small tree in the west column.

Clock gates (``clock_gate``, sg13g2_slgcp_1) sit on register banks with a natural enable, with
scan_en on the test enable, and each gate's enable includes the local reset.

Scan
----

Every flop is scan-replaced and stitched by placement into 16 chains. Chains 0 to 14 are on
core_clk and chain 15 on fabric_clk, so no chain changes clock or edge. No chain ends on the first
stage of a synchronizer.

Floorplan
---------

Utilization counts standard-cell area at the floorplan, with scan flops in, over core area less
macro area. Only this definition gives the requirements' own step from 50% to 54% for 8% more
logic. The tools count the macros too, which gives 70% for the same outline, and both figures are
reported.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (mm2)
   * - RM_IHPSG13_2P_512x32_c2_bm_bist (hit bank)
     - 8
     - 685.49 x 219.77
     - 1.205
   * - RM_IHPSG13_2P_256x32_c2_bm_bist (seed queue)
     - 2
     - 702.83 x 136.97
     - 0.193
   * - RM_IHPSG13_1P_256x32_c2_bm_bist (gain table)
     - 2
     - 416.64 x 118.78
     - 0.099
   * - Total
     - 12
     -
     - 1.497

The plan's estimate of 31,000 cells at about 22 um2 gave 0.70 mm2 and a core of 3,440 x 860 um,
which did not place. The outline is therefore set from the standard-cell area measured at the
floorplan, with scan flops and tie cells in: 1,119,282 um2 in 63,324 cells (run r06). At 50% that
needs 2.239 mm2 of free area, and with 1.497 mm2 of macros a core of 3.735 mm2, or
3,865.6 x 966.4 um at 4:1. On the site grid (0.48 um) and the rows (3.78 um) the core is
3,865.92 x 967.68 um, 8,054 sites by 256 rows, which gives 49.9%. The die is 3,886 x 990 um and
leaves 10 um around the core. The outline is kept for the final revision, whose 8% more logic
starts near 54%.

* Hit banks are turned (220 um wide, 685 um tall) and stand in facing pairs, pins towards a shared
  channel of about 60 um. Banks 0 to 3 form the west group and banks 4 to 7 the east group, each
  about 1,010 um wide and flush with the north edge.
* The centre holds the lanes, crossbar muxes, fan-out and ranking, so the longest crossbar leg is
  about half the strip. Each seed queue stands beside its bank group with its pins towards the
  centre, and the gain tables sit beside their lanes.
* A band of about 175 um south of each bank group holds that superlayer's hit port registers and
  seed finder, near 40% dense. Hit pins of layer L sit on the south edge below bank L's channel.
* A column of about 100 um at the west edge holds the clock, reset, crossing and scan port
  registers, the AHB slave and the bridge. Segment pins sit on the north edge above the ranking.
* Over the banks only Metal5 is free for signals, so crossbar buses run east to west on Metal5 over
  the banks and on Metal3 in the bands. The middle 25 um of each pin channel has a soft placement
  blockage, which keeps 12.5 um beside each row of macro pins for the read registers and leaves the
  middle to repair and hold buffers. A partial blockage of 50% was tried first and stopped the
  detailed placer (DPL-0036, 636 cells unplaced).
* Signals route on Metal2 to Metal5. The grid is Metal1 rails and TopMetal1 straps, 4 um wide at
  a pitch of 40 um per net. The TopMetal1 straps run north to south, the kit's direction for the
  layer, and are the supply pins where the chip's TopMetal2 grid lands. TopMetal2 is not used.
* The turned SRAMs have their VDD! bars only within 47 um of their pin edge. A strap pitch under
  43 um puts a full strap over that strip wherever the macro sits, and via stacks join the Metal4
  bars to TopMetal1 at each crossing. The gain tables, which are not turned, get Metal5 straps
  across their bars. Metal5 carries no core straps, because the kit lays it east to west, where the
  crossbar buses run over the banks.

ECO and hand-off
----------------

On run r06's worst path the flow's own extraction read the wire load 10% lower than the
sign-off's (103 against 115 fF), and the flow repairs nothing after detailed routing, so the routed base run missed setup by 1.0 ns at the
slow corner, on nets where a weak gate drives a long wire (run r06). The ECO stage
(``flow/eco.tcl``, ``make eco``) therefore works on the routed database with the parasitics that
the sign-off extracted from it, one SPEF for each corner:

* fill cells out, incremental global route open;
* ``repair_design`` for slew and capacitance, ``repair_timing`` for setup and then hold, with
  30% of capacitance and slew margin and 0.3 ns of setup margin, because ``repair_design`` judges
  nets by the router's estimate and new wires are timed by it until they are extracted;
* every SRAM input whose net breaks an antenna rule at the start gets a buffer beside the pin, so
  that only a short wire reaches the macro (diodes had left such nets through every round);
* legalisation of the new and resized cells only, every other cell locked meanwhile;
* the wires of every net whose pins changed or moved are removed, and those nets are routed
  globally and in detail, with rounds of antenna repair while they lower the count;
* fill cells back, then the flow's final report (extraction, netlist) and GDS, in the flow
  variant ``eco``.

The sign-off reads the eco variant's layout and compares it with the routed base run under
``[frozen]`` (logic, ports, pin shapes and outline kept).

``make handoff`` writes the views for chip integration into ``build/handoff``: the GDS, the final
netlist, the SPEF of the flow's extraction, an abstract LEF, one Liberty timing model for each of
the slow, typical and fast corners, and the resolved SDC of each mode. Each Liberty view is
written in a session of its own with only its corner loaded, from the functional-mode
constraints, with no driving cell and no source latency on the clock ports.

Revisions
---------

The base revision ships on the first production stepping. The final revision adds the
angle-dependent drift-velocity correction (interface note, Velocity offsets) in the same outline and
pins and with the same seed rate. It waits on the collaboration's approval from test-beam data, so
both revisions are delivered. Its velocity offsets take the reserved register words, and existing
register addresses stay put. With every offset zero it behaves exactly as the base revision.

The requirements allow about 8% more logic for the correction, which starts near 54% at the floorplan
by our definition (49.9% times 1.08). The correction needs much less. The flow's synthesis of both
revisions, before scan insertion, gives:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells added
     - Area added (um2)
   * - register block: 16 offsets of 8 bits (128 flops, 16 clock gates), read select, write and read logic
     - 437
     - 9,731
   * - fit lane 0: offset select, 8 flops, add and limit
     - 271
     - 2,744
   * - fit lane 1: the same
     - 396
     - 3,963
   * - units whose RTL is unchanged (variation of the synthesis)
     - -222
     - -2,497
   * - Total
     - 882
     - 13,940

The rows are rounded. That is 1.6% more cells (53,587 to 54,469) and 1.5% more standard-cell area (914,622 to
928,562 um2). Scan replacement of the 149 new flops adds about 2,200 um2, so the correction adds
about 16,000 um2 to the 1,119,282 um2 at the floorplan, 1.4%. With release 1.0's RTL the final
revision would start near 50.6%, and the rest of the 8% is margin.

Reading both bins in one pass adds cells to both revisions. The flow's synthesis, before scan
insertion, gives:

.. list-table::
   :header-rows: 1

   * - Revision
     - Release 1.0 (cells, um2)
     - Both bins in one pass (cells, um2)
     - Added
   * - base
     - 53,575, 914,869
     - 55,792, 951,642
     - 2,217 (4.1%), 36,773 um2 (4.0%)
   * - final
     - 54,461, 928,807
     - 56,345, 958,199
     - 1,884 (3.5%), 29,392 um2 (3.2%)

Release 1.0's RTL synthesised again here gives 12 and 8 cells fewer than the figures above. Of the
base's 2,217 cells, each lane takes about 650 (the second word's crossbar mux and register, its hit
test and the flags that follow it) and each hit bank 105, of which 14 are bits 31 to 18 of the
port-A read register. The lanes never read those bits, but the bank keeps its hierarchy in
synthesis, so they stay, as the same bits of the port-B register do. The rest is the enable and
request gates between the units and the variation of the synthesis in units whose RTL is unchanged.
The flow's figure is larger than the run's flat synthesis (981). The base adds 364 flops, whose scan
replacement adds about 5,400 um2, so it needs about 1,161,000 um2 at the floorplan, 51.8% by our
definition instead of 49.9%. The final revision with the correction on top should start near 52.1%,
still below the 54% that the requirements allow it.

The lane loop keeps 12 stages and one update a lane per cycle, so the seed rate is the base
revision's: 12,000 cycles per 1,000 seeds with two lanes and no bank conflicts. With every offset
zero the passes are the base revision's, 11,648 cycles per 1,000 seeds in the workload at bench seed
1 with both bins read in one pass (12,337 with release 1.0's RTL). The reach of the other time bin
takes the velocity of the hit test, so offsets other than zero move the row-1 and row-3 reads, and
the final revision's rate is also to be measured with offsets other than zero. With a table written,
the velocity workload measured 11,390 at bench seed 1, but that run failed its saturation check in 1
of 380 poll intervals, so the figure is not yet a sign-off figure.
