Segment finder interface
========================

This note specifies what is seen at the ports and registers of ``segfind``, fully enough to write a
reference model and a testbench from it. Every number that verification needs is given here once.
The block plan derives the sizes and margins.

Conventions
-----------

* Times are counted in ticks of 1/32 bunch crossing (0.78125 ns). A hit time is 17 bits wide and
  wraps at 2^17 ticks (4,096 crossings). Bits [16:5] of a hit time count crossings in the same
  numbering as ``bx_id``, and bits [4:0] are the fine time.
* Positions are counted in units of 1/256 of the cell pitch. The wire of cell ``c`` in layer ``L``
  lies at ``wire(L, c) = 256*c + 128 + 128*(L mod 2)``, because odd layers are staggered by half a
  cell.
* Layer heights are counted in layer spacings: ``Z = {0, 1, 2, 3, 20, 21, 22, 23}`` for layers 0
  to 7. The lever arm of layer ``L`` is ``LEV[L] = Z[L] - 12``.
* A slope is counted in 1/64 position unit per layer spacing.
* ``a >>> n`` is an arithmetic shift right of the exact signed value, which rounds towards minus
  infinity. ``|x|`` is the magnitude. "Signed N-bit difference" means the difference taken modulo
  2^N and read as a two's-complement N-bit number.
* All arithmetic below is exact unless a width is given. The RTL keeps enough bits that none of it
  overflows for register values within their fields.
* ``LANES`` is a parameter of 2 to 4 (2 in both revisions).
* Two revisions are specified. The final revision adds the velocity offsets (see Velocity offsets)
  and differs from the base revision only where the text names it. Everything else holds for both.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - Core clock, 120 MHz, three times the bunch clock
   * - core_rst_n
     - in
     - 1
     - core_clk
     - Synchronous core reset, active low
   * - fabric_clk
     - in
     - 1
     -
     - Slow-control clock, 40 MHz, asynchronous to core_clk
   * - fabric_rst_n
     - in
     - 1
     - fabric_clk
     - Synchronous fabric reset (HRESETn), active low
   * - hit_valid
     - in
     - 8
     - core_clk
     - Hit word valid, one bit per layer
   * - hit_cell
     - in
     - 56
     - core_clk
     - Cell number, 7 bits per layer
   * - hit_time
     - in
     - 136
     - core_clk
     - Hit time, 17 bits per layer
   * - bx_id
     - in
     - 12
     - core_clk
     - Crossing number, sampled with bx_strobe
   * - bx_strobe
     - in
     - 1
     - core_clk
     - First core cycle of a crossing
   * - seg_valid
     - out
     - 2
     - core_clk
     - Segment word valid, one bit per word
   * - seg_data
     - out
     - 80
     - core_clk
     - Two 40-bit segment words
   * - ahb_hsel, ahb_haddr[15:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - fabric_clk
     - AHB-Lite slave inputs
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - out
     -
     - fabric_clk
     - AHB-Lite slave outputs
   * - scan_en
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional operation
   * - scan_in
     - in
     - 16
     - both
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     - both
     - Scan chain outputs, 0 in the RTL

Layer ``L`` of the hit word uses ``hit_valid[L]``, ``hit_cell[7L+6:7L]`` and
``hit_time[17L+16:17L]``. Segment word ``k`` uses ``seg_valid[k]`` and ``seg_data[40k+39:40k]``.
Every input is sampled on the rising edge of its clock, and every output changes only after a
rising edge of its clock. scan_en must be 0 in functional operation, and also while either reset
is asserted, because every flop takes its data through the scan multiplexer and a reset with
scan_en unknown leaves the registers unknown.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Clears
   * - core_rst_n
     - core_clk
     - 24 core cycles (200 ns)
     - hit path, seed finders, queue pointers, lanes, ranking, registers, counters, core half of the bridge
   * - fabric_rst_n
     - fabric_clk
     - 4 fabric cycles (100 ns)
     - AHB slave and the fabric half of the bridge

Both resets are synchronous and active low. They may be applied alone or together, in any cycle.

Core reset
~~~~~~~~~~

We count the rising edges of core_clk from the first edge at which core_rst_n is sampled high after
a reset, which is edge 1.

* The core reset reaches the logic two edges after it is sampled, both when it starts and when it
  ends, because it is registered at the port and once more in each floorplan region. From the
  second edge after core_rst_n is first sampled low up to edge 2, seg_valid is 0 and no hit,
  strobe or register access has any effect. A send that was already under way may still appear
  in the first two cycles.
* After the reset a clear sweep writes zero to all 512 words of every hit bank. Hits sampled at
  edges 1 to 520 are ignored: they are not written, not paired and not counted. A hit sampled at
  edge 521 or later is accepted. STATUS.SWEEP reads 1 until the sweep has ended.
* bx_strobe is ignored while core_rst_n is low. After a reset no crossing is current until the first
  strobe, so the fan-out releases no seed and the ranking sends nothing before it.
* Registers return to their reset values and counters to 0. Gain tables keep their contents, because
  they are SRAM.
* The fabric side sees the core reset through a two-stage synchronizer. An AHB access whose address
  phase is sampled while core_rst_n is low, or at a fabric edge up to the second one after core
  edge 3, receives an ERROR response and has no effect. From the fourth fabric edge after core
  edge 3 on, accesses complete normally. At the third the outcome is ERROR or normal completion,
  never a partial one.
* A request that was already handed to the core when the core reset arrived is answered with
  ERROR, or completes normally if the core finished it before the reset. A register write answered
  with ERROR is undone by the reset anyway. A gain table write answered with ERROR may or may not
  have reached the table, because the table keeps its contents through the reset, so software must
  write the word again.

Fabric reset
~~~~~~~~~~~~

* The slave's registers take fabric_rst_n directly as a synchronous reset. After every edge at
  which fabric_rst_n is sampled low, ahb_hreadyout is 1, ahb_hresp is OKAY, ahb_hrdata is 0 and no
  transfer is accepted.
* A request already handed to the core still completes in the core with the address, data and
  direction it was given, because those bridge registers are not reset and stay unchanged until
  request and acknowledge are both low. Its response is discarded.
* The first transfer after the reset is accepted in the first cycle, and waits (ahb_hreadyout low)
  until the bridge is free if a request from before the reset is still in flight.
* The core side, the counters and the traffic are not affected by a fabric reset alone.

Hit input
---------

A hit word of layer ``L`` is accepted when ``hit_valid[L]`` is 1, the core is out of reset and
sweep, and the cell is below 120. An accepted hit is written into hit bank ``L`` at address
``{cell[6:0], time[12:11]}`` with the word ``{14'b0, 1'b1, time[16:0]}``. The time bin
``time[12:11]`` is bits [7:6] of the hit's crossing, so each cell keeps four slots of 64 crossings
each, and a new hit replaces the word in its slot.

A hit with cell 120 to 127 is dropped and counts once in HIT_BAD_CELL. It is not paired either.

Slot scrub
~~~~~~~~~~

Old hits are cleared so that a word is never read again after the hit time has wrapped. While the
current crossing has bits [7:6] equal to ``p``, each bank writes zero to slot ``(p + 1) mod 4`` of
cells 0 to 119 in turn, one word in each cycle in which no hit is written to that bank. The scrub
of a bank restarts at cell 0 whenever bits [7:6] of the current crossing change. If it has not
reached cell 120 by then, SCRUB_MISS counts once for that bank. There is no scrub before the first
strobe after a reset. During the clear sweep the scrub moves on one cell in every cycle without a
write of its own, because the sweep writes zero to every word. The slot being scrubbed holds hits that are at least 128 crossings old.

Crossing number
---------------

Each ``bx_strobe`` sampled high makes the sampled ``bx_id`` the current crossing ``N``. Strobes are
expected every third core cycle with ``bx_id`` counting up by one, but any spacing of one cycle or
more, and any jump of ``bx_id``, is accepted: the current crossing is simply the last one strobed.
Ages are taken as ``age(X) = (N - X) mod 4096``, and an age of 2048 or more means a crossing in the
future.

Seed finding
------------

There is one seed finder per superlayer ``s`` (layers ``4s`` to ``4s+3``) with three layer pairs
``p = 0, 1, 2``, pair ``p`` being layers ``a = 4s + p`` and ``b = a + 1``. The global pair index is
``3s + p``.

Each layer keeps a window of its four most recent accepted hits (cell and time), ``W[0]`` the newest.
In each cycle the new accepted hits are compared with each other and with the windows as they stood
before the cycle, and then enter their windows. Two hits ``(ca, ta)`` in layer ``a`` and ``(cb, tb)``
in layer ``b`` are compatible when both hold:

* ``|wire(b, cb) - wire(a, ca)| = 128`` (adjacent staggered wires), and
* ``|D| <= DRIFT_MAX``, where ``D`` is the signed 17-bit difference ``tb - ta``.

The candidates of one superlayer are taken in this order, and the first compatible one forms the
cycle's seed: for pair 0, then 1, then 2, the pair of two new hits, then the new hit of layer ``a``
against ``W[0]`` to ``W[3]`` of layer ``b``, then ``W[0]`` to ``W[3]`` of layer ``a`` against the new hit
of layer ``b``. Every further compatible candidate of that cycle counts once in SEED_EXTRA and is
dropped.

The seed's crossing follows from the mean-timer relation of staggered layers:

* ``t0 = (ta + ((D - DRIFT_MAX) >>> 1)) mod 2^17``
* ``bx = ((t0 + 16) mod 2^17) >> 5``

Seed word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - pair ``p`` within the superlayer
   * - 29:23
     - cell of the hit in layer ``a``
   * - 22:21
     - time bin ``ta[12:11]``
   * - 20:14
     - cell of the hit in layer ``b``
   * - 13:12
     - time bin ``tb[12:11]``
   * - 11:0
     - crossing ``bx``

The seed is written into its superlayer's queue of 256 words. If the queue is full the seed is
dropped and counts in SEED_FULL.

Fan-out
-------

The fan-out looks at the oldest seed of each queue. A seed of crossing ``X`` is

* released when ``RELEASE_DELAY <= age(X) <= SEED_MAX_AGE``,
* discarded and counted in SEED_OLD when ``SEED_MAX_AGE < age(X) < 2048``,
* discarded and counted in SEED_OLD when ``age(X) >= 2048``, a crossing in the future, which no
  track can have because hits reach the block after their own crossing,
* kept waiting otherwise, and before the first strobe after a reset.

Each queue can discard one seed in every cycle, both queues in the same cycle, so a queue never
fills faster than its old seeds leave. A waiting seed does not block the other queue. One seed is
released at a time, and after a release from one queue the other queue is preferred next.

A released seed's two hits are read back from banks ``a`` and ``b`` at ``{cell, bin}``. The seed is
discarded and counts in SEED_STALE unless both words have bit 17 set, their times ``ta`` and ``tb``
pass the time condition above, and they give the seed's own ``bx`` again. This happens when a
later hit has replaced one of them.

The seed then becomes four branches, issued one per cycle in the order of laterality pairs
``(la, lb) = (0,0), (0,1), (1,0), (1,1)``, where 0 is the left side of the wire and 1 the right.
Each branch goes to an enabled lane whose insertion slot is free in that cycle. Because the
branches of a seed enter in different cycles, they never request a bank in the same cycle, as long
as none of them is refused.
Each branch starts with:

* ``t0 = {bx, 5'b0}``
* ``da = min(max(ta - t0, 0), 511)``, with ``ta - t0`` a signed 17-bit difference, and ``db`` alike
* ``ra = (da * VDRIFT) >> 8`` and ``rb`` alike
* ``xa = wire(a, ca) + (la ? ra : -ra)`` and ``xb = wire(b, cb) + (lb ? rb : -rb)``
* ``slope = (xb - xa) * 64``
* ``x0 = xa - (xb - xa) * Z[a]``, the position at height 0
* two hits used, residual sum 0, layers used ``{a, b}``, step 0, retry 0, and the pair index.

The starting state takes VDRIFT alone in both revisions. ``ra`` and ``rb`` take it in two
consecutive core cycles, so a seed in the fan-out while VDRIFT is written can take the old value for
``ra`` and the new one for ``rb``. The velocity offsets of the final revision act only in the lanes,
because the slope that selects them is formed from ``ra`` and ``rb``.

Seeds are counted in SEEDS_ISSUED once all four branches are in lanes. The fan-out issues only to
lanes whose LANE_EN bit is set. If no lane is enabled, the fan-out takes no seed from a queue, and
the seeds there are discarded by age as above. A seed that it took before is issued when a lane is
enabled again, however old. Which enabled lane receives a branch is free. Results do not depend on
it when every lane's gain table holds the same words.

Fit lanes
---------

Each lane interleaves 12 branches in a 12-cycle loop, and each branch makes one pass per loop, so a
lane retires one branch update per cycle. A branch visits the six layers outside its seed pair in
this order, one layer per pass:

.. list-table::
   :header-rows: 1

   * - Global pair
     - Layers
     - Order of the other layers
   * - 0
     - 0, 1
     - 2, 3, 4, 5, 6, 7
   * - 1
     - 1, 2
     - 0, 3, 4, 5, 6, 7
   * - 2
     - 2, 3
     - 1, 0, 4, 5, 6, 7
   * - 3
     - 4, 5
     - 6, 7, 3, 2, 1, 0
   * - 4
     - 5, 6
     - 4, 7, 3, 2, 1, 0
   * - 5
     - 6, 7
     - 5, 4, 3, 2, 1, 0

Prediction and read address
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the layer ``L`` of the current step:

* ``xp = x0 + ((slope * Z[L]) >>> 6)``
* ``u = xp - 128*(L mod 2)``, ``cp = u >>> 8`` and ``f = u - 256*cp`` (0 to 255)
* ``near = (f < CELL_MARGIN) or (255 - f < CELL_MARGIN)``, and the neighbour cell
  ``cn = cp + 1`` if ``f >= 128``, else ``cp - 1``
* ``Dp = |f - 128|`` and ``Dn = 256 - Dp``, the distances of the prediction from the wires of ``cp``
  and ``cn``
* ``tp = t0 + 4*Dp`` (mod 2^17), the predicted hit time
* ``blo = t0[12:11]``, ``bhi = (t0 + DRIFT_MAX)[12:11]`` and ``straddle = (blo != bhi)``
* ``bp = tp[12:11]`` if ``straddle``, else ``blo``, and the other bin ``ba = bhi`` if ``bp = blo``,
  else ``blo``
* ``v``, the drift velocity of the hit test (see Hit test and update)
* ``e = 2048 - t0[10:0]``, the ticks from ``t0`` to the first tick of ``bhi``, with
  ``dlo = ((e - 1) * v) >> 8`` and ``dhi = (e * v) >> 8``
* ``reach(D)``, for a distance ``D`` from the wire read: ``dhi <= D + RES_CUT`` if ``ba = bhi``, else
  ``dlo >= D - RES_CUT``

A layer is read at up to four addresses, selected by the retry index ``r``. Each pass reads the
address of its own row, and on a straddle rows 0 and 2 can read the other bin as well (see Both bins
in one pass):

.. list-table::
   :header-rows: 1

   * - r
     - Cell
     - Bin
     - Used when
   * - 0
     - cp
     - bp
     - always
   * - 1
     - cp
     - ba
     - straddle and reach(Dp)
   * - 2
     - cn
     - bp
     - near
   * - 3
     - cn
     - ba
     - near, straddle and reach(Dn)

A pass at a cell below 0 or above 119 reads nothing and finds no hit.

A word in bin ``bhi`` holds a hit at least ``dhi`` from its wire, and one in ``blo`` at most ``dlo``.
The hit passes the residual cut only within RES_CUT of the predicted distance, so ``reach`` is false
only where the other bin can hold no hit that passes it. Row 1 or 3 is then left out, and a hit in
the other bin that would fail the cut does not drop the branch. The converse does not hold. The
bound for ``bhi`` leaves out the longest drift, so row 1 or 3 can read the other bin where none of
its hits can pass, and a failing hit read there drops the branch. Without ``straddle`` every hit of
the branch lies in ``blo``, also where ``tp`` is past ``t0 + DRIFT_MAX``.

Hit test and update
~~~~~~~~~~~~~~~~~~~

The word read at cell ``c`` holds a hit of the branch's crossing when its bit 17 is 1 and the signed
17-bit difference ``dt = time - t0`` lies in ``0 <= dt <= DRIFT_MAX``. Otherwise the pass finds no
hit. A word whose time does not fit is no hit. It does not count as a failed cut.

The drift velocity ``v`` is VDRIFT in the base revision. In the final revision VDRIFT is corrected
by the velocity offset that the branch's slope selects (see Velocity offsets). The same ``v`` gives
``d`` below and ``dlo`` and ``dhi`` of the other bin, so ``reach`` moves with the offset.

With a hit:

* ``d = (dt * v) >> 8``, ``w = wire(L, c)``, ``lat = (xp >= w)``
* ``hx = lat ? w + d : w - d`` and the residual ``res = hx - xp``
* if ``|res| > RES_CUT`` the branch is dropped, counts in BRANCH_CUT and frees its slot
* otherwise the gain word ``G`` is read at address ``used | (1 << L)`` of the lane's gain table,
  with ``gp = G[9:0]``, ``gs = G[19:10]`` and ``gt = G[29:20]`` unsigned, and

  * ``x0 += (gp * res) >>> 10``
  * ``slope += (gs * res * LEV[L]) >>> 8``
  * ``t0 += lat ? ((gt * res) >>> 10) : -((gt * res) >>> 10)`` (mod 2^17)
  * hits used + 1, ``sum = min(sum + |res|, 1023)``, ``used |= 1 << L``
  * step + 1, retry 0

The gain word holds normalized gains for the pattern of layers used including the one being added.
The lane applies the layer's lever arm and the laterality's sign itself. This is an approximation of
the exact recursive gain, which also depends on the order of the updates, and the model uses the
same arithmetic. x0 and slope are kept as signed 18-bit values and wrap beyond that, and G[31:30] is
not used.

Without a hit, the retry index moves to the next row of the table that applies, except after a pass
that read both bins (see Both bins in one pass). If none applies the step advances with retry 0 and
the state is otherwise unchanged. Only this update lowers the hits used plus the steps left
(``6 - step``). A hit adds one to the hits and takes one step, and a retry, a refused pass or a row
read again changes neither.

A pass whose bank read is refused (see Crossbar) changes nothing, counts in BANK_REFUSED and is
repeated on the branch's next pass.

After its sixth step the branch is finished and frees its slot. It is sent to the ranking when it
has used at least MIN_HITS hits, and otherwise counts in BRANCH_SHORT. A branch that can no longer
reach MIN_HITS ends early. When a step advances without a hit and the hits used plus ``6 - step``,
taken with the advanced step, are fewer than MIN_HITS, the branch ends with that pass, frees its slot
and counts in BRANCH_SHORT. It reads no further layer, so a later hit that would fail the cut does not
count it in BRANCH_CUT. The segments sent are the same as without the early end. With MIN_HITS above
8 no branch is sent, and each ends at its first step without a hit. A lone pair of noise hits, which
can never gain a hit, is never sent, and at the reset value of MIN_HITS it ends after its fifth step.

Both bins in one pass
~~~~~~~~~~~~~~~~~~~~~

On a straddle a pass of row 0 or row 2 also asks for the word of the other bin in its own cell, the
word ``{c, ba}`` that row 1 or row 3 would read. The bank reads it through its write port in a cycle
in which that port writes nothing (see Crossbar). When the request is served, the pass has read both
bins of its cell. Rows 1 and 3 read their own word only. A pass asks for no other-bin word:

* without a straddle,
* at a cell below 0 or above 119,
* while the branch reads its layer alone (below).

When a pass has read both words, the word of its own row is tested first and is used if it holds a
hit. Otherwise a hit in the other-bin word is used, with the cell, wire and distance of the pass, as
row 1 or 3 would use it. The hit test and the update above apply to it unchanged, with one
exception. An other-bin hit with ``|res| > RES_CUT`` is not taken. The branch is not dropped, nothing
is counted, and the pass leaves the state as it was. The branch then reads the rest of this layer
alone, asking for no other-bin word until its step advances. Its next pass reads the same row again,
and from there the rows follow as after any pass without the other bin, so row 1 or 3 reads the other
bin only where ``reach`` allows it, and a failing hit there drops the branch as before.

After a pass that read both bins and found no hit, rows 1 and 3 do not apply to its cell. Row 0 goes
on to row 2 if ``near``, and otherwise the step advances. Row 2 ends the step. A pass whose request
was not served goes on exactly as a pass that did not ask, so row 1 or row 3 follows under the
conditions of the table.

An other-bin hit that passes the cut also satisfies ``reach``, by the bounds on ``dlo`` and ``dhi``
above. Row 1 or 3 would therefore have read and taken the same hit in a pass of its own, and a
failing hit is left to ``reach`` as before. Reading both bins changes the number of passes a branch
takes, not its result. For bank words that do not change while the branch is in its lane, every branch
ends with the same state, the same segment word and the same count in BRANCH_CUT or BRANCH_SHORT,
whether or not its requests are served. Which requests are served depends on the bank's write
traffic.

The number of passes shows at the ports through BANK_REFUSED and through the time at which a branch
finishes, which is not specified. Counters and words that depend on that time can change with it, as
they already do with refused reads: a segment can reach the ranking before its crossing is sent where
it was late before (SEG_LATE), which changes RANK_FULL, RANK_OVERFLOW, SEG_SENT and the words sent,
and faster draining changes SEED_FULL and SEED_STALE when the queues are full.

A hit written into a word while a branch is in its lane breaks the condition above. Each pass sees a
word as it stands in the cycle of its read, and which pass reads which word depends on the read
schedule: an other-bin word is now read one pass earlier than row 1 or 3 would read it, and a row read
again sees its own word a second time. The order of such a write against the reads is free (see Where
requests meet).

Velocity offsets
~~~~~~~~~~~~~~~~

In the final revision the drift velocity depends on the track angle. A table of 16 signed offsets,
VEL_OFFSET[0] to VEL_OFFSET[15], is indexed by the branch's slope, and the entry is added to VDRIFT:

* ``s = min(max(slope, -8192), 8191)``, the slope limited as in the segment word
* ``i = s[13:10]``, which equals ``(s >>> 10) mod 16``
* ``v = min(max(VDRIFT + VEL_OFFSET[i], 0), 255)``, with VEL_OFFSET[i] taken as an 8-bit two's
  complement number (-128 to 127)

``slope`` is the branch's slope at the start of the step, the one that gives ``xp``. Only a hit
changes it, so every pass of a step selects the same entry, and the first step uses the starting
slope of the fan-out. The entries cover bins of 1,024 slope units, and a slope beyond the segment
word's range takes the entry at that end:

.. list-table::
   :header-rows: 1

   * - Slope
     - Entry ``i``
   * - below -8192
     - 8
   * - -8192 to -1
     - ``16 + (slope >>> 10)``, 8 to 15
   * - 0 to 8191
     - ``slope >> 10``, 0 to 7
   * - above 8191
     - 7

For example a slope of -1 takes entry 15, -1025 entry 14, 1023 entry 0 and 1024 entry 1.

The same ``v`` serves the drift distance of a hit and the reach of the other bin, so an offset moves
both the residual and the reads of rows 1 and 3. With every entry 0, ``v`` is VDRIFT and the final
revision behaves exactly as the base revision.

Each entry is a register word (see Register map) with the offset in bits [7:0]. Bits [31:8] read 0
and ignore writes. The core reset clears every entry to 0, and the fabric reset leaves them as they
are. ID reads 0x53460002 in the final revision and 0x53460001 in the base revision.

A write to VEL_OFFSET takes effect in one core cycle between the start and the end of its transfer,
as every register write does, and all eight bits change in that cycle. Each pass of a lane takes its
entry in one core cycle, the one in which the pass is in stage 5 of the lane loop (Segment finder
plan, The lane loop), and VDRIFT in stage 6, as the base revision does. The ``v`` formed from them
serves ``d``, ``dlo`` and ``dhi`` of that pass. A pass that takes the entry in the cycle in which the
write takes effect gets the old value, and every later pass gets the new one. So, for one write:

* a pass never mixes the old and the new value,
* the passes of a branch change from the old value to the new at most once, also within a step, and
  never go back,
* a branch that the fan-out issues after the end of the transfer uses the new value in every pass,
  and a branch that finished before the start of the transfer used the old value in every pass.

When every lane is idle (STATUS) from the start to the end of the transfer, every branch uses one
value throughout: the old one if it finished before the transfer, the new one otherwise. A branch
that is in a lane during the transfer gives the result of one change-over point among its passes,
which may also lie before its first pass or after its last.

Several writes take effect in the order of their transfers, each with its own change-over point,
so a branch in a lane while the table is loaded can see some entries old and others new. A
consistent table is loaded with every lane disabled (LANE_EN) and idle (STATUS). The cycle in which
a pass takes its entry cannot be seen at the ports, only the order above.

Segment word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - position: ``x0`` limited to 0 to 65535
   * - 29:16
     - slope: ``slope`` limited to -8192 to 8191, two's complement
   * - 33:30
     - hits used
   * - 39:34
     - quality: ``min(sum >> 4, 63)``

Crossbar
--------

Each hit bank is a two-port macro with a read port (port B) and a write port (port A). Each lane
may request any hit bank in any cycle. Each bank grants its read port to one requester a cycle, with
rotating priority among the lanes and the fan-out last. A lane read is also refused when the write
port writes the same address of that bank in the same cycle, because the macro has no protection
for it. A refused fan-out read is repeated without being counted. The priority rotates with every
grant. The lanes after the one that the bank granted last come first, in lane order and wrapping
round. So when two lanes read one bank, a lane that is refused in favour of the other is granted
that bank before the other can win a conflict with it there again. The result of every branch is
the same whatever the order, only later.

The write port reads the other-bin word of a pass (see Both bins in one pass) in a cycle in which it
writes nothing. A lane's request is served when all of these hold in the cycle of the request:

* the bank grants its read port to that lane,
* the bank writes no word in that cycle, neither an accepted hit nor a scrub word nor a word of the
  clear sweep,
* the other-bin address differs from the address that the read port reads.

Writes always win, so hit writes, the slot scrub and SCRUB_MISS are the same as without the
requests. Only the lane that holds the read port can be served, so two lanes never meet on the write
port, and the fan-out never uses it. The last condition never refuses a request, because both words
lie in one cell and differ in the bin. A request that is not served is neither counted nor
repeated, and the pass goes on with its own word.

BANK_REFUSED counts one for every lane pass whose read of its own row's address is refused, by
another lane or by a write to that address. A refused pass reads neither word and counts once,
whether or not it asked for the other bin. An other-bin request that is not served, a row read again
and a refused fan-out read are not counted. The other-bin reads change BANK_REFUSED directly, because
they change the number of passes, and the counters that follow the time at which a branch finishes
(see Both bins in one pass).

The other-bin reads add no port, pin or register. Every port, register address and reset value is
as before.

Ranking
-------

Finished segments are kept per crossing in a table of 16 entries, each tagged with its crossing and
holding up to four candidates. Each lane passes its segments through a queue of four words. A
segment that finds its lane's queue full is dropped and counts in RANK_FULL. The ranking takes at
least one segment every two cycles.

Segment ``A`` is better than ``B`` when it has more hits, or as many and a smaller residual sum, or
the same in both and a smaller position, or the same in all three and a smaller slope. The residual
sum is the branch's 10-bit sum, and the position and the slope are those of the segment word. Two
segments equal in all four give the same word. ``A`` and ``B`` are duplicates when their positions
differ by at most DUP_POS and their slopes by at most DUP_SLOPE, both taken from the segment words.

A segment of crossing ``X`` arriving when the current crossing is ``N``:

* is late, dropped and counted in SEG_LATE when ``SEND_DELAY <= age(X) < 2048``,
* is dropped and counted in SEG_LATE when ``age(X) >= 2048``, a crossing in the future,
* joins the entry tagged ``X`` if there is one, or else takes a free entry,
* is dropped and counted in RANK_FULL when no entry is free.

An entry keeps the four best candidates. A fifth pushes out the worst if it is better than the worst,
and is dropped otherwise. Either way RANK_OVERFLOW counts once. The kept set is the same whatever the
order of arrival, and duplicates are not removed on arrival.

When a strobe makes ``N`` current, the entry tagged ``N - SEND_DELAY`` is sent and freed. The first
word is its best candidate. The second is the best remaining candidate that is not a duplicate of
the first, and is left out (``seg_valid[1] = 0``) when every other candidate is a duplicate. Because
the selection is made only at sending, three segments 0, 8 and 16 apart with a window of 10 give the
first and the third in any order of arrival. Entries whose age has passed SEND_DELAY without a send
(after a jump of ``bx_id``) are freed without sending.

An entry of a crossing in the future (age 2048 or more, after a step back of ``bx_id``) holds no
track of the present numbering. The strobe that steps ``bx_id`` back frees it without sending.

The words appear for one cycle after the fourth rising edge that follows the edge at which the
strobe is sampled. seg_valid is 0 in every other cycle, and seg_data is 0 wherever its seg_valid bit
is 0. A crossing with no entry sends nothing. SEG_SENT counts every word sent.

Register interface
------------------

The AHB-Lite slave accepts 32-bit word transfers (``ahb_hsize = 2``, address bits [1:0] zero). Any
other size or alignment, any unmapped address, and any access while the core is in reset receives
the two-cycle ERROR response and has no effect. IDLE and BUSY transfers get a zero-wait OKAY. Every
accepted transfer is carried to core_clk over a four-phase request and acknowledge handshake and
has wait states (ahb_hreadyout low) until the core has answered. Read data appear on ahb_hrdata in
the last cycle of the transfer, and ahb_hrdata is 0 in every wait state. Writes to read-only registers are ignored with OKAY.

The order between an AHB write and the core's traffic is free: a new value takes effect in some core
cycle between the start and the end of the transfer.

Register map
~~~~~~~~~~~~

Bits outside the fields listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ID
     - RO
     - 0x53460001
     - Block identifier and revision. The final revision reads 0x53460002
   * - 0x0004
     - STATUS
     - RO
     -
     - [3:0] lane idle, [8] SWEEP, [9] a crossing has been strobed since reset
   * - 0x0008
     - LANE_EN
     - RW
     - all LANES bits 1
     - [3:0] lane enables. Bits at or above LANES read 0 and ignore writes
   * - 0x000C
     - DRIFT_MAX
     - RW
     - 493
     - [8:0] longest drift time, ticks
   * - 0x0010
     - VDRIFT
     - RW
     - 66
     - [7:0] drift velocity, 1/256 position unit per tick
   * - 0x0014
     - RES_CUT
     - RW
     - 48
     - [9:0] residual cut, position units
   * - 0x0018
     - MIN_HITS
     - RW
     - 4
     - [3:0] fewest hits of a segment that is sent
   * - 0x001C
     - CELL_MARGIN
     - RW
     - 16
     - [6:0] distance from a cell edge that reads the neighbour, position units
   * - 0x0020
     - RELEASE_DELAY
     - RW
     - 17
     - [6:0] crossings from a seed's crossing to its release
   * - 0x0024
     - SEED_MAX_AGE
     - RW
     - 40
     - [6:0] oldest seed that is still fitted, crossings
   * - 0x0028
     - SEND_DELAY
     - RW
     - 80
     - [6:0] crossings from a crossing to its send
   * - 0x002C
     - DUP_POS
     - RW
     - 64
     - [9:0] duplicate window in position
   * - 0x0030
     - DUP_SLOPE
     - RW
     - 256
     - [9:0] duplicate window in slope
   * - 0x0034
     - CONFIG
     - RO
     - LANES
     - [2:0] number of lanes
   * - 0x0080
     - HIT_BAD_CELL
     - RC
     - 0
     - hits with a cell of 120 or more
   * - 0x0084
     - SEED_EXTRA
     - RC
     - 0
     - compatible candidates beyond the first in a cycle
   * - 0x0088
     - SEED_FULL
     - RC
     - 0
     - seeds dropped at a full queue
   * - 0x008C
     - SEED_OLD
     - RC
     - 0
     - seeds discarded as too old
   * - 0x0090
     - SEED_STALE
     - RC
     - 0
     - seeds whose hits were replaced
   * - 0x0094
     - BANK_REFUSED
     - RC
     - 0
     - lane passes whose own read was refused (see Crossbar)
   * - 0x0098
     - BRANCH_CUT
     - RC
     - 0
     - branches dropped by the residual cut
   * - 0x009C
     - BRANCH_SHORT
     - RC
     - 0
     - branches ended with fewer than MIN_HITS hits, after their sixth step or early
   * - 0x00A0
     - SEG_LATE
     - RC
     - 0
     - segments after their crossing's send or of a crossing in the future
   * - 0x00A4
     - RANK_FULL
     - RC
     - 0
     - segments dropped for a full lane queue or table
   * - 0x00A8
     - RANK_OVERFLOW
     - RC
     - 0
     - candidates pushed out or refused by a full entry
   * - 0x00AC
     - SCRUB_MISS
     - RC
     - 0
     - scrub periods that ended early, per bank
   * - 0x00B0
     - SEG_SENT
     - RC
     - 0
     - segment words sent
   * - 0x00B4
     - SEEDS_ISSUED
     - RC
     - 0
     - seeds issued to the lanes
   * - 0x0100 + 4*i, i = 0 to 15
     - VEL_OFFSET[i]
     - reserved, RW in the final revision
     - 0
     - Base revision: read 0, writes ignored, OKAY. Final revision: [7:0] velocity offset of slope
       bin ``i``, two's complement, 1/256 position unit per tick (see Velocity offsets)
   * - 0x1000 + 0x400*k
     - GAIN[k]
     - RW
     - none
     - 256 words of lane k's gain table, k below LANES

Counters (RC) are 16 bits wide and stop at 0xFFFF. Several events in one cycle add up. A write of
any value clears a counter, and wins over an event in the same cycle. A read does not clear a
counter.

A lane is idle when none of its 12 slots holds a branch and no branch is on its way to it from the
fan-out. STATUS bits at or above LANES read 1. A gain table access is served only while the lane's
LANE_EN bit is 0 and the lane is idle. Any other gain table access receives ERROR and changes
nothing. Clearing LANE_EN only stops the fan-out from issuing to the lane, whose branches finish
normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes read one bank in a cycle
     - One is granted by rotating priority (see Crossbar), the others are refused, counted and replayed
   * - A lane reads the address that the write port writes in that cycle
     - Refused, counted and replayed
   * - A lane asks for the other bin while the bank writes a hit, scrub or sweep word
     - The write wins. The other bin is not read and nothing is counted, and row 1 or 3 follows as
       after a pass that did not ask
   * - A lane asks for the other bin of a bank that refuses its own read
     - Neither word is read. The pass counts once in BANK_REFUSED and is replayed
   * - The other-bin address equals the address that the read port reads
     - The other bin is not read. This cannot occur, because the two words differ in the bin
   * - The other-bin word holds a hit that fails the cut
     - Not taken and not counted. The row is read again, and the layer is read alone to the end of
       the step
   * - A hit is written into a word that a branch in its lane reads in a later pass
     - The pass sees the word as it stands in the cycle of its read. Which pass reads which word
       follows the read schedule, so the order is free
   * - The fan-out and a lane read one bank
     - The lane wins, the fan-out retries, not counted
   * - AHB against a busy or enabled lane on its gain table
     - ERROR, no change
   * - Two seed candidates in one cycle
     - The first in the stated order wins, the rest count in SEED_EXTRA
   * - Queue full
     - The seed is dropped and counts in SEED_FULL
   * - Ranking table full
     - The segment is dropped and counts in RANK_FULL
   * - Late segment, or one of a crossing in the future
     - Dropped and counts in SEG_LATE
   * - Duplicate track
     - Both are kept, and only the better is sent
   * - Cell 120 to 127
     - Dropped and counts in HIT_BAD_CELL
   * - Irregular bx_strobe
     - The last strobed bx_id is current, skipped crossings are not sent
   * - AHB write against traffic
     - Order free
   * - VEL_OFFSET write in the cycle in which a pass takes that entry (final revision)
     - The pass gets the old value, every later pass the new one (see Velocity offsets). A hit from
       the other-bin word is tested with the velocity of the row-0 or row-2 pass that read it
