MIASTKO-LLRF specification
==========================

``miastko_llrf`` is the digital beam control of the synchrotron RF controller
ASIC. It is one flat block in IHP SG13G2, qualified for 20 years at 125 C, with
a core clock of 115 MHz, a link clock of 62.5 MHz and ``NUM_CHANNELS`` harmonic
channels (3 to 5, built at 3). The ports, packets, registers, arithmetic and
cycle timing are given in *Interface and programming model*, and the unit
boundaries and signal names in *Unit interfaces*. This document gives the
structure that implements them, with its floorplan, clocking and budgets.

Operation
---------

In normal operation the host loads the tables and registers over the link and
then streams B-train samples and timing events. The frequency program turns
each B-field sample into a 48-bit revolution-frequency word by linear
interpolation between two breakpoints of the active bank. The master
synthesizer adds that word and the loop correction into its 48-bit phase
accumulator once a core cycle. A second accumulator holds the reference phase
that the timing system loads and steers by events.

The top 32 bits of the master phase are broadcast along the strip. Each channel
multiplies the phase by its harmonic number, adds its offset, reads sine and
cosine together from its quarter-wave table, interpolates each with the other as
its slope, and delivers one 16-bit drive sample per cycle on the south edge.
Each channel also demodulates the beam sum at its harmonic and integrates I and
Q over each 128-cycle frame.

At a frame boundary the frame strobe, which travels with its sample, dumps the
I/Q pairs of all channels into holding registers a few cycles into the next
frame. The vectoring unit turns the loop channel's pair into a beam phase first,
in about 21 cycles, and the other channels after it at the same rate. The loop controller starts as soon as the loop channel's phase is out.
It runs the phase, synchro and radial loops on one shared multiply-accumulate,
with the radial error from the radial detector's frame sums, and the correction
takes effect one frame after the frame it was measured in, so the loops update
every 128 cycles.

The sequencer steps through the records of the active phase table. At a frame
boundary it issues a switch strobe with the new harmonic number and offset of
each channel, and all channels change on the same sample with the phase kept
continuous.

Units
-----

Estimates count each multiplier as an array of gates, because the kit has no
adder cell, and are before scan. The measured totals come from the flow's
synthesis report (``flow/unit_cells.py``), and ``runs/synth_units.txt`` gives
them by unit at 3 channels. A harmonic channel measures about 10,300 cells
against the estimate of 6,500, mostly in its four multipliers.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - slice
     - function
     - cells
   * - link receive and transmit
     - ``link_port``
     - link
     - link
     - valid/ready in each direction, packet framing
     - 600
   * - clock-domain FIFOs
     - ``cdc_fifo`` (two)
     - both
     - link
     - Gray-pointer FIFOs of 8 words of 33 bits, one each way
     - 1,100
   * - packet decoder and registers
     - ``cfg_regs``
     - core
     - link
     - register writes and reads, read queue, status packets, table-load routing, events
     - 2,500
   * - frequency program
     - ``freq_program``
     - core
     - centre
     - B-field indexing and interpolation to the frequency word
     - 2,500
   * - master synthesizer
     - ``master_synth``
     - core
     - centre
     - master and reference accumulators, frame count
     - 900
   * - sequencer
     - ``sequencer``
     - core
     - centre
     - phase-table steps, ratio and offset preload, switch strobe
     - 900
   * - phase bus
     - ``phase_bus``
     - core
     - centre
     - root register of the broadcast
     - 400
   * - harmonic channel
     - ``harmonic_channel`` (one per channel)
     - core
     - its channel
     - phase multiply, table read, interpolation, drive, demodulation, I/Q integration
     - 6,500 each
   * - radial detector
     - ``radial_detector``
     - core
     - centre
     - frame sums of delta times sum and of sum squared
     - 2,200
   * - vectoring unit
     - ``vector_unit``
     - core
     - centre
     - shared iterative CORDIC
     - 1,600
   * - loop controller
     - ``loop_ctrl``
     - core
     - centre
     - three PI loops on one multiply-accumulate
     - 2,500
   * - total, estimated
     -
     -
     -
     - at 3, 4 and 5 channels
     - 34,700, 41,200 and 47,700
   * - total, measured at the first synthesis
     -
     -
     -
     - at 3 and 4 channels, buffers and ties aside
     - 51,361 and 60,552

The cell area at 4 channels is estimated at 650,000 um2 (about 15.8 um2 a
cell). SRAMs, clock gates and synchronizers stand behind the wrappers of
*Unit interfaces*.

The channel count was planned at 4, which gives the eight SRAMs of the
statement of work, and is set within 3 to 5 to come nearest 33,000 cells. The
first synthesis measured 60,552 logic cells at 4 channels and 51,361 at 3, so
the block is built with 3 channels and seven SRAMs. No accepted count comes
near 33,000 cells. The floorplan, pin list and scan chains follow
``NUM_CHANNELS``.

Channel pipeline
----------------

Cycle 0 is the cycle in which the master accumulator takes a new value.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - content
     - switch
   * - 0
     - ``master_synth``
     - master phase, 48 bits, top 32 broadcast
     - strobe issued with the sample that opens the frame
   * - 1
     - phase bus root
     - master phase, switch strobe, frame strobe, beam sum
     -
   * - 2
     - channel input
     - the same, one register set per channel
     -
   * - 3
     - difference
     - master phase less the base master phase M
     - M takes the previous sample's master phase
   * - 4
     - multiply 1
     - partial products of h times the difference
     - h takes the new harmonic number
   * - 5
     - multiply 2
     - product modulo 2^32
     -
   * - 6
     - channel phase
     - product plus base phase and offset, bits 29:22 address the table
     - P takes the previous phase less the old offset, then the new offset
   * - 7
     - SRAM
     - address sampled
     -
   * - 8
     - table data
     - SRAM output, registered with no logic in between
     -
   * - 9
     - interpolation 1
     - fraction times sine and fraction times cosine
     -
   * - 10
     - interpolation 2
     - interpolated sine and cosine, quadrant swap and sign
     -
   * - 11
     - drive
     - drive sample, placed on the south edge
     -

The latency from master phase to drive register is 11 cycles on every channel,
against the limit of 12. Every channel is the same module behind the same
number of broadcast registers, so the latency and the switch cycle are equal
by construction. The rebase bypasses the channel-phase register into itself
for the previous sample's phase. Demodulation takes the sine and cosine of
cycle 10 against the beam sum delayed to line up with them.

Synthesis keeps ``harmonic_channel`` as a separate hierarchy. Flat synthesis
merges the equal input registers of the channels into one set, which would then
serve the whole strip from one place.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
     - place
   * - quarter-wave table
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - one per channel
     - 416.64 x 118.78
     - north edge of its channel slice, R0
   * - phase table
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2
     - 416.64 x 118.78
     - north edge of the centre slice, side by side, R0
   * - frequency program
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2
     - 416.64 x 191.34
     - south edge of the centre slice, side by side, MX

A 256x32 covers 49,488 um2 and a 512x32 covers 79,720 um2. The SRAMs cover
406,882, 456,371 and 505,859 um2 at 3, 4 and 5 channels.

In the kit's LEF all signal pins of both macros lie on the south edge in R0,
on Metal2 between y = 0 and 0.26 um. ``A_CLK`` is at x = 202.5 um, close to the
middle, the address and control pins lie between x = 192 and 225 um, and the
data pins spread over the full width. The supplies ``VDD!``, ``VDDARRAY!`` and
``VSS!`` run upright on Metal4 across the macro. The pins therefore face south
in R0 and north in MX, towards the logic each macro serves. The register that
takes ``A_DOUT`` sits in a row along the pin edge.

The wrappers tie ``A_DLY`` high, tie the BIST inputs off and set the bit mask to
all ones. The kit's fast SRAM view is characterized at -55 C against -40 C for
the cells, and it is used as it is.

Ping-pong banks
~~~~~~~~~~~~~~~

The frequency-program banks and the phase-table banks each form a pair with an
active and a shadow bank, selected by one bank bit per pair. Table loads address
the shadow only. ``COMMIT`` sets a pair's committed flag, and a
machine-cycle-start event swaps each committed pair. The frequency program
takes its swap between two interpolations, not between the two reads of
one. The sequencer restarts from record 0 of the bank that is active after the
event, at each event, whether or not its pair swapped. The rules as seen at the
ports are in *Interface and programming model*, section Ping-pong banks.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional period
     - shift period
     - logic
   * - core
     - ``core_clk``
     - 8.695 ns
     - 40 ns
     - all but the link side
   * - link
     - ``link_clk``
     - 16.0 ns
     - 40 ns
     - ``link_port`` and the link sides of both FIFOs

The clocks are asynchronous. Only the two FIFOs and the reset copies cross
between them. A FIFO pointer crosses in Gray code through a ``sync_2ff``, and
the FIFO word is read only behind the synchronized pointer. Clock gates
(``clock_gate``) serve register groups that change once a frame or on a
register write.

Resets
------

Each pin reset is asserted asynchronously in its own domain and released there
through ``reset_sync`` after two edges. Its copy in the other domain passes a
``sync_2ff``, so that both its assertion and its release fall on that domain's
clock edges. While ``test_mode`` is high, the synchronizers and the copies pass
the pin reset straight through.

A reset of either domain empties both FIFOs. A pointer that jumps back to zero
must never reach a side that is still reading or writing, because that side
would then act on a stale word. The running domain therefore stops first and
the pointers clear after, in this order:

1. The resetting domain stops at once. Its FIFO sides neither push nor pop, and
   its ports accept nothing.
2. The copy reaches the running domain within three of that domain's periods.
   From that edge the running side neither pushes nor pops, and on a link reset
   ``cfg_regs`` clears its packet parser.
3. One cycle later the running side clears its pointers and its synchronized
   copies of the far pointers, and holds them clear while the copy is asserted.
4. The resetting side clears its pointers a fixed number K of its own cycles
   after its reset asserts, and holds them clear until its release. K must be
   large enough that (K - 1) of its periods cover the copy's three periods
   in the running domain, so that the clear comes after the running side's
   last access.
5. After the release both sides start from empty FIFOs, in either order.

On a core reset alone ``link_port`` keeps its word counts, so the framing of
the link survives, as *Interface and programming model* states in section
Clocks and resets.

The minimum length follows from this order, with Tc = 8.695 ns, Tl = 16.0 ns
and two-flop synchronizers.

.. list-table::
   :header-rows: 1

   * - step
     - link reset alone
     - core reset alone
   * - copy asserted in the running domain, at most
     - 3 Tc = 26.1 ns
     - 3 Tl = 48.0 ns
   * - running side's pointers cleared, at most
     - 4 Tc = 34.8 ns
     - 4 Tl = 64.0 ns
   * - K, the smallest with (K - 1) periods at least the copy time
     - 3 link cycles
     - 7 core cycles
   * - resetting side's pointers cleared, at most
     - 3 Tl = 48.0 ns
     - 7 Tc = 60.9 ns
   * - shortest reset that holds both clears
     - 48.0 ns
     - 60.9 ns

The resetting domain is released more than one of its periods after the pin
rises, so the running side's clear at 64.0 ns falls inside any core reset of
55.3 ns or more. Both resets together need no more than the longer of the two.

The minimum length of 256 ns, given in *Interface and programming model*, is
16.0 link periods and 29.4 core periods. It holds either clear with a margin of
about four. The counts K in the RTL are the design's and are to be confirmed
against this table. Any count from 3 to 16 link cycles, and from 7 to 29 core
cycles, keeps its clear inside a reset of 256 ns. Both clocks must run during a
reset, because the counts and the copies are clocked.

The core pipelines and registers clear asynchronously with the core reset, and
SRAM contents are kept. ``drv_valid`` and both link valid and ready outputs are
low while the logic behind them is in reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
     - late derate on cells
   * - ``func``
     - 8.695 ns and 16.0 ns
     - ``test_mode`` and ``scan_en`` low
     - 1.11
   * - ``func_fresh``
     - 8.695 ns and 16.0 ns
     - ``test_mode`` and ``scan_en`` low
     - 1.05
   * - ``shift``
     - 40 ns on both
     - ``test_mode`` and ``scan_en`` high
     - 1.11
   * - ``shift_fresh``
     - 40 ns on both
     - ``test_mode`` and ``scan_en`` high
     - 1.05

The late derate of 1.11 is 5% OCV plus 6% aging, on all cell delays, SRAMs
included. The early derate on cells is 0.95 and nets take 5% both ways. Setup
is checked at the slow corner (1.08 V, 125 C) and hold at the fast corner
(1.32 V, -40 C), in every mode. Setup uncertainty is 0.26 ns and hold
uncertainty 0.05 ns.

The tightening script is applied at build time on top of the kit. It adds the
aging derate, the transition limits of 0.6 ns on data nets and 0.3 ns on clock
nets, and the trunk rule. The trunk rule is a non-default rule of 0.40 um width
and 0.42 um spacing, twice the kit's minimum on Metal4 and Metal5, with trunk
nets restricted to those two layers apart from the via stacks to their pins.

Interfaces and timing budgets
-----------------------------

The port list is in *Interface and programming model*, section Ports.
Channel k drives ``drv_sample[16k+15:16k]``. Every port budget counts from the
mean clock arrival at the block's registers, with a ``sg13g2_buf_2`` driver
and a 20 fF load on each port.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside, max
     - inside for setup
     - port register
   * - ``fe_sum``, ``fe_delta``, ``fe_valid``
     - north
     - ``core_clk``
     - 3.5 ns input
     - 8.695 - 3.5 - 0.26 = 4.935 ns
     - front-end input register beside the pins
   * - ``drv_sample``, ``drv_valid``
     - south
     - ``core_clk``
     - 3.9 ns output
     - 8.695 - 3.9 - 0.26 = 4.535 ns
     - drive register on the south edge below its channel
   * - ``link_in_*``, ``link_out_*``
     - west
     - ``link_clk``
     - 8.0 ns each way
     - 16.0 - 8.0 - 0.26 = 7.74 ns
     - ``link_port`` registers at the west edge
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - east
     - both, shift
     - 10 ns each way (25%)
     - 40 - 10 - 0.26 = 29.74 ns
     - first and last flop of each chain
   * - ``core_rst_n``, ``link_rst_n``
     - south, west
     -
     - asynchronous
     -
     - reset synchronizers
   * - ``test_mode``
     - east
     -
     - static
     -
     -

The minimum delay outside is 0 ns on all timed ports, so hold is repaired at
the fast corner against 0.05 ns of uncertainty. The inside budget covers the
port buffer, the wire and the register's setup or clock-to-output. The
front-end and drive registers stand at their pins and are clocked at the same
tree depth as the rest, so that their arrival stays within the port-skew window
around the mean. The link scan chain runs from the east edge to the west end
and back, which costs nothing at 40 ns.

Inside the block the tightest paths are the SRAM read (section SRAM read
budget), the master accumulator, a single 48-bit adder loop in one cycle, and
the broadcast hop from the phase bus root to the channel inputs, which is one
cycle long and up to 1.65 mm at 5 channels (section Floorplan). The long
broadcast nets carry about 50 common bits and 24 bits a channel, and the data
transition limit of 0.6 ns fills them with buffers.

Floorplan
---------

The block is a 5:1 rectangle with its long edges north and south. Its core is
sized at 52% utilization, counted as cell area plus macro area over core area,
as ``initialize_floorplan -utilization`` counts it. The die adds 4 um north and
south and 20 um west and east, which keeps it at 5:1 as well.

Core area is (cells + SRAM) / 0.52, the width is the square root of five times
the area, and the height is a fifth of the width, rounded to whole rows of
3.78 um and sites of 0.48 um. The cell area at 3 and 5 channels moves by one
channel's share, 6,500 of 41,200 cells.

.. list-table::
   :header-rows: 1

   * - channels
     - cells (um2, estimate)
     - SRAM (um2)
     - sum / 0.52 (um2)
     - core, width x height (um)
     - rows
     - utilization
     - die (um)
   * - 3
     - 547,000
     - 406,900
     - 1,835,000
     - 3,024.00 x 604.80
     - 160
     - 52.2%
     - 3,064.0 x 612.8
   * - 4
     - 650,000
     - 456,400
     - 2,128,000
     - 3,269.76 x 653.94
     - 173
     - 51.7%
     - 3,309.8 x 661.9
   * - 5
     - 753,000
     - 505,900
     - 2,420,000
     - 3,477.60 x 695.52
     - 184
     - 52.0%
     - 3,517.6 x 703.5

From west to east the strip holds the link slice, the channels west of the
centre, the centre slice and the other channels. The centre slice follows
channel 1 at 3 and 4 channels and channel 2 at 5. Each quarter-wave table sits
at the north edge of its channel slice, centred in it. The two phase tables sit
side by side at the north edge of the centre slice, and the two
frequency-program banks side by side at its south edge, each pair centred with
40 um between its macros and with each bank directly below a phase table. The
band between the north and south rows holds the master, frequency program
logic, sequencer, phase bus root, radial detector, vectoring unit and loop
controller.

Each macro reserves its outline plus a 40 um halo on its pin side and 20 um on
each flank, so neighbouring macros stand at least 40 um apart. That is
456.64 x 158.78 um for a 256x32 and 456.64 x 231.34 um for a 512x32. The rest of
the core is shared at one logic density, the cell area over the free area, and
each slice is as wide as its reservations plus its logic at that density. A
channel slice is not narrower than its table's reservation of 456.64 um. At 5
channels that bound holds, and the link and centre slices share what is left.

.. list-table:: Slice widths from west to east (um)
   :header-rows: 1

   * - channels
     - link
     - each channel
     - centre
     - order
     - logic density
   * - 3
     - 251.2
     - 508.6
     - 1,247.0
     - link, 0, 1, centre, 2
     - 43.6%
   * - 4
     - 232.6
     - 470.8
     - 1,154.0
     - link, 0, 1, centre, 2, 3
     - 43.6%
   * - 5
     - 188.5
     - 456.6
     - 1,005.9
     - link, 0, 1, 2, centre, 3, 4
     - 41.8% in channels, 50.5% elsewhere

At 4 channels, for example, the free area is 2,138,200 - 646,300 = 1,491,900
um2 and the density 650,000 / 1,491,900 = 43.6%. A channel slice is then
(72,505 + 102,549 / 0.4357) / 653.94 = 470.8 um wide. The centre holds 11,000
cells in 1,154.0 um. At a width of 913 um, the least its macros allow, those
cells would fill the free area between and beside the macros to 72% before scan
and the clock tree, which is why the centre is wider than its macros.

.. list-table:: Heights and distances (um)
   :header-rows: 1

   * - channels
     - centre band
     - logic below a table
     - spine above the south edge
     - longest broadcast hop
     - front-end pin gap
   * - 3
     - 214.7
     - 446.0
     - 338.7
     - 1,386
     - 232.8
   * - 4
     - 263.8
     - 495.2
     - 363.2
     - 1,283
     - 167.4
   * - 5
     - 305.4
     - 536.7
     - 384.0
     - 1,645
     - 86.3

The centre band is the height less both SRAM rows and their halos
(H - 158.78 - 231.34). The broadcast hop runs from the middle of the centre
slice to the middle of the farthest channel slice. The front-end pins sit on
the north edge in the gap between the table of the last channel west of the
centre and the phase tables, so the beam samples enter near the phase bus root.
The drive pins of each channel sit on the south edge below its slice.

Each harmonic channel is kept in its slice by a region. The 40 um gaps between
macros are left open for routing.

Clock plan
----------

The core clock enters at the south edge in the 40 um gap between the
frequency-program banks, at the middle of the centre slice. That is 116 um east
of the core's middle at 4 channels, and 380 um and 323 um east of it at 3 and 5.
The entry runs north on Metal4 to the spine.

The spine is a horizontal Metal5 trunk along the middle of the logic band, at
the height given in the floorplan table. It runs west into the link slice,
whose ``cfg_regs`` and FIFO core sides are on the core clock, and east to the
last channel. Vertical Metal4 ribs leave it into the slices:

* one in each channel slice, on the column of its table's ``A_CLK``, from the
  table's pin edge down to the drive registers;
* two in the centre slice, each on the ``A_CLK`` column of a phase table and the
  frequency-program bank below it, across the band;
* one in the link slice.

The spine and ribs are built at double width and double spacing and repeated so
that no segment exceeds the clock transition limit of 0.3 ns. The two arms of
the spine are balanced in delay by their repeaters. The spine lies between two
rows' rails, and the ribs between the TopMetal1 strap columns, to keep clear of
the power via stacks.

The tree builder builds local trees below taps along the ribs and spine, within
the kit's fanout limit of 8 on clock nets too. Clock gates hang on the ribs
beside the taps, and the tree below each gate is a local tree too. Each SRAM
clock pin hangs on a tap of its own at a rib, so the SRAM clock
arrives earlier than the table-data register's clock (from 0.45 ns against up
to 2.35 ns at the slow corner after the tree of run 6) and the read gains that
difference. The address side has ample slack to give.

A clock gate whose registers lie in more than one slice, or spread over more
than 400 um within one, is copied once for each group of them, and each copy
hangs on the nearest rib, so that no gated tree crosses the die. After the
local trees are built, each tree's latency to its registers is measured at the
slow corner, and buffers are added at the root of the early trees (ahead of the
clock pin of a gate) until every tree lies within 0.15 ns of its clock's
latest. The SRAM taps are left early.

The link clock has a short trunk of its own at the west end under the same rule, a
Metal5 segment from its pin into the link slice and one Metal4 rib there.

A trunk net is a clock net that drives clock buffers or clock gates rather than
registers alone. By this rule every net of a local tree above its leaf level is
a trunk net as well, and only the leaf nets, which drive registers alone, route
on any layer. The net that feeds an SRAM clock pin also drives leaf buffers, so
it is a trunk net and reaches the pin on Metal4. The report of the routed
layers lists each trunk net with its layers and width.

SRAM read budget
----------------

Every SRAM output is registered beside its pins with no logic in between.

.. list-table::
   :header-rows: 1

   * - item
     - 512x32 (ns)
     - 256x32 (ns)
   * - period
     - 8.695
     - 8.695
   * - setup uncertainty
     - 0.26
     - 0.26
   * - access at the slow corner, light load, from the kit's Liberty
     - 6.40
     - 5.13
   * - access with the late derate of 1.11
     - 7.10
     - 5.69
   * - setup of the table-data scan flop at the slow corner
     - about 0.30
     - about 0.30
   * - left for the wire and clock skew (period less uncertainty, derated access and setup)
     - about 1.0
     - about 2.4

The frequency-program read has about 1.0 ns, which the earlier SRAM clock
increases. The quarter-wave tables have more than twice that.

Power plan
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - use
   * - Metal1
     - horizontal
     - cell rails, 0.44 um, on the row boundaries
   * - Metal4
     - vertical
     - SRAM supply pins inside the macros
   * - Metal5
     - horizontal
     - straps across each SRAM, joining its Metal4 pins to TopMetal1
   * - TopMetal1
     - vertical
     - VDD and VSS straps over the whole core, 75 um a net, which carry the
       block's supply pins
   * - TopMetal2
     - horizontal
     - free, for the chip grid

The rails join the TopMetal1 straps through via stacks at each crossing.
``VDDARRAY!`` is joined to ``VDD``. Signal and clock routing use Metal1 to
Metal5.

The static IR drop limit is 2% per rail (24 mV at 1.20 V). In a hierarchy
the drops of the levels add, so the limit is shared out between the block and
the chip. The block's share is its drop from the points where the chip's
TopMetal2 straps, assumed at a 75 um pitch, cross its TopMetal1 straps, down to
its cells, and it is held to 2%. The chip's drop to those points is the chip's
share and comes on top, as *Integration notes* states in section Power.

The farthest cell on a rail is 37.5 um from a strap. With 0.307 ohm/um of rail,
the drop at the middle is i x 0.307 x 37.5^2 / 2, where i is the rail current
per um. The rails alone stay within half the limit up to i = 56 uA/um, about
17 W/mm2 of cell power, far above what logic at this clock draws. The straps
and their feed from the chip therefore set the drop. The first power run gives
the block's power, and the static IR check on the routed grid judges the drop.

Scan
----

Scan is full, with muxed scan flops and chains stitched by placement. There
are eight chains, each on one clock, so no chain needs a lockup latch. Seven chains on ``core_clk`` are of
about equal length, and one on ``link_clk`` is shorter because the link domain
is small. The scan ports sit on the east edge.

No chain ends on a synchronizer's first stage. The stitch takes each
synchronizer's first stage directly before its second, so the first stage
feeds the second alone. Clock gates pass the clock while ``test_mode`` is high.
The reset synchronizers and the reset copies pass the pin reset straight
through in test mode, and the tester holds both resets inactive during shift,
so shifting does not clear a chain.

Verification
------------

The reference model (``model/``) computes, from the packet and front-end
streams, each drive sample, I/Q pair, beam phase, loop output, register value
and status packet by the arithmetic of *Interface and programming model*.

The self-checking top-level testbench is written from this specification and
*Interface and programming model*, independently of the RTL, and compares
against the model. Its runs cover:

* a sustained workload that measures ``channel_samples_per_cycle`` (at least
  1), ``loop_update_cycles`` (128) and ``phase_to_drive_cycles`` (at most 12),
  and gives the activity for power;
* each reset alone in mid-traffic, an access in the first cycle after each reset
  ends, and both resets at the minimum length of 256 ns, alone and together,
  from a random start state and in every cycle of a FIFO transfer;
* the cases of *Design review*.

Sign-off runs the ``signoff`` command on ``signoff/miastko_llrf.toml``. The
project's scripts add a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, the
report of trunk nets by layer and width on the routed design, transitions
against the 0.6 ns and 0.3 ns limits, and a check that holds the placed design
to the floorplan and scan targets above.

RTL freeze
----------

The RTL is frozen as of git commit f3a5af3, in which the last paths that
placement and global routing showed were shortened. From then on, a change to
the RTL needs a reason from a timing or sign-off report, a review finding or a
failing test, and is made with the report that called for it. Changes to the
constraints, the flow and the layout are not affected.
