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
in about 21 cycles, and the other channels after it at the same rate. The
holding registers take the pairs 12 cycles into the frame, so at 5 channels the
last pair is out about 12 + 5 x 21 = 117 cycles after the boundary, before the
next frame's pairs arrive. The loop controller starts as soon as the loop
channel's phase is out. It runs the phase, synchro and radial loops on one
shared multiply-accumulate, with the radial error from the radial detector's
frame sums, and the correction takes effect one frame after the frame it was
measured in, so the loops update every 128 cycles.

The sequencer steps through the records of the active phase table. At a frame
boundary it issues a switch strobe with the new harmonic number and offset of
each channel, and all channels change on the same sample with the phase kept
continuous.

Units
-----

Each unit is one module and keeps its own hierarchy in synthesis. The
estimates count each multiplier as an array of gates, because the kit has no
adder cell, and are before scan. The measured counts are those of the netlist
of run 19, which carries the three changes made since the freeze (section RTL
freeze), and are the same as in run 12. They are logic cells and flip-flops
with buffers and ties aside, as the flow's synthesis report gives them by unit.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - slice
     - function
     - cells, estimate
     - cells, measured
     - flip-flops
   * - link receive and transmit
     - ``link_port``
     - link
     - link
     - valid/ready in each direction, packet framing
     - 600
     - 259
     - 49
   * - clock-domain FIFOs
     - ``cdc_fifo`` (two)
     - both
     - link
     - Gray-pointer FIFOs of 8 words of 33 bits, one each way
     - 1,100
     - 1,467
     - 576
   * - packet decoder and registers
     - ``cfg_regs``
     - core
     - link
     - register writes and reads, read queue, status packets, table-load routing, events
     - 2,500
     - 3,206
     - 735
   * - frequency program
     - ``freq_program``
     - core
     - centre
     - B-field indexing and interpolation to the frequency word
     - 2,500
     - 3,412
     - 413
   * - master synthesizer
     - ``master_synth``
     - core
     - centre
     - master and reference accumulators, frame count
     - 900
     - 1,608
     - 201
   * - sequencer
     - ``sequencer``
     - core
     - centre
     - phase-table steps, ratio and offset preload, switch strobe
     - 900
     - 530
     - 185
   * - phase bus
     - ``phase_bus``
     - core
     - centre
     - root register of the broadcast
     - 400
     - 122
     - 121
   * - harmonic channel
     - ``harmonic_channel`` (one per channel)
     - core
     - its channel
     - phase multiply, table read, interpolation, drive, demodulation, I/Q integration
     - 6,500 each
     - 10,416 each
     - 946 each
   * - radial detector
     - ``radial_detector``
     - core
     - centre
     - frame sums of delta times sum and of sum squared
     - 2,200
     - 3,409
     - 253
   * - vectoring unit
     - ``vector_unit``
     - core
     - centre
     - shared iterative CORDIC
     - 1,600
     - 2,394
     - 332
   * - loop controller
     - ``loop_ctrl``
     - core
     - centre
     - three PI loops on one multiply-accumulate
     - 2,500
     - 3,414
     - 570
   * - top level and reset bridges
     - ``miastko_llrf``, ``reset_sync`` (two), ``sync_2ff`` (two)
     - both
     - centre, link
     - front-end input registers, reset synchronizers and their copies
     -
     - 105
     - 36
   * - total at 3 channels
     -
     -
     -
     -
     - 34,700
     - 51,174
     - 6,309

A harmonic channel measures 10,416 cells, against 6,000 in the statement of
work and 6,500 in the estimate above, mostly in its four multipliers. The
shared units measure 19,926 cells against an estimate of 15,200. SRAMs, clock
gates and synchronizers stand behind the wrappers of *Unit interfaces*.

The channel count was planned at 4, which gives the eight SRAMs of the
statement of work, and is set within 3 to 5 to come nearest its 33,000 cells.
The first synthesis (run 1) measured 60,552 logic cells at 4 channels and
51,361 at 3. The nearest count is therefore 3, and the block is built with 3
channels and seven SRAMs. The floorplan, pin list and scan chains follow
``NUM_CHANNELS``.

The planned size of the block is the measured count of the frozen netlist,
51,178 logic cells and 6,225 flip-flops. The netlist of run 19, with the three
changes since the freeze, measures 51,174 logic cells and 6,309 flip-flops. The
statement of work's figures of about 33,000 cells and 6,000 cells a channel
were estimates. The design is neither padded nor cut to meet them. The
``cells`` figure of the locked sign-off limits (66,000) only sets the ceiling
of the size check, at 1.5 times that figure. It is not a target.

In run 19 the cell area is 723,839 um2 as synthesized, 828,399 um2 with the
scan flip-flops in place at the floorplan and 998,775 um2 at global routing.
After detailed routing it is 998,807 um2 with filler cells aside, and
1,735,454 um2 with them.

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

A 256x32 covers 49,488 um2 and a 512x32 covers 79,720 um2, so the seven SRAMs
cover 406,882 um2.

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

1. The resetting domain stops at once. Its ports accept and offer nothing, and
   its FIFO sides push nothing. Its FIFO side still pops until the reset has
   passed its own ``sync_2ff`` in ``link_port`` or ``cfg_regs``, within three
   of its periods, and drops the words it pops.
2. The copy reaches the running domain within three of that domain's periods.
   From that edge the running side neither pushes nor pops, and on a link reset
   ``cfg_regs`` clears its packet parser.
3. One cycle later the running side clears its own pointers and holds them
   clear while the copy is asserted. Its synchronized copies of the far
   pointers have no reset and follow the far pointers.
4. The resetting side clears its pointers on the K-th edge of its own clock
   after its reset asserts, and holds them clear until its release. K is 4 in
   ``link_port`` and 7 in ``cfg_regs``. K must be large enough that (K - 1) of
   its periods cover the copy's three periods in the running domain, so that
   the clear comes after the running side's last access.
5. By the release the synchronized copies on both sides show the cleared
   pointers, and both sides start from empty FIFOs, in either order.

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
   * - K in the RTL
     - 4 link cycles
     - 7 core cycles
   * - resetting side's pointers cleared, at most
     - 4 Tl = 64.0 ns
     - 7 Tc = 60.9 ns
   * - shortest reset that holds both clears
     - 64.0 ns
     - 60.9 ns

The resetting domain is released more than one of its periods after the pin
rises, so the running side's clear at 64.0 ns falls inside any core reset of
55.3 ns or more. Both resets together need no more than the longer of the two.

The minimum length of 256 ns, given in *Interface and programming model*, is
16.0 link periods and 29.4 core periods. It is four times the latest clear
(64.0 ns). Any count from 3 to 16 link cycles, and from 7 to 29 core cycles,
keeps its clear inside a reset of 256 ns. Both clocks must run during a reset,
because the counts and the copies are clocked.

A link reset can catch a packet whose words the link has already taken. The
core's copy of the reset rises on the second core edge after ``link_rst_n``
falls at the earliest, and the word in the decoder in the cycle after that edge
still acts. A packet therefore takes effect if ``link_rst_n`` falls no earlier
than 3 Tc before its effect time. The effect time comes at most 4 Tc after the
link edge that takes the packet's last word, and at most 6 Tc after it behind
a machine-cycle-start event, each plus a setup time (*Interface and
programming model*, section Link protocol). Every packet but a read thus takes
effect when ``link_rst_n`` falls more than 3 Tc = 26.1 ns after its last word,
which 2 Tl = 32.0 ns covers at the specified periods. A read is lost with the
read queue.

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
cycle long and about 1.5 mm (section Floorplan). The long
broadcast nets carry about 50 common bits and 24 bits a channel, and the data
transition limit of 0.6 ns fills them with buffers.

In the sign-off of run 19, setup is met with 0.650 ns to spare at the slow
corner in ``func`` and 1.115 ns in ``func_fresh``, and hold with 0.081 ns in
``func`` and 0.103 ns in ``func_fresh`` at the fast corner. The worst setup
path runs from ``table_code[1]`` in ``cfg_regs`` to ``A_ADDR[2]`` of phase-table
bank 0. Run 20, the release run of release 1.0, reproduced run 19's layout and
every figure of its sign-off.

Transitions
-----------

Data pins must stay within 0.6 ns and clock pins within 0.3 ns at every corner,
with the sign-off's parasitics. The repair steps of the flow aim 20% below the
data limit, and every net longer than the wire that one repair buffer can drive
within that aim is split by buffers (the flow's ``MAX_WIRE_UM``).

The bound is derived for ``sg13g2_buf_2``, the smallest buffer that repair puts
on a long net, at the slow corner with maximum RC:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - output transition aim
     - 0.8 x 0.6 = 0.48 ns
     - data limit less the repair margin
   * - load of ``sg13g2_buf_2`` at 0.48 ns
     - 149 fF
     - slow Liberty, input transition 0.33 ns
   * - pin load, eight ``sg13g2_buf_2`` inputs
     - 8 x 2.45 = 19.6 fF
     - slow Liberty, fanout limit 8
   * - wire capacitance
     - 0.181 fF/um, 0.217 fF/um with 20% spread
     - per-layer fit of run 8's slow-corner extraction
   * - longest wire
     - (149 - 19.6) / 0.217 = 596 um, taken as 600 um
     -

The wire's own resistance (about 0.44 ohm/um on Metal2 to Metal5, with 20 ohm a
via) adds about 40 ps of transition at 600 um, which the margin covers. A long
broadcast net from the link slice to the far channel (about 3,000 um) therefore
carries at least five repeaters.

In practice the placement stage's ``repair_design`` strings such nets with
``sg13g2_buf_2`` about 100 um apart, at that buffer's slew-limited spacing
rather than the 600 um bound (run 31: 85 lines of six or more buffers spanning
500 um or more, 806 buffers, on its global route database; the 21-buffer line
from ``table_code`` in ``cfg_regs`` to channel 2's SRAM enable took 4.7 ns of
the 8.695 ns period, and its path had 0.044 ns of setup margin once extracted).
The repair stage therefore removes every second buffer of each such line of
long-wire buffers and sets the rest to ``sg13g2_buf_8`` (``flow/lines.tcl``,
settings ``LINE_MIN_BUFFERS``, ``LINE_MIN_SPAN_UM`` and ``LINE_BUFFER``), which
halves the stages and doubles their spacing. On run 31's global route database
with placement estimates this moved that path from -0.124 to +2.676 ns with no
slew or capacitance miss and 0.07% more cell area (run 32, ``make
line-trial``); with the rest set to ``sg13g2_buf_4`` instead it gave +1.753 ns,
and with every buffer kept and set to ``sg13g2_buf_8`` +1.557 ns.

The SRAM input pins allow 0.5952 ns at slow (their Liberty), less than the data
limit, and ``repair_design`` does not apply its margin to them: on the global
routes of run 29 (a rebuild of run 27's global route stage), five address
pins stood between 0.49 and 0.61 ns after ``repair_design`` with a margin of
20%, and in run 26 two of them, each driven by the address select's
``sg13g2_o21ai_1``, which has no stronger size, reached 0.626 and 0.618 ns once
extracted. The repair stage and the global route stage therefore give every
SRAM input whose slew at slow stands above 0.5952 x 0.8 = 0.476 ns a
``sg13g2_buf_2`` beside its driver, which then drives that buffer alone
(``buffer_macro_inputs`` in ``flow/macro_loads.tcl``); the SRAM pin's antenna
diode moves to the buffer's net with it. The global route stage checks again
after each legalizing, the last time after antenna repair, until no SRAM input
is left above 0.476 ns (run 29: 15 buffers at the repair stage, 6 and 2 in the
global route stage's two passes and 1 after antenna repair, where channel 0's
address bit 4 read 0.615 ns). Each such buffer adds its delay to the address
path into the SRAM, so the global route stage repairs setup and hold once more
after its last antenna repair and second SRAM input pass, with the same margins,
and then checks the SRAM inputs again (``macro_input_buffers_after_repair`` in
its report). Before, the stage's only timing repair ran ahead of antenna repair
and the second pass, whose buffers and moves it never saw.

Floorplan
---------

The block is a 5:1 rectangle with its long edges north and south. Its core was
sized at RTL freeze from the frozen netlist at 52% starting utilization,
counted as cell area plus macro area over core area, as
``initialize_floorplan -utilization`` counts it. The cell area is taken as the
floorplan sees it, with scan flip-flops in place and ties split to their loads.

.. list-table:: Outline (floorplan of run 6, held since)
   :header-rows: 1

   * - item
     - value
   * - cells with scan flip-flops
     - 822,820 um2
   * - SRAMs
     - 406,882 um2
   * - (cells + SRAMs) / 0.52
     - 2,364,812 um2
   * - core height, the square root of a fifth of that area, in whole rows of
       3.78 um
     - 687.96 um (182 rows)
   * - core width, the area over the height, in sites of 0.48 um
     - 3,437.28 um
   * - core area and starting utilization
     - 2,364,711 um2, 52.00%
   * - die, with 20.16 um added west and east and 3.78 um north and south
     - 3,477.60 x 695.52 um
   * - die area
     - 2,418,740 um2 (2.4187 mm2)
   * - aspect of core and die
     - 4.996 and 5.000

The outline is now held at these figures. The flow takes the core size as
given rather than deriving it from utilization, and a locked sign-off goal
holds the die area between 2.40e6 and 2.42e6 um2. A later change of the netlist
therefore changes the utilization, not the outline. The netlist of run 39
covers 814,773 um2 at the floorplan, with its scan flip-flops and with ties
split to their loads, which gives a starting utilization of 51.66% in the held
core.

The figures below are those of the floorplan as the build makes it, read from
the floorplan and placed databases of run 39 by
``scripts/floorplan_figures.py`` (``make floorplan-figures``). Run 39 built
the level from a clean checkout of 35a1deb.

From west to east the strip holds the link slice, channels 0 and 1, the centre
slice and channel 2. Every slice fills the rows that its logic may use to the
same density, and is as wide as its macro reservations plus its logic at that
density. A channel may use its slice less 20 um between neighbouring fences,
below its table's halo, 529.18 um high. The centre loses the footprint of its
four macros with their halos, 953.28 x 390.12 um. The link slice keeps its
whole height.

The rows beside each table, above its channel's fence, are open to any cell,
and global placement puts link-side logic there. In run 39 they hold 1,093
cells: 674 from ``cfg_regs``, ``loop_ctrl``, ``phase_bus``, ``sequencer`` and
``vector_unit``, and 419 repair buffers. A cell that the back end adds joins a
fence only where it stands inside the fence's box, or in the cut rows of the
table's halo just above it, where no row outside is near. Antenna diodes
follow the same rule: the fences are inclusive while antenna repair places
them, and each new diode then joins the fence it stands in. Run 12's tree
stage tested the slice's width alone and pulled the cells beside the tables
down into the fences, which spread channel 1's phase add and left it at
-1.53 ns at sign-off; with the rule, runs 13 and 14 read +0.53 and +0.60 ns
on the extracted routing before repair.

.. list-table:: Slices (run 39)
   :header-rows: 1

   * - slice
     - x (um)
     - width (um)
     - logic (um2)
     - contents
   * - link
     - 20.16 to 353.28
     - 333.12
     - 109,864
     - ``link_port``, both FIFOs, ``cfg_regs``
   * - channel 0
     - 353.28 to 957.60
     - 604.32
     - 148,262
     - its ``harmonic_channel`` and quarter-wave table
   * - channel 1
     - 957.60 to 1,561.92
     - 604.32
     - 148,262
     - the same
   * - centre
     - 1,561.92 to 2,852.64
     - 1,290.72
     - 247,408
     - frequency program, master, sequencer, phase bus root, radial detector,
       vectoring unit, loop controller, front-end input registers, both phase
       tables and both program banks
   * - channel 2
     - 2,852.64 to 3,457.44
     - 604.80
     - 148,262
     - its ``harmonic_channel`` and quarter-wave table

Every slice fills 47.9% of its free rows. For channels 0 and 1 the free area
is (604.32 - 20) x 529.18 = 309,210 um2, and 148,262 / 309,210 is 47.9%. For
the centre it is 1,290.72 x 687.96 - 953.28 x 390.12 = 516,070 um2, which its
247,408 um2 fill to 47.9%.

.. list-table:: Macros (run 39)
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
     - y (um)
   * - quarter-wave table, channel 0
     - R0
     - 446.88 to 863.52
     - 572.96 to 691.74
   * - quarter-wave table, channel 1
     - R0
     - 1,051.20 to 1,467.84
     - 572.96 to 691.74
   * - quarter-wave table, channel 2
     - R0
     - 2,946.72 to 3,363.36
     - 572.96 to 691.74
   * - phase table, bank 0
     - R0
     - 1,770.72 to 2,187.36
     - 572.96 to 691.74
   * - phase table, bank 1
     - R0
     - 2,227.68 to 2,644.32
     - 572.96 to 691.74
   * - frequency program, bank 0
     - MX
     - 1,770.72 to 2,187.36
     - 3.78 to 195.12
   * - frequency program, bank 1
     - MX
     - 2,227.68 to 2,644.32
     - 3.78 to 195.12

Each quarter-wave table is centred in its channel slice against the north
edge of the core. The phase tables stand side by side on the north edge of the
centre slice and the program banks below them on the south edge, each pair
centred in the slice with 40.32 um between its macros, so each bank lies
directly below a phase table. Rows are cut for 40 um around every macro (the
nearest row stands 40.32 um from each), which keeps neighbouring macros at
least 40 um apart and the gaps between them free for routing.

Each harmonic channel is kept in its slice by an exclusive region, 10 um inside
each edge of the slice on the 0.48 um site grid, from the south edge of the
core up to 40 um below its table (y = 3.78 to 529.20 um, 139 rows). The regions
are 584.16 um wide (channel 2's 584.64 um) and lie at x = 363.36 to 947.52,
967.68 to 1,551.84 and 2,862.72 to 3,447.36 um. The 20.16 um between
neighbouring regions is left to the router and the clock ribs.

.. list-table:: Heights and distances (run 39)
   :header-rows: 1

   * - item
     - value (um)
     - from
   * - centre band between the halos of the two SRAM rows
     - 297.84, y = 235.12 to 532.96
     - 687.96 - 118.78 - 191.34 - 2 x 40
   * - logic below a table
     - 525.42
     - the channel regions
   * - clock spine
     - y = 384.04
     - the middle of the centre band
   * - clock entry
     - x = 2,206.56 on the south edge, 467.76 east of the core's middle
     - the middle of the gap between the program banks
   * - clock entry to spine, on Metal4
     - 384.0
     - the spine's height
   * - longest broadcast hop, between slice middles
     - 1,551.84, from x = 2,207.28 to 655.44
     - centre slice to channel 0
   * - longest broadcast hop, as placed
     - 1,293 along the strip, from the root register of master phase bit 31 at
       x = 1,579 to channel 2's input register of that bit at x = 2,872
     - placed database, cell centres
   * - front-end pin gap
     - 302.88, x = 1,467.84 to 1,770.72
     - channel 1's table to the phase tables

The front-end pins sit in the middle of that gap, at x = 1,585.92 to 1,653.12
um, so the beam samples enter near the phase bus root. The drive pins of each
channel sit on the south edge centred below its table (x = 637.44 to 673.44,
1,240.32 to 1,276.32 and 3,137.28 to 3,172.80 um), with ``drv_valid`` after
channel 1's bits at x = 1,278.72 um, and ``core_clk`` and ``core_rst_n`` sit
between the program banks at x = 2,206.56 and 2,208.96 um. The link pins are
centred on the west edge (y = 260.82 to 434.70 um). The scan pins take one
pair of ``scan_in`` and ``scan_out`` in each eighth of the east edge, with
``test_mode`` and ``scan_en`` at its middle. North and south pins are on Metal2
on the 0.48 um track grid, about 2.4 um apart on average in steps of 1.92, 2.40
and 2.88 um. West and east pins are on Metal3 at 2.52 um. *Integration notes*,
section Pins, gives each group's place.

Clock plan
----------

The core clock enters at the south edge in the 40 um gap between the
frequency-program banks, at the middle of the centre slice (x = 2,206.56 um,
467.76 um east of the core's middle in run 39). The entry runs north on Metal4
to the spine.

The spine is a horizontal Metal5 trunk along the middle of the logic band, at
y = 384.04 um in run 19. It runs west into the link slice, whose ``cfg_regs`` and
FIFO core sides are on the core clock, and east to the last channel. Vertical
Metal4 ribs leave it into the slices. The taps, SRAM taps and clock gates of
each slice are split in x order into groups of at most seven, and each group
gets one rib at its mean x. In run 19 the core clock has 21 ribs: 4 in the link
slice, 5, 4 and 2 in the slices of channels 0, 1 and 2, and 6 in the centre
slice.

The spine and ribs are built at double width and double spacing and repeated so
that no segment exceeds the clock transition limit of 0.3 ns. A wire from the
root to a spine buffer longer than 1,200 um gets repeaters on the spine's
line: run 12 read 0.351 ns at a spine buffer 2,035 um from the root and under
0.3 ns at one 1,177 um away. In run 19 the root drives three spine buffers, and
the wire to the westernmost, 1,991 um away at x = 372 um, has one repeater at
x = 1,290 um. The worst clock transition of run 19 at the slow corner is
0.198 ns, at the spine buffer 1,171 um from the root. Each trunk buffer drives
at most 7 loads, one under the kit's limit of 8, since antenna repair may add a
diode to a long rib (run 14: a rib with 8 taps and a diode read fanout 9). The
balance buffers below the taps even out the delay that the repeater adds.
Every load of the root, the spine and the ribs gets an antenna diode before
global routing (276 in run 29). Antenna repair otherwise mends a long rib by a
jumper, which lifts a piece of Metal5 to TopMetal1: off the trunk layers, and
on a layer that the clock trunk ECO holds as released (run 27: 16 ribs with
TopMetal1 routes, 16 of the ECO's 78 pieces). With the diodes one rib was still
lifted in run 29; a rib that antenna repair lifts gets a second diode at each
load and its routes again (``trunk_nets_lifted`` in the global route stage's
report; 0 in run 29). Diodes only for every net instead of jumpers left one
diode that could not be legalized (DPL-0036), twice. Each of these diodes is
set touching its load, abutting it in the row or over it in the next row, or
failing that at the nearest free place whose link to the load stays within the
trunk check's pin access, and held there (``set_diodes_touching`` in
``flow/clock_layers.tcl``). The places rank by their distance from the guarded
pin: a rib buffer (``sg13g2_buf_16``, 12 um wide) has its input at one end,
and a diode at the other end was linked by the router to the next rib buffer
on the row (run 33: 5 of its 52 trunk pieces touched a diode, run 34 with the
pin side: 1 of 40, at one of the diodes left to legalizing). Left to legalizing, a diode lands a few sites away
and is joined to its load by a Metal2 link outside pin access, a piece that the
clock trunk ECO must route again (run 31: 121 of 283 diodes had no load within
pin access, and 32 two-cell links among the ECO's 90 pieces); once the ECO
reroutes the rib without that link, the load's gate sees the whole Metal4 run
without its diode (run 30: four ribs over the antenna ratio). A trial of the
global route stage from run 31's tree database (run 32) set 272 of 276 beside
their loads, and left 3 with no load within pin access. The
spine runs between two rows' rails. The ribs stand at the mean x of their loads
and are not aligned to the TopMetal1 strap columns, so the router takes them
round the power via stacks.

The tree builder builds local trees below taps along the ribs and spine, within
the kit's fanout limit of 8 on clock nets too, from ``sg13g2_buf_4`` (release
1.2; ``sg13g2_buf_8`` before). Clock gates hang on the ribs beside the taps,
and the tree below each gate is a local tree too. A tree buffer whose net
gives any of its load pins more than 0.15 ns of transition at the slow corner
after the tree is built becomes a ``sg13g2_buf_8``, so that no clock pin comes
near the sign-off's limit of 150 ps at the typical corner once routed. Trees of
``sg13g2_buf_8`` gave 68 ps there in run 22, with most of the clock network's
power in their buffers.

Each SRAM clock pin hangs on a tap of its own at a rib, behind one
``sg13g2_dlygate4sd1_1`` (release 1.2), so the SRAM clock arrives earlier than
the table-data register's clock and the read gains that difference. The
address, enable and write pins give up the same difference. The delay cell
sets the split: trees of ``sg13g2_buf_4`` reach the registers about 0.3 ns
later than trees of ``sg13g2_buf_8``, which took that much setup from every
SRAM input pin at the tree stage (channel 2's write enable from +0.189 to
-0.128 ns before repair), and the cell gives most of it back from the read
side.

A clock gate whose registers lie in more than one slice, or spread over more
than 400 um within one, is copied once for each group of them, and each copy
hangs on the nearest rib, so that no gated tree crosses the die. After the
local trees are built, each tree's latency to its registers is measured at the
slow corner, and cells are added at the root of the early trees (ahead of the
clock pin of a gate), one a round, until every tree lies within 0.15 ns of its
clock's latest. The SRAM taps are left early. A cell that drives several pins
is a ``sg13g2_buf_4``. A cell that drives one pin (a gate's clock pin, or the
cell of an earlier round) serves for its delay alone, and is the longest of
``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_1`` (0.63,
0.27 and 0.14 ns at the slow corner into one clock buffer) that fits the gap.
A delay cell of 0.63 ns draws about a quarter of the power of a stack of
``sg13g2_buf_4`` with that delay at the typical corner. On release 1.1's
placement the tree stage balanced with 243 such cells where it had used 459
``sg13g2_buf_8``.

At the sign-off of run 19, at the slow corner with aging, the core clock
reaches its registers 1.52 to 1.78 ns after the pin (mean 1.62 ns), and the
link clock 0.87 to 0.97 ns (mean 0.92 ns). The port registers lie within
0.088 ns of the mean on the core clock and 0.053 ns on the link clock. The
core registers' spread of 0.26 ns is wider than the 0.15 ns to which the tree
stage balances the trees before routing and repair. It is no limit of the
specification, and setup and hold are met with it.

The link clock has a short trunk of its own at the west end under the same rule, a
Metal5 segment from its pin into the link slice and Metal4 ribs there (three in
run 19).

A trunk net is a clock net that drives clock buffers or clock gates rather than
registers alone. By this rule every net of a local tree above its leaf level is
a trunk net as well, and only the leaf nets, which drive registers alone, route
on any layer. The net that feeds an SRAM clock pin also drives leaf buffers, so
it is a trunk net and reaches the pin on Metal4. The report of the routed
layers lists each trunk net with its layers and width.

Pin access bounds the trunk layers from below: a trunk net may leave Metal4 and
Metal5 only within one row height (3.78 um) of a cell on the net. The global
router keeps trunk nets on Metal4 and Metal5, but its guides reach down to the
pin layers in every gcell (7.2 um) that holds a pin, and the detailed router
links two pins of a net in the same or neighbouring gcells on Metal2 or Metal3,
which is cheaper than two via stacks and a double-width run. Cells of one trunk
net within 45 um of each other are therefore set touching before global
routing: abutting in a row, or in the neighbouring row over a cell of the net,
so that such a link stays within pin access. Nets are taken from the clock
ports down, so that a buffer is set among its siblings first and then gathers
its own loads around it, each in the free slot nearest to where it stood (rows,
fixed cells, blockages and channel fences respected), and the cells stay where
they are set through later legalizing. A cell is set beside a cell of its net
only where the box spanning their two pins lies within pin access of one of
them: a buffer's input is on its west side and its output spread to its east
side, so a load abutting its driver on the west is mirrored, or the link would
cross both cells (run 18: 59 of 80 misses).

What remains below the trunk layers in run 19 is 28 pieces on 25 of the 1,031
trunk nets, 1.2 to 12.7 um long: 18 jogs from a pin to where the trunk comes
down 3.6 to 8.8 um away; 9 links between two cells of one net, 4 of them in one
row with another net's buffer between, 4 on Metal2 between cells two or three rows
apart, across the rows between, and 1 between abutting cells; and
one short piece at no cell. The trunk check fails on them in release 1.0. The
clock trunk ECO of release 1.1 (next section) reroutes those nets.

Clock trunk ECO
---------------

Why. Release 1.0 met every target but the trunk layers (previous section): 28
pieces below Metal4 outside pin access on 25 of the 1,031 trunk nets. Five
changes inside the flow brought the count from 293 to 28 but not to zero,
since the detailed router draws a link on the pin layers wherever its guides
reach down to them. A metal-only ECO on the released routed database closes
the rest without touching the frozen design: the RTL, constraints, flow and
settings of release 1.0 stay as they are, ``make`` rebuilds the released
``6_final`` database, and the ECO starts from it.

What it changes. Only wiring, on Metal1 to Metal5 and the vias between. No
cell is added, removed, moved or resized; pins, outline, rows, fill and the
power grid are as released.

How (``eco/``, run by make into ``build/eco``):

1. ``eco/misses.py`` lists the trunk check's misses on the released database,
   by net, piece, layer and class, with the check's own rule and window
   (``scripts/check_clock_trunks.py``).
2. ``eco/route_rounds.py`` routes the nets with misses in a scratch session
   read from the released DEF (``eco/scratch_route.py``). Every other net is
   made special, each of its wire shapes kept as a special wire, so that the
   router holds it: on a routed database the detailed router otherwise moves
   neighbours and trunk wires whatever their wire type or dont_touch. Metal2
   and Metal3 are blocked everywhere except in openings of 1.2 um around each
   pin of a changed net. Two overlapping openings then span at most three
   times that from either pin, 3.6 um, inside the check's one-row window of
   3.78 um; openings round whole cells let the router link two cells of a net
   through them (a trial left 8 misses so). Global and detailed routing run on
   Metal2 to Metal5 under the trunk rule. Where a round ends with a violation
   against a held wire, the next round frees that net too and reroutes it
   under the same blockage. A supply net, or any net of the released DEF's
   special wiring, is never freed (run 27 freed ``VSS`` and its splice failed,
   release 1.2): a violation against a supply shape gives the other net a
   keep-out on that layer around the spot, 0.5 um beyond it, and the next
   round routes it again. A round that ends without a violation is checked
   against the trunk rule (``eco/misses.py`` on the round's database, judging
   the released database's trunk nets); a changed net that runs below Metal4
   through another changed net's opening gets a keep-out 1 um round the piece,
   stopping 0.4 um short of every changed net's pin, and another round. The
   rounds stop at the first that ends clean on both counts, at most ten. When
   they run out, or a round has nothing new to free or keep out, the round
   without violations and with the fewest pieces is kept for the second pass.
   Failing that, the round with the fewest violations is kept if every
   violation in it lies between nets that the round routed itself: freeing
   more nets cannot mend those (run 31: round 7 left one Metal4 spacing of
   0.02 um between ``clknet_0_u_outbound_fifo/gen_row[0].row_clk`` and
   ``clock_rib_core_4_out``, both routed in it), and the second pass routes
   them apart. Any other violation left fails the rounds. A net
   with wiring on TopVia1 or above is never freed either, since those layers
   are held as released (run 30: a freed signal net lost its TopMetal1
   jumper). The ECO adds no cell, and each round records the nets over the
   antenna ratio as the router left them; jumpers inserted after detailed
   routing (``repair_antennas -jumper_only``) mended none of run 30's four
   ribs, so the ribs rely on the diodes at their loads (section Clock plan).
3. ``eco/splice.py`` destroys the changed nets' wiring in a copy of the
   released database and writes the scratch routing in, opcode by opcode, and
   compares each copied wire with the scratch wire entry by entry.
   ``eco/finish.tcl`` writes the DEF, the netlist (which must equal the
   released netlist line for line) and the constraints, and the GDS is
   streamed from the DEF as in the flow (after step 4).
4. ``eco/second_pass.py`` takes the first pass's spliced database and lists
   what is left: the trunk check's pieces, and the nets of each violation of
   the router's own check on the spliced database (``eco/drc_nets.py``,
   ``drt::check_drc``) that touches a net of the first pass. In the scratch
   session every unchanged net is special wiring, and the router's check there
   missed spacings between a rerouted wire and a held one (run 30: 6 on the
   spliced database, 8 in the sign-off's ``routing`` check). Those nets, less
   supplies and nets on TopVia1 or above, are routed again alone, so that the
   only openings are at their own pins and all else is held, and spliced in
   (run 28: ``clock_root_core_out``, which had crossed a rib buffer's pin on
   Metal3 through that pin's opening in five rounds of the first pass, routed
   clean alone in one). A violation between two nets that the ECO has already
   routed is mended by routing one of them again with the other held as it
   stands, since routing both together can meet the same spacing again. The
   one routed again is the net with the shorter routed length in the spliced
   DEF, which has the fewest wires to redraw beside the other, unless another
   violation already names one of them; the held net is kept out of that
   pass's rounds like a supply net. The check and the routing repeat on each
   new splice, at most three passes, until the trunk check and the router's
   check of the whole database are both clean; anything left then fails the
   ECO. Two kinds of marker are listed in the record and not routed: those
   that the router's check also finds, in the same place, on the released
   database (run 31: two Metal4 spacings, each within one trunk net), and a
   spacing marker within one net that lies wholly inside that net's own metal
   on its layer, where no gap between shapes exists (run 31's ECO: one on
   ``clock_rib_link_0_out``, inside its 0.4 um Metal4 wire at a via stack,
   which rerouting it alone drew again). ``build/eco/pass2/pass2.json`` records each pass's check, the nets
   routed again with the violation that named each, and each pair routed
   apart with the reason for the choice.

Targets. On the ECO database the trunk check passes on all 1,031 trunk nets.
The ECO's sign-off configuration (``signoff/eco/miastko_llrf.toml``) includes
the same locked limits, power file and shared settings as release 1.0 and adds
a frozen comparison with the released database (netlist, placement, clock
tree, pins, pin order, outline, base layers, and TopMetal1, TopMetal2 and their
vias kept) with goals of no cell added, removed, moved or resized and at most
36 nets rerouted in release 1.1; release 1.2's design, whose clock trees
differ, has 40 trunk pieces on 32 nets before the ECO and the goal is 43 nets
(run 34). Nothing that passed in release 1.0 may fail, and a margin
lost by more than 10 ps is explained in the run's record.

Figures (run 22, the release run of 1.1, whose release database is byte for
byte run 20's; run 21 gave the same):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 20)
     - ECO (run 22)
   * - trunk pieces outside the rule
     - 28 on 25 of 1,031 nets: 17 pin jogs, 9 two-cell links, 2 short
       pieces (classes as ``eco/misses.py`` sorts them)
     - 0
   * - nets rerouted
     - not applicable
     - 36: the 25 trunk nets and 11 held nets in their way (3 rounds)
   * - cells added, removed, moved, resized
     - not applicable
     - 0, 0, 0, 0
   * - setup WNS at slow, ``func`` aged / fresh
     - +0.650 / +1.115 ns
     - +0.650 / +1.115 ns (0.2 ps less)
   * - hold WNS at fast, ``func`` aged / fresh
     - +0.081 / +0.103 ns
     - +0.083 / +0.103 ns
   * - largest loss of any slack, any mode and corner
     - not applicable
     - 4.9 ps, setup in ``shift`` at slow
   * - core clock latency at slow, mean; port skew
     - 1.620 ns; 0.088 ns
     - 1.620 ns; 0.087 ns
   * - wire on Metal2 and Metal3 / Metal4 and Metal5
     - 2,102,505 / 1,337,276 um
     - 2,101,216 / 1,338,633 um

Nothing that passed in release 1.0 fails after the ECO, and no slack, clock
arrival, skew, slew or worst transition moved by more than 10 ps (runs record,
Release 1.1, from ``scripts/compare_signoff.py``).

ECO scripts and record tools
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/trunk_misses.py`` imports the rule, the clock network walk and the
pin-access windows of ``scripts/check_clock_trunks.py``, so that the ECO and
the trunk check read one definition. ``eco/misses.py`` applies it to a routed
database. A miss is a piece of a trunk net below Metal4 outside the pin-access
window, or a piece on Metal4 or Metal5 narrower than the trunk rule.

``eco/scratch_route.py`` reads the LEF files named by ``TECH_LEF``, ``SC_LEF``
and ``MACRO_LEFS`` and the thread count in ``THREADS``, with the ``ECO_*``
settings as the make target passes them. Its routed scratch database is the
input of the splice.

``eco/splice.py`` finds layers, vias and rules by name when it rewrites a
changed net. Nothing else is touched. Cells, placements, pins, fill, the
power grid and the wiring of every other net stay as released.

``eco/write_def.py`` writes the DEF of the spliced database for the second
pass, because the second pass's scratch session reads a DEF.

``eco/drc_nets.py`` checks the whole spliced block and writes each violation
with the nets that it names. In run 30 the first pass had ended without a
violation in the scratch session. The script fails when the report cannot be
read.

``scripts/trunk_miss_kinds.py`` sorts the trunk nets by the cell that drives
them: the core clock's spine, rib and tap buffers, a local tree buffer, a
balance cell, the delay cell ahead of an SRAM's clock pin, or a clock gate. It
takes pairs of a released routed database and the ECO's misses before the
change on it (``build/eco/misses_before.json``), and for each pair it gives
the trunk nets of each kind, those with misses and their pieces. It fails on a
net of the misses that is no trunk net of the database, on a trunk net with
neither a driving cell nor a port, and when the two disagree on the number of
trunk nets.

``scripts/path_clock_split.py`` reads a sign-off timing report written with
``full_clock_expanded``. For each path it prints the group, startpoint and
endpoint, the launch clock latency (arrival at the launching register's clock
pin less the edge), the data delay from that clock pin to the endpoint, the
capture clock latency (arrival at the capturing register's clock pin less its
edge), the uncertainty, the reconvergence pessimism, the library setup or hold
time and the slack. It fails on a report with no path, or on a path whose
terms do not add up to the printed slack within the tolerance. The tolerance
is 2 ps by default, because a report of 3 digits rounds each of its terms.

``scripts/clock_sink_spread.py`` reads a sign-off timing table
(``timing/MODE/CORNER/sta.tsv``) and prints the number of sinks of the
clock, the spread between the earliest and the latest with their pins (the
sign-off's clock skew figure), the 1st, 50th and 99th percentiles, and the
earliest, median and latest arrival of each unit (the first level of the
instance name). Given a second table, it prints the same for that table and
each unit's change of median. It fails on a table with no sink of the clock.

``scripts/compare_signoff.py`` reads two sign-off ``report.json`` files of
the same design. It compares the setup and hold slack of every mode and
corner, each clock's arrival in every mode and corner, the clock latency,
skew, port skew and clock slew, and every item of the slack, clocks,
electrical, antenna, routing, drc, lvs, parasitics, ir, frozen and goals
checks; given the transition check's reports of both runs, also the worst
data and clock transitions at each corner. Wire length, vias, power, IR drop
and wire capacitance are listed for information. A slack that falls, or a
latency, skew or slew that changes, by more than the margin (10 ps by
default) is marked EXPLAIN; a check or item that passed before and does not
pass after is marked FAIL and makes the exit status 1, and so does a figure
or check missing from either report.

``scripts/power_breakdown.py`` runs inside ``openroad -python``. It sorts
each instance of the sign-off's power table into a group (the clock network
by part, registers, SRAMs, repair buffers, logic) and into its unit.

``scripts/register_activity.py`` builds the testbench with Verilator and a set
of bound counters, runs one test (the workload by default) and prints, for
each register group, its flip-flop count, the share of core cycles in which
its load condition holds and the share in which its value changes, then the
share of cycles in which each clock gate is open and each SRAM is accessed.

``scripts/eco_record.py`` summarises one run of the clock trunk ECO from its
JSON files: the misses before, each round of the first pass, each held net
rerouted with the violation that freed it, each check and pass of the second
pass with the nets that it named and the pairs routed apart, and the count of
nets routed. It fails when a file is missing or unreadable, when a pass did
not end, or when a routed net has no recorded reason. ``make eco-build``
writes it to ``build/eco/record.txt``.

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
increases. The quarter-wave tables have more than twice that. In the sign-off
of run 19, at the slow corner with aging, the program banks' reads meet setup
with 1.52 ns to spare, the phase tables' with 2.34 ns and the quarter-wave
tables' with 2.38 ns.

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
     - VDD and VSS straps over the whole core, 2.2 um wide, 75.6 um a net and
       the two nets 37.8 um apart, which carry the block's supply pins (45 VDD
       and 46 VSS straps in run 19)
   * - TopMetal2
     - horizontal
     - free, for the chip grid

The rails join the TopMetal1 straps through via stacks at each crossing.
``VDDARRAY!`` is joined to ``VDD``. Signal routing uses Metal2 to TopMetal1
and the clock trunks Metal4 and Metal5. In run 19 TopMetal1 carries 726 um of
signal wire between the straps.

The static IR drop limit is 2% per rail (24 mV at 1.20 V). In a hierarchy the
drops of the levels add, so the limit is shared out between the block and the
chip. The block's share is 0.5% (6 mV) per rail, its drop from the points where
the chip's TopMetal2 straps, assumed at a 75 um pitch for each net, cross its
TopMetal1 straps, down to its cells. The sign-off configuration holds the share
as a goal on the IR figure, beside the limit of 2%. The analysis feeds ``VDD``
at 405 such points, 9 rows of 45, and ``VSS`` at 414, 9 rows of 46. The chip's
share is the other 1.5% (18 mV), from its supply to those points, as
*Integration notes* states in section Requirements on the chip over the block.

The farthest cell on a rail is 37.8 um from a strap of its net. With 0.307
ohm/um of rail, the drop at the middle is i x 0.307 x 37.8^2 / 2, where i is
the rail current per um. The rails alone stay within half the block's share
(3 mV) up to i = 14 uA/um, about 2 W/mm2 of cell power with a VDD rail every
two rows, far above what logic at this clock draws. The straps and their feed
from the chip therefore set the drop.

.. list-table:: Static IR drop, sign-off of run 19, workload power at the typical corner (70.04 mW)
   :header-rows: 1

   * - rail
     - worst drop
     - of 1.20 V
     - block's share
     - at
   * - ``VDD``
     - 1.68 mV
     - 0.14%
     - 0.5% (6 mV)
     - a clock balance buffer beside channel 0's table at (932.6, 597.7) um
   * - ``VSS``
     - 1.29 mV
     - 0.11%
     - 0.5% (6 mV)
     - a wire buffer of ``u_vector_unit`` east of program bank 1 at (2,693.7, 117.5) um

The worst drop of either rail is 0.14% of the supply, under a third of the
block's share. In run 8 the easternmost ``VSS`` strap (x = 3,435.76 um) had no
feed point of its own, because the list of points was generated before the
outline was final. A missing feed point can only raise the drop. The present
list is generated from the held outline and feeds that strap as well (9 points
in run 19).

Power
-----

The block's power is the sign-off's, at the typical corner on the activity of
the bench's workload run (``+test=workload``) simulated on the final netlist,
with the extracted parasitics. The clock runs at 115 MHz and toggles every
cycle, so the clock network and the clock pins of the registers draw their
power whatever the data do. ``scripts/power_breakdown.py`` (``make
power-breakdown``) sorts the sign-off's power table by group and by unit and
adds each unit's register output toggles a cycle from the same activity.

.. list-table:: Workload power of release 1.1 at typical, 70.04 mW (run 24, release 1.1's database)
   :header-rows: 1

   * - group
     - power
     - share
     - cells
   * - registers, clock pin, internal and output
     - 25.29 mW
     - 36.1%
     - 6,309 flip-flops
   * - clock local trees, leaf buffers
     - 11.64 mW
     - 16.6%
     - 1,316 ``sg13g2_buf_8``
   * - clock local trees, inner buffers
     - 4.25 mW
     - 6.1%
     - 403 ``sg13g2_buf_8``
   * - clock balance buffers
     - 4.41 mW
     - 6.3%
     - 459 ``sg13g2_buf_8``
   * - clock trunk and gates
     - 1.69 mW
     - 2.4%
     - 66 buffers, 121 gates
   * - SRAMs
     - 9.59 mW
     - 13.7%
     - three quarter-wave tables at 2.98 mW, program and phase banks 0.66 mW
   * - logic
     - 9.03 mW
     - 12.9%
     - 44,890
   * - repair, hold and wire buffers
     - 4.14 mW
     - 5.9%
     - 9,152

By unit, the three channels take 10.95 mW each (946 flip-flops at 5.2 uW,
whose outputs toggle 0.19 times a cycle, and 2.98 mW of table reads),
``cfg_regs`` 3.73 mW (735 flip-flops at 4.7 uW, toggling 0.010 times a cycle),
``freq_program`` 2.56 mW (413 at 4.8 uW, 0.009), ``radial_detector`` 2.25 mW
and ``master_synth`` 1.20 mW.

How much of each the function needs:

* A register's clock pin costs about 4 uW whether its value changes or not.
  The channel pipelines, the radial detector's sums and the master
  accumulators load in every cycle and change in 60 to 75% of cycles, so their
  clocks are needed. ``cfg_regs`` and ``freq_program`` hold their registers in
  more than 90% of cycles (``scripts/register_activity.py``: settings loaded
  in 0.12% of cycles, read queue entries in 1.15%, program reads and
  interpolation in 4.6 to 9.2%), and so do the offset step of each channel
  (0.57%), the vector unit's held and pre-rotated pairs (2.3%) and the
  sequencer's frame countdown (0.57%). Their clocks are not needed in those
  cycles: about 1,400 flip-flops and 6 mW.
* The local trees were built from ``sg13g2_buf_8`` and gave the clock pins
  68 ps of transition at typical, against a limit of 150 ps there and 0.3 ns
  at slow. A buffer's internal power scales with its size, so the trees were
  sharper than their limits need. The balance buffers serve only as delay,
  each ``sg13g2_buf_8`` giving 0.14 ns at slow for about 9.7 uW.
* A quarter-wave table is needed once per new address. The channel's address
  repeats the previous cycle's in 36% of cycles on the workload, and the macro
  holds its output between reads, so those reads are not needed.
* The program and phase banks are read only when the frequency program or the
  sequencer needs a word, and their 0.66 mW is needed.
* The logic and the repair buffers of the broadcast nets switch with the data
  that the channels use in every cycle (the master phase changes every
  cycle), and are needed.

Release 1.2 takes out what the function does not need. The RTL gates the
clocks of the registers that hold (29 gates through ``clock_gate``, 1,414
flip-flops) and skips the quarter-wave read of the address just read (section
RTL freeze). The back end builds the local trees from ``sg13g2_buf_4``,
balances them with delay cells, and gives the heavy nets and the SRAM clock
pins what they need (section Clock plan). Measured by the sign-off on the
routed database of run 26, before its repair round, on the same workload:

.. list-table:: Workload power at typical, release 1.1 (run 24) and release 1.2's candidate (run 26)
   :header-rows: 1

   * - group
     - run 24
     - run 26
   * - registers
     - 25.29 mW, 6,309
     - 19.54 mW, 6,337
   * - clock local trees, leaf and inner
     - 15.89 mW, 1,719 ``sg13g2_buf_8``
     - 7.12 mW, 1,762 ``sg13g2_buf_4`` and 2 ``sg13g2_buf_8``
   * - clock balance cells
     - 4.41 mW, 459 ``sg13g2_buf_8``
     - 1.46 mW, 400 delay cells and ``sg13g2_buf_1``
   * - clock trunk and gates
     - 1.69 mW
     - 2.13 mW (203 gates, 7 SRAM delay cells)
   * - SRAMs
     - 9.59 mW
     - 6.44 mW (quarter-wave tables 1.93 mW each)
   * - logic
     - 9.03 mW
     - 8.89 mW
   * - repair, hold and wire buffers
     - 4.14 mW
     - 4.22 mW
   * - total
     - 70.04 mW
     - 49.81 mW

The clock network falls from 21.99 to 10.71 mW, the registers of
``cfg_regs`` from 3.44 to 0.43 mW and those of ``freq_program`` from 1.96 to
0.24 mW, and each channel from 10.95 to about 9.7 mW. The sign-off
configuration holds ``power_mw`` to at most 59.5 mW, 15% under release 1.1.

Scan
----

Scan is full, with muxed scan flops and chains stitched by placement. There
are eight chains, each on one clock, so no chain needs a lockup latch. Chains
0 to 6 on ``core_clk`` are of about equal length, and chain 7 on ``link_clk``
is shorter because the link domain is small. In run 19 the core chains hold
852 or 853 flip-flops each and the link chain 341, 6,309 in all. The scan ports
sit on the east edge.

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
* a link reset in every half core cycle of a status packet's crossing to the
  link, each followed by a core reset alone, after which only whole status
  packets may leave (``+test=reset_link``);
* the cases of *Design review*;
* a held ``COMMIT`` write behind a backlog in the inbound FIFO
  (``+test=commit_hold``), where the decoder's hold until both table pairs
  answer costs one visible cycle of master-phase travel;
* every channel stop and start of the model's cases whose effect time the link
  fixes, timed from the ``link_clk`` edge that takes the ``CHANNEL_STOP``
  write's last word to the first drive sample that shows it, against the bound
  of *Interface and programming model*, section Harmonic channel.

The testbench compares each drive sample with the model's arithmetic, not with
an exact sine. The interpolation error is therefore measured on the model, at
every table address and fraction of every quadrant, for sine and cosine, by
``model/interpolation_error.py``, which CI runs. Against the exact function at
an amplitude of 32,767, with the 12 phase bits below the fraction taken as 0,
an interpolated value can be off by at most the following, 2.18 LSB in all,
and the check fails above 2.2 LSB:

.. list-table::
   :header-rows: 1

   * - source
     - at most (LSB)
   * - rounding of the table entry
     - 0.5
   * - product truncated to whole LSB (``>> 27``)
     - 1.0
   * - curvature, 32,767 x (2 pi / 1,024)^2 / 2
     - 0.62
   * - slope constant 804 for 804.25
     - 0.06

The measured worst error is +2.050 LSB (cosine at phase 0x08bf0000), and the
root mean square over all 2,097,152 values is 0.685 LSB. A table built at an
amplitude of 32,760 instead of 32,767 fails the check at -8.4 LSB.

Two mutants of the mutation check survive and change no port. One is the lost
reset of ``x_shift_count`` in the vector unit. The count is read only through the
shifted operand in the update of the rotation registers, which are clocked only
while ``first_load`` or ``busy`` is high. Both are low after a core reset, and
the first clocked edge is the one with ``first_load`` high, on which the
rotation registers take their initial values without the shift and the count is
loaded with 0. In test mode the registers are clocked every cycle, but ``x`` and
``y`` hold their reset value of 0 until that first load, and 0 shifted is 0.
The ``reset_core`` and ``reset_both`` runs land resets during rotation with
stale counts of 8 to 14 and pass on the mutated RTL, as does the four-state
simulation.

The other, draw 19, holds ``A_REN`` of frequency-program bank 1 high,
so that a write also loads the macro's output register, as the kit's model
does when both enables are high. It changes no port in functional use. Writes
go to the shadow bank only, and a sample reads the bank that was active when
it was accepted, with two reads that replace the output register before the
word registers take it. A written word can therefore reach the interpolation
only if a write to bank 1 falls on one of those reads. That needs a swap in
the cycle that accepts a bank 1 sample or in the next one, and a program write
within 2 cycles of the swapping ``cycle_start``. The decoder's hold after an
event puts the first program write 4 cycles after ``cycle_start``, and it
never accepts samples in two cycles in a row. With ``test_mode`` high the
clock gates stay open and the mutant shows.

``make draw19-proof`` proves this for ``freq_program`` by k-induction with a
depth of 24 solver steps (12 core cycles). The miter holds the unit as written
and the mutated copy with shared inputs and one shared 512x32 array per bank,
which follows the kit's behavioural model. It asserts that both copies drive
the same SRAM inputs and agree on the bank outputs and on every register that
feeds the interpolation step. The step, resolve and frequency registers are
left out because a miter across two multipliers is beyond the solver. They
are the same logic in both copies, and the script checks on the netlist that
the input cone of ``frequency``, cut at the compared registers, reaches only
those registers, ``core_clk``, ``core_reset_n`` and ``test_mode``. The inputs
are constrained as follows:

.. list-table::
   :header-rows: 1

   * - constraint
     - source
   * - ``test_mode`` low
     - functional use, *Interface and programming model*, section Ports
   * - inputs change only at a rising edge of ``core_clk`` and are low in reset
     - they are registers of ``cfg_regs`` on the core reset
   * - ``btrain_valid`` never high in two cycles in a row
     - one sample every two core cycles, *Interface and programming model*,
       section Frequency program, and two words per B-train packet
   * - no program write in the 2 cycles after ``cycle_start``
     - the decoder hold after an event, *Interface and programming model*,
       section Registers, which leaves 3 cycles free

The last two are proven in the same target on ``cfg_regs``, with
``freq_program`` answering its events, for any stream of inbound words, link
resets and phase-pair answers. The decoder leaves exactly 3 free cycles after
``cycle_start``, since a claim of 4 fails at step 16 (``make draw19-proof
DRAW19_DECODER_TASK=tight``). With the hold dropped from the miter (``make
draw19-proof DRAW19_TASK=unheld``), bounded model checking fails at step 14.
The trace swaps to bank 1, accepts a sample in the cycle of the swap back to
bank 0, and writes bank 1 on the sample's first read.

All ten bench runs pass on the mutated RTL. The ``banks`` run comes closest,
with a sample accepted one cycle before a swapping ``cycle_start`` and the
first program write 4 cycles after it. No port sequence that the
specification allows can do better, so no bench case is added for draw 19.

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

Three changes were made for timing before release 1.0, and one for power in
release 1.2.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - effect
   * - In ``harmonic_channel``, ``channel_phase_next`` is formed as a
       three-operand carry-save sum followed by one 32-bit add. The operands
       are the product, the selected phase (``channel_phase`` on a switch,
       ``base_phase`` otherwise), and ``offset_step`` placed at bits 31:16 on a
       switch and zero otherwise.
     - The sign-off of run 8 gave -2.34 ns at the slow corner in ``func`` on
       channel 0, from ``offset_step`` to ``channel_phase``. The path ran
       through the 16-bit rebase add, the select and the 32-bit add, all in
       one stage.
     - The sum is the same value modulo 2^32, because ``channel_phase`` plus
       ``offset_step`` at bit 16 is the rebased phase. No cycle or port
       changes. The testbench is unchanged, and ``+test=switch`` passes as
       before.
   * - In ``loop_ctrl``, the multiplier operand is registered as its nine
       radix-4 digits (``operand_digits``, 27 bits) in place of the 18-bit
       ``operand_b``, with the encoder moved ahead of the register.
     - Global routing of run 10 gave -2.04 ns from ``operand_b`` to
       ``product_sum``: the digit encoding and the buffer trees of the 34-bit
       digit nets stood in series with the rows and the carry-save tree.
     - The register holds the encoding of the same operand in the same cycle,
       so the product is unchanged. Nine flip-flops are added.
   * - In ``harmonic_channel``, ``offset_step`` is computed in two stages of a
       byte each, with the low byte's borrow registered between them.
     - Global routing of a placement trial at a density of 0.72 gave -2.22 ns
       on channel 0 from ``new_offset`` to ``offset_step``, a 16-bit ripple
       subtraction with its cells spread over the channel.
     - ``offset_step`` now follows ``new_offset`` and ``offset_now`` two cycles
       later. It is first read on the switch, four cycles after the strobe
       that loads ``new_offset``, and ``offset_now`` changes only on that
       switch, so the value read is the same. ``+test=switch`` passes
       unchanged. 25 flip-flops are added in each channel.

The change of release 1.2 comes from the workload power breakdown of release
1.1 (section Power). Its reason is power alone, and it changes no port in any
cycle.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - effect
   * - 29 clock gates through ``clock_gate`` on register groups that load on
       an event: 15 in ``cfg_regs`` (718 of its 735 flip-flops: settings,
       read queue, read stages, status word, word stage, header selects,
       table-load output and routing, B-train sample, event arguments), 8 in
       ``freq_program`` (429: index, bank select, read data, breakpoint pair,
       interpolation steps, resolve pair, frequency word), one on the offset
       step of each channel (41 each), two in ``vector_unit`` (the held and
       the pre-rotated pairs, 119) and one on the sequencer's frame countdown
       (25). ``cfg_regs`` and ``freq_program`` take ``test_mode``.
     - The registers of ``cfg_regs`` drew 3.73 mW in run 22 for values that
       change in a few cycles in a hundred. On the workload the new gates are
       open in 4.1% of cycles in ``cfg_regs`` (weighted by flip-flops), 7% in
       ``freq_program``, 0.57% on the offset step, 2.31% in the vector unit
       and 0.57% in the sequencer (``scripts/register_activity.py``).
     - Every gated group with a reset resets to 0. The three registers that
       reset to 1 (``channel_stop``, ``data_bank0``, ``frames_done``) stay on
       the free clock with their load enables. In ``cfg_regs`` 400 of the 718
       gated flip-flops (``word``, the read value stage, the read queue and
       ``out_word``) have no reset, as before, and are read only behind valid
       bits that reset. One flip-flop is added in the vector
       unit (``fetched``), since the pre-rotated pair loads the cycle after a
       fetch.
   * - The quarter-wave table is enabled only when its read address differs
       from the one read in the cycle before, or the cycle before wrote, or
       reset has just ended (``table_enable``, ``table_refresh``,
       ``table_address_last``).
     - The three tables drew 2.98 mW each in run 22 at a read in 97.6% of
       cycles. The macro holds its output between reads, so a read of the
       address just read returns the word already on the outputs.
     - Reads fall to 61.7% of cycles. Nine flip-flops are added in each
       channel.

The bench passes unchanged, with coverage and mutants, and the four-state
check passes. ``scripts/lockstep.sh`` simulates release 1.1's RTL (commit
aaecb24) beside the present RTL on one random stimulus of register writes and
reads, table loads, B-train samples, events, front-end samples and both
resets at random times, and compares every output port before every edge of
either clock. It passes 20,000 core cycles and fails at core cycle 2,514 on a
copy whose forced read after a write is removed.

Four-channel derivative
-----------------------

``miastko_llrf_4ch`` is the block at the statement of work's planned size: 4
harmonic channels, eight SRAMs (four quarter-wave tables, the two
frequency-program banks and the two phase tables) and four 16-bit drive
samples on the south edge. Its top instantiates ``miastko_llrf`` with
``NUM_CHANNELS = 4`` as ``u_llrf`` and adds no logic. Clocks, modes, port
budgets, transition limits, layers, the IR limit with the block's share of
0.5% per rail, and every other target are those of release 1.2, which stays
as released. The derivative has its own outline, floorplan, pin order, clock
trunk ECO and sign-off configuration (``signoff/miastko_llrf_4ch.toml`` and
its ECO's), and the flow builds it under ``build/4ch`` with
``make DESIGN=miastko_llrf_4ch``, whose settings stand in
``flow/designs/miastko_llrf_4ch.mk``. Its workload power is recorded with no
goal.

Every register of ``miastko_llrf`` sits one instance deeper, under
``u_llrf``. The derivative's shared sign-off settings therefore name the
crossings under that instance, and the floorplan figures script and the own
checks take the top instance prefix and the level's top as settings
(``TOP_PREFIX``, ``LEVEL_TOP``).

Synthesis
~~~~~~~~~

The synthesis of run 40 gives 59,690 logic cells and 7,407 flip-flops,
against the estimate of about 59,800 and 7,375 from release 1.2's 49,218 and
6,337. The fourth channel brings 963 flip-flops and the shared units 83 more:
24 in each of the phase bus and the sequencer for the channel's switch
harmonic and offset, 32 in the vector unit for its beam phase and magnitude,
and 3 in ``cfg_regs``. Each channel maps to 10,284 logic cells, 3 fewer than
at 3 channels (run 39), for the same 963 flip-flops.

Outline
~~~~~~~

The outline is derived from the derivative's netlist as release 1.2's was,
at 52% starting utilization and 5:1. Until the derivative's RTL is frozen the
flow derives it again at each floorplan, so the figures below follow the
netlist of run 40. At the freeze the outline is held and the die area joins
the derivative's limits as a goal.

.. list-table:: Outline (floorplan of run 40)
   :header-rows: 1

   * - item
     - value
   * - cells with scan flip-flops, ties split to their loads
     - 969,735 um2
   * - SRAMs
     - 456,371 um2
   * - (cells + SRAMs) / 0.52
     - 2,742,512 um2
   * - core height, in whole rows of 3.78 um
     - 740.88 um (196 rows)
   * - core width, in sites of 0.48 um
     - 3,701.76 um
   * - core area and starting utilization
     - 2,742,560 um2, 52.00%
   * - die, with 20.16 um added west and east and 3.78 um north and south
     - 3,742.08 x 748.44 um
   * - die area
     - 2,800,722 um2 (2.8007 mm2)
   * - aspect of core and die
     - 4.996 and 5.000

Floorplan
~~~~~~~~~

The floorplan follows release 1.2's rules, derived by the same script from
the channel count. From west to east the strip holds the link slice, channels
0 and 1, the centre slice, and channels 2 and 3, each slice filling the rows
that its logic may use to the same density, 48.4% (channel 3 48.3%). The
figures are read by ``scripts/floorplan_figures.py`` (``make
DESIGN=miastko_llrf_4ch floorplan-figures``) from run 40's floorplan and
legalized placement.

.. list-table:: Slices (run 40)
   :header-rows: 1

   * - slice
     - x (um)
     - width (um)
     - logic (um2)
   * - link
     - 20.16 to 328.80
     - 308.64
     - 110,609
   * - channel 0
     - 328.80 to 875.04
     - 546.24
     - 148,197
   * - channel 1
     - 875.04 to 1,421.28
     - 546.24
     - 148,197
   * - centre
     - 1,421.28 to 2,628.96
     - 1,207.68
     - 252,840
   * - channel 2
     - 2,628.96 to 3,175.20
     - 546.24
     - 148,197
   * - channel 3
     - 3,175.20 to 3,721.92
     - 546.72
     - 148,197

Each channel's fence is 526.08 um wide (channel 3's 526.56 um), from the south
edge up to its table's halo (153 rows, y = 3.78 to 582.12 um), with 20.16 um
between neighbouring fences. The four quarter-wave tables stand in R0 on the
north edge above their fences, the phase tables in R0 and the
frequency-program banks in MX in the middle of the centre slice, all 40 um
from their neighbours with 40 um halos.

.. list-table:: Macros (run 40)
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
     - y (um)
   * - table of channel 0
     - R0
     - 393.60 to 810.24
     - 625.88 to 744.66
   * - table of channel 1
     - R0
     - 939.84 to 1,356.48
     - 625.88 to 744.66
   * - phase tables 0 and 1
     - R0
     - 1,588.32 to 2,004.96 and 2,045.28 to 2,461.92
     - 625.88 to 744.66
   * - frequency-program banks 0 and 1
     - MX
     - 1,588.32 to 2,004.96 and 2,045.28 to 2,461.92
     - 3.78 to 195.12
   * - table of channel 2
     - R0
     - 2,693.76 to 3,110.40
     - 625.88 to 744.66
   * - table of channel 3
     - R0
     - 3,240.00 to 3,656.64
     - 625.88 to 744.66

The core clock and reset enter on the south edge between the program banks,
at x = 2,023.68 um, 152.64 um east of the core's middle. The 29 front-end
pins stand in the 231.84 um gap between channel 1's table and the phase
tables, and each channel's 16 drive pins below its table, with
``drv_valid`` beside channel 1's. The west and east pins are release 1.2's
in number and order. The derivative's own pin order for the chip is
``flow/pin_order_4ch.csv`` (``make DESIGN=miastko_llrf_4ch pin-order``).

Broadcast and table load
~~~~~~~~~~~~~~~~~~~~~~~~

The broadcast is budgeted on placed distances. Release 1.2's placer put the
phase-bus root at the west edge of its centre slice, and the hop to channel 3
would then be about 1,750 um. The phase-bus root is therefore held in an
exclusive fence of 199.68 x 120.96 um in the middle of the centre slice
(x = 1,925.28 to 2,124.96 um, y = 351.54 to 472.50 um, between the macros'
halos), set by ``PHASE_BUS_HOLD_UM``. It holds the 146 cells of
``phase_bus``, and 364 cells with the repair buffers that stand in it once
placement is legalized.

.. list-table:: Placed hops (run 40, legalized placement)
   :header-rows: 1

   * - path
     - length
     - setup slack at placement (run 40)
   * - broadcast, phase-bus root to the farthest channel input register
       (channel 3)
     - 1,271 um in x; the root registers stand 1,060 um from channel 0's
       fence and 1,064 um from channel 3's
     - +6.45 ns (channel 0) to +6.62 ns (channel 2)
   * - table load, ``cfg_regs`` to channel 3's table
     - 4,269 um in x plus y, ``table_data[31]`` to ``A_DIN[31]``
     - +1.16 ns, to ``A_MEN``
   * - table load, ``cfg_regs`` to channel 0's table
     - 1,423 um
     - +2.99 ns

The slacks are read at the slow corner with aging, OCV and 0.26 ns of
uncertainty, ideal clocks and placement parasitics, with scan flip-flops and
clock gates in (``runs/place_4ch_run40.txt``). The block's worst endpoint at
placement is -0.061 ns (total -0.29 ns), within 5% of the period,
and neither the broadcast nor the table load needs a change.

Scan
~~~~

Scan keeps eight chains: seven on ``core_clk`` of 1,009 or 1,010
flip-flops and one of 341 on ``link_clk`` (run 40's stitch).

Testbench and sign-off
~~~~~~~~~~~~~~~~~~~~~~

The testbench body is shared by both levels. On the derivative it reads the
cases that the model writes at 4 channels (``tests/cases_4ch``) and checks
every drive sample of the four channels against them, the phase-to-drive
latency on each channel (11 cycles on all four), the switch taking effect in
the same cycle on every channel, and channel 3 stopped in the switch and
backpressure cases. Two runs are the derivative's own: ``loop_limits``
(radial error under a full-scale beam sum, each loop alone, and every
stopped channel's beam phase) and ``test_mode`` (the reset bypass brings
``drv_valid`` two cycles earlier).

Three mutants survive on the derivative and change no port in functional use.
Mutant 14 fixes bit 0 of the master phase sum, which is always 0 and never
read, since the programmed frequency's low bit and the correction's low four
bits are 0 and only bits 47 to 16 of the master phase leave the unit. Mutant
100 removes the reset of ``data_first``, which loads ``read_second`` on every
clock, and ``read_second`` is reset. Mutant 6 lets a ``COMMIT`` write that
the decoder holds behind a machine-cycle-start event act while it is held.
That differs from the design only when a link reset reaches the decoder in
the cycle of the hold, which needs ``link_rst_n`` to fall within 2 link
cycles of the packet's last word (section Resets), where *Interface and
programming model* leaves the outcome free.

The layout of the mended RTL, run 40, went through the derivative's clock
trunk ECO and ``make DESIGN=miastko_llrf_4ch signoff``. Setup is met by
+0.7084 ns at the slow corner with aging and hold by +0.0704 ns at the fast
corner. The workload draws 61.45 mW at typical, and the worst rail drops
1.26 mV (0.11%). No net breaks the antenna rule. The ECO's stream as the tree
builds it (run 42's database) passes the sign-off with DRC, main and extra
rules, in run 43: SIGNOFF PASS with 30 checks and none pending
(``runs/runs.rst``, Runs 40, 42 and 43).
