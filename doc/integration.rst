Integration notes
=================

``miastko_llrf`` is placed as one hard block in the strip between the
converter front end, to its north, and the cavity-loop controller, to its
south, with the link to the host at its west end. Its outline is a 5:1
rectangle of about 3,310 x 662 um at 4 channels, with 184 signal pins. The
outline is an estimate until the first layout, and *MIASTKO-LLRF
specification*, section Floorplan, derives it for 3 to 5 channels.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - place
   * - north
     - ``fe_sum[13:0]``, ``fe_delta[13:0]``, ``fe_valid``
     - 29
     - grouped in the gap west of the phase tables, near the middle of the
       strip
   * - south
     - ``drv_sample[16*NUM_CHANNELS-1:0]``
     - 16 a channel
     - channel k's bits ``16k+15:16k`` below channel k's slice
   * - south, middle
     - ``core_clk``, ``core_rst_n``, ``drv_valid``
     - 3
     - between the frequency-program banks
   * - west
     - ``link_clk``, ``link_rst_n``, ``link_in_data[31:0]``,
       ``link_in_valid``, ``link_in_ready``, ``link_out_data[31:0]``,
       ``link_out_valid``, ``link_out_ready``
     - 70
     - along the west edge
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - along the east edge
   * - top
     - ``VDD``, ``VSS``
     -
     - TopMetal1 straps over the whole block

The pin-order file, generated with the layout, gives the edge, order, layer and
position of every signal pin, and the neighbours take their pin order from it.
The function of each port is given in *Interface and programming model*,
section Ports.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - the chip supplies
   * - ``core_clk``
     - 115 MHz (8.695 ns) in function, 25 MHz (40 ns) in scan shift
   * - ``link_clk``
     - 62.5 MHz (16.0 ns), asynchronous to ``core_clk``, in function, and
       25 MHz in scan shift
   * - ``core_rst_n``, ``link_rst_n``
     - active low, asynchronous, each held low for at least 256 ns, alone or
       together, with both clocks running through the whole reset
   * - ``test_mode``, ``scan_en``
     - held low in function, high only in scan test
   * - ``scan_in``
     - driven by the tester in scan test, with both resets held inactive
       during shift

The minimum reset length is derived in *MIASTKO-LLRF specification*, section
Resets. Both clocks must run during a reset, because the block clears its FIFO
pointers by counting clock cycles. A reset held shorter, or with a stopped
clock, can leave a FIFO with a stale word. No port of the block takes or
offers a transfer while the logic behind it is in reset. After a core reset
``drv_valid`` rises in core cycle 11.

Power
-----

The block has one supply, ``VDD`` at 1.20 V nominal, and ``VSS``. Its supply
pins are its TopMetal1 straps, vertical, at 75 um a net over the whole block.
TopMetal2 carries no shape of the block and belongs to the chip grid. The
chip's horizontal TopMetal2 straps cross the block's TopMetal1 straps and join
them by vias at each crossing.

The block's IR analysis assumes chip TopMetal2 straps at a 75 um pitch for each
net, with a feed point at every crossing. The ``VDD`` straps are taken at
18.75 um plus a multiple of 75 um from the block's south edge and the ``VSS``
straps 37.5 um above them, which gives 405 feed points on each net. The points
are generated from the floorplan (``make power-sources``). The static IR limit is 2% per rail, and since the
drops of the two levels add, the limit is shared out between them. The block's
share is its limit of 2%, from the crossings down to its cells. The chip's
drop up to the crossings is the chip's share and adds to it. With a sparser
chip grid the block's analysis must be run again at the chip's pitch.

Timing
------

The block is signed off flat on its extracted layout, in the modes
``func``, ``func_fresh``, ``shift`` and ``shift_fresh``, setup at the slow
corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C). The late
derate on cells is 1.11 in the aged modes (5% OCV plus 6% aging) and 1.05 in
the fresh ones, with 0.95 early and 5% on nets both ways. The tightening script
that applies the derate, the transition limits and the trunk rule ships with the
block, and the chip must apply the same script.

The port budgets are given in *MIASTKO-LLRF specification*, section Interfaces
and timing budgets. They count from the mean clock arrival at the block's
registers, with a ``sg13g2_buf_2`` driver and a 20 fF load on every port. The
chip must clock the front end and the cavity-loop controller so that their
registers stand within these budgets of the block's arrival, which
includes the block's clock insertion delay. The link partner is clocked by ``link_clk``.

The hand-off holds the routed GDS, the LEF abstract, the pin-order file,
Liberty views at the slow, typical and fast corners (each written in a separate
session, so that one corner's delays do not enter another's view), the
scan-inserted netlist, SPEF for each corner and the SDC of each mode. The
Liberty views serve chip planning. For the chip's sign-off the block is timed
flat, from its netlist and SPEF, because an abstract hides hold inside the
block.

Left to the chip
----------------

* The pad ring, bumps and the chip grid on TopMetal2, with the chip's share of
  the IR limit.
* Clock sources and distribution up to the block's pins, and the balance of
  the neighbours' clocks against the block's insertion delay.
* Reset generation at the minimum length with both clocks running, and the
  release of the neighbours.
* ``test_mode`` and ``scan_en`` held low in function, and tester access to the
  scan ports.
* Antenna protection on nets that cross the block's edge, because the abstract
  carries no antenna values. A diode beside each block input and beside each
  gate that a block output drives serves.
* Routing over the block, where only TopMetal2 is free, beside the chip grid.
* Fill, density, the seal ring and chip DRC and LVS.
* A host that keeps the link rules of *Interface and programming model*: a
  B-train packet of two words, and at most 4 reads whose status packets it
  has not taken.
