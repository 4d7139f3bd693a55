Integration notes
=================

``miastko_llrf`` is placed as one hard block in the strip between the
converter front end, to its north, and the cavity-loop controller, to its
south, with the link to the host at its west end. It is built with 3 harmonic
channels and seven SRAMs. These notes describe release 1.3, whose layout is
run 44's, a clean checkout of a3444ff built through the clock trunk ECO and
signed off. The measured figures (clock insertion delay, IR drop, scan chains,
antenna diodes, fill and TopMetal1 wire) come from run 44's ECO database and
sign-off. The outline is run 12's, and run 44's layout matches it. The signal
pins stand where the floorplan of run 39 puts them. Run 44's floorplan is run
39's byte for byte, and its routed pins match the pin table. The pins of the
four-channel derivative come from run 40. The sign-off figures of release 1.3
are given in *Runs*, section Run 44.

.. list-table:: Outline (run 44)
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,477.60 x 695.52 um (2.4187 mm2), origin at the south-west corner
   * - core
     - 3,437.28 x 687.96 um, from (20.16, 3.78) um
   * - signal pins
     - 168
   * - supply pins
     - ``VDD`` and ``VSS``, TopMetal1 straps
   * - layers drawn
     - Metal1 to TopMetal1
   * - TopMetal2
     - free, the block draws no shape on it

The outline is held at these figures from RTL freeze on, and *MIASTKO-LLRF
specification*, section Floorplan, derives it.

Pins
----

Every signal pin is a rectangle at the die edge, 0.2 um wide and 0.8 um deep.
Within a group the pins run in the order listed, bit 0 first, from west to east
on the north and south edges and from south to north on the west and east
edges.

.. list-table:: Signal pins (run 39)
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - position (um)
   * - north
     - Metal2
     - ``fe_sum[13:0]``, ``fe_delta[13:0]``, ``fe_valid``
     - 29
     - x = 1,585.92 to 1,653.12, between channel 1's table and the phase
       tables
   * - south
     - Metal2
     - ``drv_sample[15:0]``
     - 16
     - x = 637.44 to 673.44, below channel 0's table
   * - south
     - Metal2
     - ``drv_sample[31:16]``, ``drv_valid``
     - 17
     - x = 1,240.32 to 1,278.72, below channel 1's table
   * - south
     - Metal2
     - ``core_clk``, ``core_rst_n``
     - 2
     - x = 2,206.56 and 2,208.96, between the frequency-program banks
   * - south
     - Metal2
     - ``drv_sample[47:32]``
     - 16
     - x = 3,137.28 to 3,172.80, below channel 2's table
   * - west
     - Metal3
     - ``link_in_data[31:0]``, ``link_in_valid``, ``link_in_ready``,
       ``link_clk``, ``link_rst_n``, ``link_out_data[31:0]``,
       ``link_out_valid``, ``link_out_ready``
     - 70
     - y = 260.82 to 434.70
   * - east
     - Metal3
     - ``scan_in[k]``, ``scan_out[k]``
     - 16
     - one pair in each eighth of the edge, ``scan_out[k]`` 2.52 above
       ``scan_in[k]`` (section Scan test)
   * - east
     - Metal3
     - ``test_mode``, ``scan_en``
     - 2
     - y = 346.50 and 349.02

Release 1.2 moved the 29 north pins, the 48 drive sample pins, ``drv_valid``,
``core_clk`` and ``core_rst_n`` west by 3.84 to 15.36 um, since its channel
fences are wider (583.68 um against 576.48) and stand further west; edges,
order and layers are release 1.1's, and the west and east pins did not move. In
run 39, 18 drive sample pins of channels 0 and 2 stand 0.48 to 0.96 um further
west than in release 1.2. North and south pins lie on the 0.48 um track grid,
about 2.4 um apart on average in steps of 1.92, 2.40 and 2.88 um. West and east
pins lie at a pitch of 2.52 um. The pin-order file gives the edge, order, layer
and position of every signal pin, and the neighbours take their pin order from
it. The function of each port is given in *Interface and programming model*,
section Ports.

Four-channel derivative
~~~~~~~~~~~~~~~~~~~~~~~

``miastko_llrf_4ch`` has the ports of ``miastko_llrf`` with ``drv_sample``
64 bits wide, 184 signal pins in all, on its own outline of 3,742.08 x
748.44 um (2.8007 mm2, derived from run 40's netlist and not yet frozen). Its
pins follow the same rules, edges and layers. Its pin-order file is
``flow/pin_order_4ch.csv``, generated from its floorplan.

.. list-table:: Signal pins of the four-channel derivative (run 40)
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - position (um)
   * - north
     - Metal2
     - ``fe_sum[13:0]``, ``fe_delta[13:0]``, ``fe_valid``
     - 29
     - x = 1,439.04 to 1,506.24, between channel 1's table and the phase
       tables
   * - south
     - Metal2
     - ``drv_sample[15:0]``
     - 16
     - x = 583.68 to 620.16, below channel 0's table
   * - south
     - Metal2
     - ``drv_sample[31:16]``, ``drv_valid``
     - 17
     - x = 1,128.96 to 1,167.36, below channel 1's table
   * - south
     - Metal2
     - ``core_clk``, ``core_rst_n``
     - 2
     - x = 2,023.68 and 2,026.56, between the frequency-program banks
   * - south
     - Metal2
     - ``drv_sample[47:32]``
     - 16
     - x = 2,883.84 to 2,920.32, below channel 2's table
   * - south
     - Metal2
     - ``drv_sample[63:48]``
     - 16
     - x = 3,430.56 to 3,466.56, below channel 3's table
   * - west
     - Metal3
     - as release 1.2
     - 70
     - y = 287.28 to 461.16
   * - east
     - Metal3
     - ``scan_in[k]``, ``scan_out[k]``
     - 16
     - one pair in each eighth of the edge, from y = 48.72 to 699.72
   * - east
     - Metal3
     - ``test_mode``, ``scan_en``
     - 2
     - y = 372.96 and 375.48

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
     - held low in function

``core_clk`` enters on the south edge at x = 2,206.56 um and runs north on
Metal4 to the block's Metal5 spine at y = 384.04 um. ``link_clk`` enters on the
west edge at y = 346.50 um into a short Metal5 trunk in the link slice. The
insertion delay below runs from the clock pin, driven by a ``sg13g2_buf_2``,
to the clock pins of the registers (6,020 on ``core_clk`` and 341 on
``link_clk`` in run 44), on the extracted parasitics of each corner. A
register's delay is taken midway between its early and late arrival
(``scripts/clock_sink_spread.py`` reads the least and most from the
sign-off's timing tables).

.. list-table:: Clock insertion delay, sign-off of run 44 (ns)
   :header-rows: 1

   * - clock
     - corner
     - mode
     - least
     - mean
     - most
   * - ``core_clk``
     - slow, 1.08 V, 125 C
     - ``func``
     - 1.748
     - 1.929
     - 2.321
   * - ``core_clk``
     - slow
     - ``func_fresh``
     - 1.703
     - 1.880
     - 2.260
   * - ``core_clk``
     - typical, 1.20 V, 25 C
     - ``func``
     - 1.106
     - 1.233
     - 1.474
   * - ``core_clk``
     - fast, 1.32 V, -40 C
     - ``func``
     - 0.743
     - 0.839
     - 0.989
   * - ``link_clk``
     - slow
     - ``func``
     - 0.925
     - 0.966
     - 1.019
   * - ``link_clk``
     - slow
     - ``func_fresh``
     - 0.900
     - 0.940
     - 0.991
   * - ``link_clk``
     - typical
     - ``func``
     - 0.586
     - 0.610
     - 0.638
   * - ``link_clk``
     - fast
     - ``func``
     - 0.396
     - 0.411
     - 0.427

The port registers lie within 0.150 ns (``core_clk``, 91 registers) and
0.052 ns (``link_clk``, 311 registers) of their clock's mean at the slow
corner in ``func``. The SRAM clock pins hang on taps of their own, each behind
a delay cell, and are not counted above. On ``core_clk`` the mean at slow is
0.309 ns later than in release 1.1 (1.620 ns, run 22), mostly because of the
clock gates and the local trees of ``sg13g2_buf_4``, and 0.055 ns later than
in release 1.2 (1.874 ns, run 35). The chip balances its neighbours against
the figures above.

The two resets can be asserted and released in any order, alone or together,
provided each is held for at least 256 ns with both clocks running. After
power-up both must be asserted before the first transfer, because a core reset
alone leaves the link framing and ``link_out_valid`` in their power-up state.
The minimum length is derived in *MIASTKO-LLRF specification*, section Resets.
The block clears its FIFO pointers by counting clock cycles, so a reset held
shorter, or with a stopped clock, can leave a FIFO with a stale word. No port
of the block takes or offers a transfer while the logic behind it is in reset.
After a core reset ``drv_valid`` rises in core cycle 11.

Power
-----

The block has one supply, ``VDD`` at 1.20 V nominal, and ``VSS``. Its supply
pins are its TopMetal1 straps, 2.2 um wide, vertical, over the full height of
the core. Each net has a strap every 75.6 um, with the ``VSS`` straps centred
at x = 33.76 um plus a multiple of 75.6 um (46 straps) and the ``VDD`` straps
37.8 um east of them (45 straps). TopMetal2 carries no shape of the block and
belongs to the chip grid. The chip's horizontal TopMetal2 straps cross the
block's straps and join them by vias at each crossing.

The block's IR analysis assumes chip TopMetal2 straps at a 75 um pitch for each
net, with a feed point at every crossing. The chip's ``VDD`` straps are taken
at 18.75 um plus a multiple of 75 um from the block's south edge and its
``VSS`` straps 37.5 um above them. That gives 9 rows of crossings, 405
feed points on ``VDD`` and 414 on ``VSS``, which are generated from the
floorplan (``make power-sources``). The sign-off of run 44 fed its IR
analysis at exactly these points.

.. list-table:: Static IR drop, sign-off of run 44, workload power at the typical corner (50.02 mW)
   :header-rows: 1

   * - rail
     - feed points
     - worst drop from the feed points
     - at (um)
     - block's share of 2%
   * - ``VDD``
     - 405, on the 45 straps at y = 18.75 to 618.75 um
     - 0.99 mV (0.083%)
     - (1,198.3, 385.6), a clock trunk antenna diode
     - 0.5% (6 mV)
   * - ``VSS``
     - 414, on the 46 straps at y = 56.25 to 656.25 um
     - 1.55 mV (0.129%)
     - (999.2, 570.4), a local clock tree buffer (``sg13g2_buf_4``) behind
       the vector unit's clock gate
     - 0.5% (6 mV)

Timing
------

The block is signed off flat on its extracted layout, in the modes ``func``,
``func_fresh``, ``shift`` and ``shift_fresh``, setup at the slow corner
(1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C). The late derate on
cells is 1.11 in the aged modes (5% OCV plus 6% aging) and 1.05 in the fresh
ones, with 0.95 early and 5% on nets both ways. The tightening script that
applies the derate, the transition limits and the trunk rule ships with the
block, and the chip must apply the same script.

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - ports
     - clock
     - delay outside, max
     - delay outside, min
   * - ``fe_sum``, ``fe_delta``, ``fe_valid``
     - ``core_clk``
     - 3.5 ns input
     - 0 ns
   * - ``drv_sample``, ``drv_valid``
     - ``core_clk``
     - 3.9 ns output
     - 0 ns
   * - ``link_in_*``, ``link_out_*``
     - ``link_clk``
     - 8.0 ns each way
     - 0 ns
   * - ``scan_in``, ``scan_out``
     - each chain's clock
     - a quarter of the period each way, 10 ns in shift
     - 0 ns
   * - ``core_rst_n``, ``link_rst_n``
     -
     - asynchronous
     -
   * - ``test_mode``
     -
     - static
     -

Every budget counts from the mean clock arrival at the block's registers, with
a ``sg13g2_buf_2`` driver and a 20 fF load on every port. The chip must clock
the front end and the cavity-loop controller so that their registers stand
within these budgets of the block's arrival, which includes the insertion
delay given above. The link partner is clocked by ``link_clk``. The budgets
inside the block are derived in *MIASTKO-LLRF specification*, section
Interfaces and timing budgets.

The Liberty views serve chip planning and the chip's first timing. They give
the ports' timing at one corner each, and cannot show hold inside the block,
the block's clock tree against the chip's under OCV, or the paths that cross
the boundary with their real wires. For its sign-off the chip therefore times
the block flat, from the final netlist and the SPEF at max and min RC, with the
SDC of each mode.

Each setup and hold figure of the Liberty views agrees within 20 ps with flat
timing of the final netlist and the same corner's SPEF under the mode's
derates (``make view-checks``). The models carry the cell derates of their mode
(0.95 early, 1.11 late aged, 1.05 late fresh) through scaled library copies;
the 5% net derate is not in them. The views are written from constraints
without a driving cell on the ports, so the chip's own drivers add to the
arcs. ``make view-checks`` also holds the LEF's outline, pin names, layers and
places to the GDS and to the pin-order file.

Hand-off views
--------------

``make views`` builds the views into ``build/eco/views`` from the final
database, which from release 1.1 is the clock trunk ECO's (specification,
section Clock trunk ECO), and the sign-off's extracted corners.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed layout, filler cells included
   * - LEF
     - the abstract: outline, pins with their layers, obstructions clear of
       the pins, and the antenna figures of every signal pin
   * - Liberty
     - slow corner aged and fresh, typical corner, fast corner
   * - netlists
     - after scan stitching, and final with the clock tree and repair
   * - SPEF
     - max RC at the slow corner and min RC at the fast corner
   * - SDC
     - ``func``, ``func_fresh``, ``shift`` and ``shift_fresh``, as the chip
       applies them
   * - scan chains
     - each chain's flip-flops in shift order, traced through the routed
       database
   * - pin order
     - edge, order, layer and position of every signal pin, from the routed
       pins
   * - trunk report
     - every clock trunk net with its layers and width, measured on the
       routed design
   * - transition results
     - pins against the 0.6 ns data and 0.3 ns clock limits at each corner

Scan test
---------

Scan test runs with ``test_mode`` high throughout. During shift ``scan_en`` is
high, both clocks run at 25 MHz, and the tester holds ``core_rst_n`` and
``link_rst_n`` high. In test mode the reset synchronizers and the reset copies
pass the pin resets straight through, so a reset pulse during shift would clear
the chains. Clock gates pass the clock while ``test_mode`` is high. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table:: Scan chains (run 44)
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - ``scan_in`` at y (um)
     - ``scan_out`` at y (um)
   * - 0
     - ``core_clk``
     - 857
     - 45.36
     - 47.88
   * - 1
     - ``core_clk``
     - 857
     - 131.46
     - 133.98
   * - 2
     - ``core_clk``
     - 856
     - 217.56
     - 220.08
   * - 3
     - ``core_clk``
     - 857
     - 303.66
     - 306.18
   * - 4
     - ``core_clk``
     - 856
     - 389.34
     - 391.86
   * - 5
     - ``core_clk``
     - 857
     - 475.44
     - 477.96
   * - 6
     - ``core_clk``
     - 856
     - 561.54
     - 564.06
   * - 7
     - ``link_clk``
     - 341
     - 647.64
     - 650.16

The chains hold all 6,361 flip-flops. The scan shift simulation of the final
netlist passes through all eight chains in run 44.

Antennas, fill and density
--------------------------

The block meets the kit's antenna rules on its own routing, with 1,562
``sg13g2_antennanp`` diodes (run 44 sign-off, no net or pin over a rule). The
LEF gives, for every signal pin, the gate area and the diffusion area that its
net reaches inside the block, so the chip's antenna check covers the wires that
the chip adds to each net crossing the block's edge. No diode of the block is
on the net of a signal pin in run 44, so an input pin presents gate area alone
(0.109 to 1.451 um2, the most on the two clock pins) and an output pin the
0.709 um2 diffusion area of its driver. A diode that the chip's check asks for goes
on the chip's side of the pin.

The only fill that the block draws is filler cells, ``sg13g2_fill_1`` and
``sg13g2_fill_2`` (16,762 and 199,856 in run 44), in the rows that logic leaves
free. It draws no decap cells and no metal, active or poly fill. The kit's
density rules are not part of the block's DRC run, which in run 44 passes the
kit's main and extra rules with density left out and with the SRAMs, the kit's
own macros, not checked inside.

Requirements on the chip over the block
---------------------------------------

The chip must meet the following over the block's outline.

* The chip must run the kit's density rules (Activ, GatPoly, Metal1 to Metal5,
  TopMetal1 and TopMetal2, over the whole chip and in windows) across the
  block's area, and add the metal, active and poly fill that they need there.
  Fill inside the outline adds capacitance that the block's SPEF does not
  hold, so the chip's flat timing of the block must use parasitics extracted
  with that fill.
* The specification's IR limit of 2% per rail (24 mV at 1.20 V) covers the
  drops of both levels, which add. The block's share is 0.5% (6 mV) per rail,
  its drop from the feed points to its cells, which the block's sign-off holds
  as a goal. In run 44 it is 0.99 mV (0.08%) on ``VDD`` and 1.55 mV (0.13%) on
  ``VSS``. The chip's share is the other 1.5% (18 mV) per rail, and the
  chip's own drop from its supply to the feed points must stay within it.
* The block's figures assume a chip strap on TopMetal2 at every feed point of
  section Power, joined to the block's TopMetal1 strap by a via at each
  crossing. With fewer or sparser chip straps the block's IR analysis must be
  run again at the chip's pitch.
* The block draws Metal1 to TopMetal1 and nothing above. TopMetal1 carries its
  supply straps and 1,188 um of signal wire (run 44), and the LEF blocks TopMetal1
  over the whole outline except at the straps. The GDS and the LEF hold no
  shape on TopVia2 or TopMetal2, so TopMetal2 over the block is free to the
  chip for its grid and its own routing.

Left to the chip
----------------

* The pad ring, bumps and the chip grid on TopMetal2, with the chip's share of
  the IR limit.
* Clock sources and distribution up to the block's pins, and the balance of
  the neighbours' clocks against the block's insertion delay.
* Reset generation at the minimum length with both clocks running, both
  resets asserted after power-up, in either order, before the first transfer,
  and the release of the neighbours.
* ``test_mode`` and ``scan_en`` held low in function, tester access to the
  scan ports, and the test patterns.
* The antenna check of the nets that cross the block's edge, with the figures
  of the LEF.
* Routing over the block, where only TopMetal2 is free, beside the chip grid.
* Fill, density, the seal ring and chip DRC and LVS.
* The tightening script in the chip's own timing.
* A host that keeps the link rules of *Interface and programming model*: a
  B-train packet of two words, and at most 4 reads whose status packets it
  has not taken.
* A signal to the host of every core reset, which the link does not show. The
  host then stops counting the reads that the reset lost, and takes a status
  packet padded with ``0x00000000`` as carrying no register value.
