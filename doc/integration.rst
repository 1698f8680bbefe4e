Segment finder integration notes
================================

``segfind`` is a hard block of about 50,000 logic cells and 12 SRAM macros in IHP SG13G2. It sits in a
4:1 strip between the TDC collector (south) and the link block (north), with the clock block and
the slow-control hub reached over its west edge. These notes say what the chip must provide and
what it gets back. The ports and registers are specified in the segment finder interface note.

Views
-----

The hand-off views will come from the routed database of run r06 and its successors. The Makefile
target that writes them is still to be written, so the table below lists what will be handed over.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - segfind.gds
     - layout, merged with the kit's cells and macros
   * - segfind.lef
     - abstract for placement and routing at the chip
   * - segfind_slow.lib, segfind_fast.lib
     - timing views, one corner per session
   * - segfind.v
     - final netlist
   * - segfind_slow.spef, segfind_fast.spef
     - parasitics of the routed block
   * - segfind_func.sdc, segfind_shift.sdc
     - constraints by mode

Pins
----

Hit pins of layer L sit on the south edge below that layer's hit bank, in the order of the layers
from west to east. Segment pins sit on the north edge above the centre of the strip. Clock, reset,
crossing, AHB and scan pins sit on the west edge, core_clk at its middle. The pin order written by
``flow/pins.tcl`` is the one agreed with both neighbours, and the final revision keeps it exactly.

Clocks and resets
-----------------

* core_clk is 120 MHz, three times the bunch clock, from the clock block. fabric_clk is 40 MHz
  from the slow-control hub and asynchronous to it. Both run at 25 MHz in scan shift.
* core_rst_n is synchronous to core_clk and must be held low for at least 24 core cycles.
  fabric_rst_n (HRESETn) is synchronous to fabric_clk and must be held low for at least 4 fabric
  cycles. Either may be applied alone.
* After a core reset the block clears its hit banks for 520 cycles and accepts no hit before then.
  The gain tables are SRAM and keep their contents, so they must be written after power-up with
  every lane disabled.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget
   * - hit_*
     - south
     - input 2.9 ns on core_clk
   * - seg_*
     - north
     - output 3.3 ns on core_clk
   * - bx_*, core_rst_n
     - west
     - input 3.75 ns on core_clk
   * - ahb_*, fabric_rst_n
     - west
     - 13.75 ns in and out on fabric_clk

Budgets count from the mean clock arrival at the block's registers. Every port is timed with a
sg13g2_buf_4 driver and 10 fF of load, 25 fF on the AHB and fabric reset ports.

Power
-----

The block's supply pins are its TopMetal1 straps, 4 um wide, running north to south at a pitch
of 40 um per net. The chip's TopMetal2 grid lands on them. TopMetal2 belongs to the chip and the
block draws nothing on it. The static drop limit of 3% per rail is shared between the chip's grid
and the block's, because their drops add.

The block's own drop is judged with feed points that stand for the chip's grid. We take its
TopMetal2 straps to run east to west, a VDD and a VSS strap in every 200 um of height (VDD at 75 um
above the core's south edge, VSS at 175 um), each joined by a via array to every TopMetal1 strap of
its net that it crosses. That gives five VDD and four VSS landing rows on 96 and 97 straps, written
into the sign-off configuration from the floorplan (``make power-sources``). A chip grid with
fewer landings raises the block's share of the drop, so the integrator must land at least these.
