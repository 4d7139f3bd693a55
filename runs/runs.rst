Runs
====

Each row is one build of the block. Timing is at the slow corner in ``func``
(aged), with the 260 ps setup uncertainty, unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - channels
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
   * - 1
     - 4
     - detailed placement
     - -1.73, ideal clocks
     - not recorded
     - not judged
     - not run
     - not run
     - 52.0% start, core 3,663 x 733 um
   * - 2
     - 3
     - GDS
     - -5.03 (sign-off timing, extracted); -2.03 at placement
     - -89.2 (sign-off); -44.8 at placement
     - +0.049 fast corner (flow report, nominal RC)
     - 0 at global route
     - 0 router markers; KLayout DRC not run
     - 52.0% start, 59% routed, core 3,400.8 x 676.6 um, 1,335,518 um2 of cells

   * - 3
     - 3
     - detailed placement
     - -0.224, ideal clocks
     - -6.92
     - not judged
     - not run
     - not run
     - 52.0% start, 56% placed, die 3,441.1 x 684.2 um

   * - 4
     - 3
     - GDS, full sign-off run
     - -3.03 (sign-off); -2.49 flow extraction
     - -138.5 (sign-off); -77.7 flow extraction
     - +0.082 fast corner (flow report)
     - 0 at global route
     - 0 router markers; KLayout DRC passes (main and extra rules)
     - 59% routed, 1,350,691 um2 of cells
   * - 5
     - 3
     - GDS (flow trial, no sign-off)
     - -0.937 flow extraction
     - -8.39 flow extraction
     - +0.089 fast corner (flow report)
     - 0 at global route
     - 0 router markers
     - 59% routed, 1,348,917 um2 of cells
   * - 6
     - 3
     - ``make signoff`` from a clean checkout: GDS, full sign-off, own checks
     - -2.92 (sign-off); -2.41 flow extraction
     - -40.4 (sign-off); -26.3 flow extraction
     - +0.077 (sign-off, fast corner)
     - 0 at global route
     - 0 router markers before the ECO stage; sign-off routing: 60 opens, 111 minimum-area markers; KLayout DRC: 60 M4.d and 51 M5.d (minimum area) at the same segments, nothing else
     - 52.0% start, 59% routed, die 3,477.6 x 695.5 um, 1,398,884 um2 of cells
   * - 7
     - 3
     - stopped in the ECO stage
     - not reached
     - not reached
     - not reached
     - 0 at global route
     - not reached
     - as run 6
   * - 8
     - 3
     - GDS, full sign-off with ``--record``, own checks
     - -2.34 (sign-off); -1.72 flow extraction
     - -35.5 (sign-off); -21.1 flow extraction
     - +0.089 (sign-off, fast corner)
     - 0 at global route
     - 0 router markers; sign-off routing passes; KLayout DRC passes (main and extra rules)
     - 52.0% start, 59% routed, die 3,477.6 x 695.5 um, 1,396,721 um2 of cells
   * - 9
     - 3
     - repair trials on run 8's layout, no new GDS
     - -2.34 (run 8) to -0.79 estimated after one repair round
     - not recorded
     - not judged
     - not run
     - 0 router markers in the session trial
     - run 8's layout
   * - 10
     - 3
     - first repair round in the routing session; stopped
     - -2.14 extracted before repair; -2.04 at global route
     - -21.40 extracted; -19.75 at global route
     - +0.079 fast corner (flow extraction)
     - 0 at global route
     - 0 router markers before repair
     - 51.9% start, 59% at global route
   * - 11
     - 3
     - global route; stopped with overflow
     - -0.516 after the tree
     - -3.43 after the tree
     - +0.097 fast corner (flow estimate)
     - overflow after 100 extra iterations, rule dropped on 20 trunk nets
     - not run
     - 52.2% start, 59% after the tree
   * - 12
     - 3
     - GDS, full sign-off, own checks (no repair on the extracted corners)
     - -1.53 (sign-off); -1.11 at global route; -0.945 flow extraction
     - -19.03 (sign-off)
     - +0.048 (sign-off, fast corner)
     - 0 at global route
     - 0 router markers; sign-off routing passes; KLayout DRC passes (main and extra rules)
     - 52.24% start, 59.5% routed, die 3,477.6 x 695.5 um, 1,000,770 um2 of cells
   * - 13
     - 3
     - routing and extraction; stopped in the repair round
     - +0.527 flow extraction (before repair); -0.052 at global route
     - 0.00 flow extraction
     - +0.055 fast corner (flow extraction)
     - 0 at global route
     - 0 router markers before repair
     - 52.24% start, 59% at global route
   * - 14
     - 3
     - routing and extraction; repair round stopped by the trunk check
     - +0.600 flow extraction (before repair); +0.016 at global route
     - 0.00 flow extraction
     - +0.074 fast corner (flow extraction)
     - 0 at global route
     - 0 router markers before repair
     - 52.24% start, 60% at global route
   * - 15
     - 3
     - GDS, SIGNOFF PASS, own checks; no repair round needed
     - +0.469 (sign-off); -0.048 at global route; +0.469 flow extraction
     - 0.00 (sign-off)
     - +0.077 (sign-off, fast corner)
     - 0 at global route
     - 0 router markers
     - 52.24% start, 59% routed, 1,406,101 um2 of cells and macros
   * - 16
     - 3
     - GDS; sign-off stopped by hand in its DRC step
     - -0.048 at global route; +0.469 flow extraction
     - 0.00 flow extraction
     - +0.077 fast corner (flow extraction)
     - 0 at global route
     - 0 router markers
     - as run 15
   * - 17
     - 3
     - global route; stopped on the placement check (DPL-0033)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - as run 15 up to the tree
   * - 18
     - 3
     - ``make signoff`` from a clean checkout: GDS, SIGNOFF PASS, own checks
     - +0.566 (sign-off); +0.039 at global route; +0.565 flow extraction
     - 0.00 (sign-off)
     - +0.075 (sign-off, fast corner)
     - 0 at global route
     - 0 router markers
     - 52.24% start, 59% routed, 1,405,746 um2 of cells and macros
   * - 19
     - 3
     - ``make signoff`` from a clean checkout: GDS, SIGNOFF PASS, own checks, views
     - +0.650 (sign-off); -0.045 at global route; +0.650 flow extraction
     - 0.00 (sign-off)
     - +0.081 (sign-off, fast corner)
     - 0 at global route
     - 0 router markers
     - 52.24% start, 59% routed, 1,405,690 um2 of cells and macros
   * - 20 (release 1.0)
     - 3
     - ``make signoff`` from a clean checkout of 39de0ee: GDS, SIGNOFF PASS, own checks, views
     - +0.650 (sign-off); -0.045 at global route; +0.650 flow extraction
     - 0.00 (sign-off)
     - +0.081 (sign-off, fast corner)
     - 0 at global route
     - 0 router markers
     - 52.24% start, 59% routed, 1,405,690 um2 of cells and macros

Records: *Run 1, first placement*, *Run 2, first routed layout*, *Run 3,
placement of the pipelined radial detector*, *Run 4, back end of run 3*, *Run
5, cloned clock gates and the ECO stage*, *Run 6, make signoff on the frozen
RTL*, *Run 7, ECO without locked neighbours*, *Run 8, the routed database
without the ECO's rerouting*, *Run 9, correlation and repair trials on run 8's
layout*, *Run 10, fitted estimates and repair in the routing session*, *Run 11,
density 0.72*, *Run 12, the release candidate*, *Run 13, fences that keep
their slices' link-side logic out*, *Run 14, clock root repeaters*, *Run
15, closure of timing and transitions*, *Run 16, one clean checkout of run 15's
flow*, *Run 17, close trunk cells set touching*, *Run 18, one clean checkout with
close trunk cells touching*, *Run 19, links within pin access* and *Release
1.0* (run 20) below.

Run 1, first placement
----------------------

The first synthesis at 4 channels counted 60,552 logic cells (buffers and ties
aside), against 51,361 at 3. The statement of work asks for the count nearest
33,000 cells within 3 to 5 channels, so the design is built with 3 channels
from run 2 on.

Placement ended at -1.73 ns. The worst endpoints were the loop controller's
accumulator and integrals, behind strings of about forty ``rebuffer`` cells
that timing repair had left on one path::

   u_loop_ctrl/accumulator[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.08    9.81   -1.73 (VIOLATED)
       1    0.01    0.08    0.21    2.96 ^ u_loop_ctrl/rebuffer41146/X (sg13g2_buf_1)
       1    0.00    0.04    0.13    3.09 ^ u_loop_ctrl/rebuffer41145/X (sg13g2_buf_1)

The placement stage now removes runs of ``rebuffer`` cells after setup repair
and repairs those paths again by sizing alone. In run 2 the worst 20 placed
paths hold 6 such cells in all.

Run 2, first routed layout
--------------------------

The whole chain ran from synthesis to GDS: trunk, local trees, repair at both
corners, global route with no overflow, detailed route with 0 router
violations, fill and streaming. Sign-off was run on it with
``--only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, macros, grid, routing, corners, clocks, constrained, exceptions
     - pass
   * - slack
     - 70 of 72 items, setup -5.03 ns in ``func`` and -4.32 ns in ``func_fresh`` at the slow corner, hold met
   * - electrical
     - 696 pins over 0.6 ns, 9 SRAM outputs over 64 fF
   * - antenna
     - 7 nets over the ratio of 200
   * - parasitics
     - 52 double-width clock tap nets with no or partial parasitics
   * - sdc
     - scan ports had no budget in the functional modes

The worst path runs from the front-end input register to the radial
detector's squarer::

   fail setup/func/slow_1p08V_125C: -5.0289 ns (at least 0), beam_sum[13]$_DFF_PN0_/Q to u_radial_detector/square[23]$_DFF_PN0_/D; 134 of 11548 endpoints miss

At placement the same path showed 2.3 ns of fanout buffering along the strip
and 7.7 ns in the folded squarer, a chain of adds. The RTL now takes a local
copy of the samples beside the detector and forms both products in two halves,
like delta times sum, one cycle later. The bench passes unchanged. The next
worst paths were the frequency program's interpolation into the frequency word
(-1.1 to -1.8 ns at global route) and ``core_rst_n`` to the link ports under
their ``set_max_delay`` (-1.4 to -2.2 ns).

The clock trunks are routed at double width on Metal4 and Metal5 (590 trunk
nets, 76.8 mm), but 4.1 mm of them run on Metal2 and Metal3 near buffer and gate
pins, which the trunk check fails. Detailed routing was started at -3.5 ns,
further from closure than planned, to have a first layout. No repair after
routing was made. KLayout DRC, LVS, power, IR drop, equivalence, gate-level
simulation and the crossing check were not run on this layout.

The layout picture ``runs/layout.png`` is of this run (metal layers only).

Run 3, placement of the pipelined radial detector
-------------------------------------------------

The same flow on the RTL with the radial detector's products pipelined ended
placement at -0.224 ns, within the 0.43 ns (5% of the period) allowed at this
stage, with a total of -6.92 ns::

   timing: check_setup 0 problems
   timing: worst slack -0.224 ns, total -6.92 ns

The worst endpoints are now the sequencer's frame countdown and the read
queue's value registers, both small control paths::

   u_sequencer/frames_left[23]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)    8.06    8.28   -0.22 (VIOLATED)
   u_cfg_regs/queue_value[1][9]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.07    8.28   -0.20 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - placed WNS (ns)
     - -2.03
     - -0.224
   * - placed TNS (ns)
     - -44.8
     - -6.92

Run 4, back end of run 3
------------------------

The placed database of run 3 went through the clock tree, repair, global and
detailed routing and the GDS, and the whole sign-off was run on it. The first
attempt stopped in the tree stage::

   [INFO DPL-0035]  u_vector_unit/result\[1\].result_gate/gate_cell
   [ERROR DPL-0036] Detailed placement failed.

The tree builder had moved the vector unit's result gates and their first
buffers to about (640, 561) um, in the halo of channel 0's SRAM above the
channel's fence, where no legal row lies within the legalizer's reach. New cells
anywhere in a fence's column now join that fence.

After the tree, register clock latency ran from 0.93 to 2.90 ns. The phase-bus
switch gate clocks 72 registers spread over 2.7 mm, and its branch was a chain
of nine buffers (2.81 ns at the register). Repair after the tree also chased a
path that no sign-off mode has, from ``core_rst_n`` through the reset bypass to
``link_out_valid`` (-2.44 ns), because the flow leaves ``test_mode`` free::

   core_rst_n (in) -> ... -> u_link_port/_429_/Y -> link_out_valid (out)   -2.442 slack (VIOLATED)

Global routing with repair ended with no overflow, and detailed routing with no
marker; one antenna round after detailed routing left no antenna net. The full
sign-off run then gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, placement, coverage, grid, corners, routing, macros, constrained, exceptions, sdc, lvs, mutants, goals, antenna
     - pass (antenna: the pending row had nothing left under it)
   * - rtl, structure, crossings, equiv, power, ir, gatesim
     - could not run: Yosys stopped on ``clock_rib_core_0``, a cell and a net of the same name
   * - record
     - failed: ``runs/signoff.csv`` had no row yet
   * - parasitics
     - 47 nets without full parasitics, all trunk and tap nets named like their buffer
   * - slack
     - setup -3.03 ns (``func``), -2.40 ns (``func_fresh``), channel 1 ``table_word`` to ``sine_carry_low``; hold passes
   * - electrical
     - 726 pins over 0.6 ns, 5 SRAM ``A_DOUT`` pins over 64 fF (73.4 fF)
   * - clocks
     - port skew 0.77 ns against 0.5 (phase-bus registers at 2.007 ns, mean 1.238); clock slew 180 ps at typical on 6 pins
   * - drc
     - pass, main and extra rules, in 76 minutes; density not checked

The name clash explains the parasitics finding of run 2 as well: the trunk
script named each new net after its buffer. Nets are now named apart, and the
run 5 and run 6 flows carry the other fixes (cloned and balanced gates, the
bypass path left out of the flow's repair, repair with margins and an ECO stage).

Run 5, cloned clock gates and the ECO stage
-------------------------------------------

The same RTL as run 4 with clock gates copied for each group of their
registers (53 copies on ``core_clk``, 8 on ``link_clk``), repair with incremental
global routing, and the new ECO stage on the extracted routed design. The tree
balancing came after this run and is not in it. Latency after the tree ran from
0.42 ns (SRAMs) to 2.40 ns; the widest gated branch now spans about 520 um.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - slew misses
   * - after tree and repair
     - -1.518
     - -50.8
     - 103
   * - global route, repaired
     - -1.184
     - -15.4
     - 35
   * - detailed route (placement estimate)
     - -0.986
     - -19.1
     -
   * - extracted, before the ECO
     - -1.609
     - -26.8
     - 287
   * - extracted, after the ECO (finish stage)
     - -0.937
     - -8.39
     - 80

The ECO stage repaired 65 slew and 85 setup endpoints, rerouted 395 nets and
ended with no router marker, but 8 nets broke the antenna ratio on their new
routes. repair_design works on estimated wires, which is why it saw 65 of the
287 extracted slew misses, and sign-off reads RC 12% above the flow's nominal
extraction. The flow now repairs slew 20% and load 15% below the limits, aims
0.1 ns above zero setup slack, and runs antenna rounds after the ECO's routing.

Run 6, make signoff on the frozen RTL
-------------------------------------

``make signoff`` ran in a fresh clone of the RTL freeze (commit 97c1e65), with
the clock gates copied by region, the local trees balanced and repair with
margins. Synthesis gave 51,178 logic cells and 6,225 flip-flops, and 52%
starting utilization a die of 3,477.6 x 695.5 um (2.419 mm2). Placement ended at
-0.023 ns. The tree balancing took every local tree to within 0.15 ns of the
latest, and the sign-off ``clocks`` check, which failed on run 4 with 0.77 ns of
port skew, passes all 32 items.

.. list-table::
   :header-rows: 1

   * - stage (flow report)
     - WNS (ns)
     - TNS (ns)
     - slew misses
   * - after tree and repair
     - -1.167
     - -7.56
     - 29
   * - global route, repaired
     - -0.481
     - -2.14
     - 17
   * - detailed route (placement estimate)
     - -0.340
     - -2.10
     - 11
   * - extracted, before the ECO
     - -1.723
     - -21.06
     - 71
   * - extracted, after the ECO (finish stage)
     - -2.412
     - -26.34
     - 115

Power was 69.3 mW on the workload, and hold passed (+0.077 ns). Sign-off
passed lock, design, size, bench, structure, placement, crossings,
equiv, coverage, grid, corners, gatesim, macros, power, constrained,
exceptions, clocks, sdc, rtl, mutants, ir and goals. It failed on
``routing`` and ``lvs`` (60 open nets), ``drc`` (111 minimum-area markers on
the same wires), ``parasitics`` (the same 60 nets), ``record`` (no row yet),
``slack`` (-2.92 ns), ``electrical`` (177 slew pins, one SRAM output at
65.4 fF) and ``antenna`` (a pending row with nothing under it)::

   fail opens: 60 of 64860 signal nets open: clock_rib_core_5_out (clock_tap_core_3/A on Metal1 at 770.000 459.062 um does not reach clock_tap_core_4/A), ...
   fail rules/Min_Area/Metal4: 60 in .../routing/violations.txt: clknet_0_clock_tap_core_15_out at 159.360 293.580 um, ...

The opens are in the ECO stage's output and not in its input. The stage's
detailed routing on the database read from file turned 74 wires of the clock
trunk rule into single points, for example on ``clock_rib_core_0_out``::

   NEW Metal4 ( 176640 453600 200 )

where ``5_route.odb`` has ``NEW Metal4 ( 176640 439200 200 ) ( * 538860 200 )``,
and the GDS has no Metal4 between y = 453.6 and 515.6 um at x = 176.6 um. A trial
that rerouted two nets of ``5_route.odb`` produced 71 such segments on other
nets before any antenna check ran; routing within the session that made the
wires (the antenna rounds of the detailed-routing stage) produced none. The
same ECO also moved resized cells up to 90 um past their locked neighbours, and
setup went from -1.72 to -2.41 ns. This also explains the partial parasitics of
runs 2 and 4 in part: run 4's 47 nets had, in addition, the cell-and-net name
clash.

The own checks that ``make signoff`` ran after run 6's sign-off: the
four-state check, the scan shift through all 8 chains of the final netlist
(6,225 flip-flops) and the targets check pass; the trunk check fails (382
pieces on 293 of 1,090 trunk nets); the transitions check passed on the flow's
own nominal extraction, which is why it now reads the sign-off command's corner
files.

Run 7, ECO without locked neighbours
------------------------------------

The ECO stage of run 6 was run again on its routed database with all cells free
to move in legalizing. It touched 2,697 nets and was stopped in its detailed
routing once the trial above had shown that this routing opens trunk nets.

Run 8, the routed database without the ECO's rerouting
------------------------------------------------------

The ECO stage now passes ``5_route.odb`` on unless ``ECO_ROUTE`` is set, and run
8 is run 6's routed database through that stage, the finish stage and the GDS.
It is what the committed flow builds. The whole sign-off ran with ``--record``
(``runs/signoff.csv``) and passed 25 checks; with the pending rows of run 6's
time it ended FAIL only on two rows that had nothing left under them (antenna,
parasitics), which are removed since, and a run of those checks with the new
rows ends OPEN on slack and electrical::

   figures: ... die_area_um2=2.4187e+06 core_area_um2=2.3647e+06 cell_area_um2=9.8984e+05 wire_length_um=3.593e+06 power_mw=69.484 period_ns=8.695 setup_slack_ns=-2.3426 hold_slack_ns=0.089013 ...
   SIGNOFF FAIL miastko_llrf (not signed off): 25 passed; failed: antenna, parasitics; open: slack, electrical; ...


.. list-table::
   :header-rows: 1

   * - check
     - run 6
     - run 8
   * - routing
     - 60 opens, 111 minimum-area markers
     - pass
   * - lvs
     - 60 opens
     - pass
   * - parasitics
     - 60 nets partial
     - pass
   * - setup, ``func`` slow
     - -2.92 ns, 39 endpoints
     - -2.34 ns, 42 endpoints
   * - setup, ``func_fresh`` slow
     - -2.27 ns
     - -1.76 ns
   * - slew over 0.6 ns, slow
     - 177 pins
     - 191 pins, worst 1.126 ns
   * - SRAM output load over 64 fF
     - 1 pin
     - 2 pins, worst 78.2 fF
   * - drc
     - 60 M4.d and 51 M5.d markers, at the opens
     - pass, main and extra rules, in 73 minutes; density not checked
   * - power, ir, clocks, gatesim, equiv, rtl, crossings
     - pass
     - pass (69.5 mW)

The worst path is channel 0's phase add, ``offset_step[7]`` to
``channel_phase[31]``; the flow saw -0.48 ns there at global route and -1.72 ns
on its nominal extraction, and sign-off reads the slow corner at 1.12 times the
nominal capacitance. The own checks on run 8: scan shift through all 8 chains
(6,225 flip-flops) passes, the four-state check passes, the targets check passes
(52.00% starting utilization, core 4.996:1, die 5.000:1, derates in every mode,
phase to drive 11 on every channel), the transitions check fails with the
sign-off corners (202 data pins at slow, no clock pin over 0.3 ns) and the
trunk check fails (293 pieces on 243 of 1,090 trunk nets below Metal4).

What the next run needs: the flow's wire estimate brought up to the extracted
slow corner, so that repair at global route sees these paths, and an ECO whose
rerouting keeps the wires of the trunk rule.

Run 9, correlation and repair trials on run 8's layout
-------------------------------------------------------

No new layout. The 20 worst sign-off endpoints of run 8 were timed at four
sources of parasitics (``scripts/correlation.tcl``, tables in
``runs/correlation_run8.txt``). Means over the 20 paths, same netlist and the
sign-off's SPEF for the last column:

.. list-table::
   :header-rows: 1

   * - parasitics
     - worst (ns)
     - cell delay (ns)
     - net delay (ns)
     - skew (ns)
     - path wire (fF)
   * - global routes, stock layer RC
     - -0.480
     - 7.638
     - 0.064
     - -0.390
     - 475
   * - global routes, fitted layer RC
     - -1.483
     - 8.562
     - 0.083
     - -0.377
     - 562
   * - flow extraction, nominal
     - -1.723
     - 8.688
     - 0.092
     - -0.343
     - 549
   * - sign-off SPEF, maximum RC
     - -2.530
     - 9.316
     - 0.101
     - -0.349
     - 616

The gap lives in data cell delay, driven by wire capacitance. The stock view
had wire resistance 1.5 to 6 times too high, which shielded the drivers from
their load, vias at a tenth of the kit's 20 ohm, and Metal5 capacitance at less
than half. Via resistance moves these paths by 0.02 to 0.03 ns, and skew agrees
within 0.05 ns in every column. The nets of the adders and multipliers carry
about 13% more capacitance than the per-layer fit gives them; with the fit
raised by 10% the estimate read -2.13 ns, a mean error of 0.25 ns. The columns
use the kit's own slow Liberty; the platform copy that sign-off reads gives
-2.343 ns on the same SPEF, as sign-off reported.

Two repair trials followed. Routed again from ``5_1_grt.odb`` in one session, the
layout had 0 router markers, and repair on its extracted corners took the
estimate from -2.531 ns to -0.991 ns by sizing alone (``makeBufferedNet
failed`` on the long paths), after which legalizing with the unchanged cells
locked stopped with DPL-0017. On ``5_route.odb`` read from file, repair went
from -2.34 to -0.793 ns with 579 buffers; legalizing failed locked and within
40 um, and unbounded it moved one cell 245 um. Incremental global routing then
dropped the trunk rule on four trunk nets::

   [ERROR DPL-0017] cannot place instance u_cfg_regs/_5266_.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_sequencer\/channel\[0\].value_clk

The fixes: the flow's estimates now come from the fit (``flow/layer_rc_slow.tcl``)
with a detour factor of 1.10 and the platform Liberty; repair on extracted
corners runs in the routing session; only new cells join a fence, legalizing
widens its reach in steps, and the trunk rule is put back before detailed
routing.

Run 10, fitted estimates and repair in the routing session
-----------------------------------------------------------

Commit 92e5240 (carry-save channel phase, fitted layer RC, platform Liberty,
SRAM output buffers, trunk cells side by side, repair in the routing session),
placement density 0.62. The estimate now tracks the extraction: global route
read -2.041 ns and the extracted slow corner -2.144 ns on the same layout.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - slew misses
     - hold, fast (ns)
   * - placement, ideal clocks
     - -0.075
     - -0.13
     -
     -
   * - tree and repair
     - -1.433
     - -7.22
     - 26
     - +0.071
   * - global route
     - -2.041
     - -19.75
     - 58
     - +0.076
   * - extracted, before repair
     - -2.144
     - -21.40
     - 59
     - +0.079

The worst classes at global route were ``loop_ctrl`` from ``operand_b`` to
``product_sum`` (-2.04 ns, the digit encoding and the buffer trees of the digit
nets in series with the rows and the tree), the sine interpolation's low carry
(-1.18 ns), the vector unit (-0.94 ns) and the channel phase (-0.74 ns). The
units were spread wide: 80% of ``loop_ctrl``'s cells spanned 854 um. A
placement trial at density 0.72 from the same floorplan held ``loop_ctrl`` to
595 um and took TNS at global route to -11.37 ns, with channel 0's 16-bit
``offset_step`` subtraction now worst at -2.22 ns.

The first repair round on the extracted corners took the estimate to -1.082 ns,
but legalizing failed with the unchanged cells locked and then within 40 um and
10 um (DPL-0017 on an antenna diode, a ``cfg_regs`` flip-flop and a new
buffer); unbounded, it moved one cell 536.5 um, and 2,271 nets went back to the
router. The run was stopped there after two hours of routing, to free the
machine for run 11. The trunk check of the repair round was seen to stop on a
bad input: on run 8's routed database with the rule taken off one trunk net and
the wire of another destroyed, it reported ``2 trunk nets damaged:
clknet_0_clock_tap_core_0_out lost its rule; clknet_0_clock_tap_core_10_out is
unrouted``.

Run 11, density 0.72
--------------------

Commit ea05199 (run 10's flow with the digit register in ``loop_ctrl``, the
two-stage ``offset_step``, density 0.72 and the ECO fixes), from a clean clone.
After the tree and repair it read -0.516 ns and TNS -3.43 ns, the best so far,
but global routing ran 100 extra iterations without clearing its overflow and
then dropped the trunk rule on 20 nets, the root and three ribs among them::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_root_core_out

It was still iterating 40 minutes later and was stopped. The flow now restores
the rule after global routing, and the density is 0.68 (run 12).

Run 12, the release candidate
-----------------------------

A clean clone of commit 55dcb37, made with ``make signoff PLACE_DENSITY=0.68``
(commit d694d31 made 0.68 the setting). Synthesis gave 51,174 logic cells and
6,309 flip-flops, 52.24% of the held core. The routing session routed with 0
markers, and its first repair round on the extracted corners took the estimate
from -1.532 to -0.569 ns, but legalizing failed at every bound (DPL-0017 on a
new hold buffer, then on old cells), the unbounded pass moved one cell 250 um,
and rerouting the 2,546 touched nets still had 3,718 markers after an hour. The
layout was therefore taken as the routing session wrote it before repair
(``5_2_eco_0.odb``, the database that ``ECO_ROUNDS = 0`` writes as
``5_route.odb``) and carried through the ECO report, finish, GDS and sign-off,
with the ECO report's file-name fix of commit 974547d::

   FAIL  electrical   5 of 37 items passed
   OPEN  slack        70 of 72 items passed
   PASS  drc          3 of 3 items passed, 3482 s
   FAIL  record       16 of 18 items passed
   SIGNOFF FAIL miastko_llrf (not signed off): 27 passed; failed: electrical, record; open: slack; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - run 8
     - run 12
   * - setup, ``func`` slow
     - -2.34 ns, 42 endpoints, TNS -35.5 ns
     - -1.53 ns, 21 endpoints, TNS -19.03 ns
   * - setup, ``func_fresh`` slow
     - -1.76 ns
     - -1.01 ns
   * - hold, fast
     - +0.089 ns
     - +0.048 ns
   * - slew over 0.6 ns, slow / typical
     - 191 / 2 pins
     - 134 / 7 pins, worst 1.148 ns
   * - SRAM output load over 64 fF
     - 2 pins, worst 78.2 fF
     - 1 pin, 104.4 fF
   * - fanout over 8
     - none
     - 1 tree buffer with 16 loads
   * - trunk pieces below Metal4 (own check)
     - 343 on 243 of 1,090 trunk nets
     - 137 on 122 of 918
   * - power, IR drop
     - 69.5 mW, 0.085%
     - 69.6 mW, 0.13% (1.59 mV)
   * - routing, lvs, drc, antenna, clocks, crossings, equiv, gatesim
     - pass
     - pass

The worst class is now channel 1's phase add: ``switch_stage[5]`` drives the
select of 48 operand bits, then the carry-save step and the 32-bit add. The
estimate tracked sign-off far better than in run 8 (``runs/correlation_run12.txt``:
-1.111 ns at global route against -1.532 ns). The own checks: the four-state
check, the scan shift through all 8 chains of the final netlist (6,309
flip-flops, chains of 852 or 853 and 341) and the targets check pass; the
transitions check fails (134 data pins at slow, 2 clock pins at the spine
buffer, worst 0.351 ns) and the trunk check fails (137 pieces on 122 of 918
trunk nets). The sign-off ran without ``--record``, so the record check compared
against run 8's row; ``make signoff`` now records.

What the next run needs: legalizing in the repair round that keeps unchanged
cells in place (the cells that DPL-0017 names are to be understood first), the
tree stage's fanout split, and a faster select on the phase add.

Run 13, fences that keep their slices' link-side logic out
----------------------------------------------------------

Every failing setup endpoint of run 12 but one lay in channel 1, and the one
other in ``cfg_regs``; channels 0 and 2, with the same logic, passed. Run 12's
placed database had 360 and 405 cells of ``cfg_regs``, ``loop_ctrl``,
``sequencer`` and ``phase_bus`` on the rows beside the tables of channels 0
and 1, above their fences; after the tree stage none were left there. The tree
stage's fence rule tested a new cell's x against the slice alone, so those
cells joined the channel fences and were legalized down into them, and the
phase add of channel 1 spread over 230 x 130 um with three wire buffers in
series on one operand (sign-off path of run 12, ``switch_stage[5]`` to
``channel_phase[24]``). Commit 692d37e lets a cell join a fence only inside
its box or from the cut rows of the table's halo::

   fences: 44 new cells joined the channel fences, 777 on rows above a fence stay out

A clean clone of 45158eb with that commit pulled in before the back end read
-0.052 ns at global route (run 12: -1.111 ns) and +0.527 ns on its own
extraction of the routed design, with hold at +0.055 ns, 2 slew and 1 fanout
misses. The repair round then stopped on a diode inside a fence::

   [INFO DPL-0035]  ANTENNA_10
   [ERROR DPL-0036] Detailed placement failed.

Antenna repair places a diode beside its gate, inside the fence, and the diode
belongs to no group; six diodes of the first antenna round stood so. Commit
527a92e makes the fences inclusive while antenna repair places diodes, and
each new diode joins the fence it stands in.

Run 14, clock root repeaters
----------------------------

A clean clone of 11c1038: run 13's flow with a repeater on each root wire
longer than 1,200 um (run 12 read 0.351 ns at a spine buffer 2,035 um from the
root). Global route read +0.016 ns, and the flow's extraction of the routed
design +0.600 ns with hold at +0.074 ns and no slew or load miss. The one miss
was a fanout of 9 on ``clock_rib_core_5``, 8 taps and a diode that the first
antenna round put on the rib. The repair round cannot mend a clock net's
fanout; it rerouted 344 nets and then stopped on its own trunk check::

   eco: 5 trunk nets damaged: clock_rib_core_5_out has 1 new single-point paths; ...

Commit 527a92e builds the trunk with 7 loads a buffer, one under the limit, and
commit 1c3d4b2 keeps the database that a failed round started from, and says
so, in place of stopping the stage.

Run 15, closure of timing and transitions
-----------------------------------------

A clean clone of commit 527a92e, fast-forwarded to 1c3d4b2 (the routing
stage's fallback for a failed repair round) before the routing stage began,
built with ``make build/flow/5_route.odb`` and then ``make signoff`` after
commit 927f0ae, which changed only the pending list; no stage ran twice. The
trunk had 21 ribs at 7 loads each and one root wire repeater. Global route
read -0.048 ns; the routing session routed with 0 markers, one antenna round
added 2 diodes, and its extraction read no miss, so no repair round ran::

   5_2_eco_0: setup_wns_slow_ns 0.469
   5_2_eco_0: hold_wns_fast_ns 0.077
   5_2_eco_0: misses 0

``signoff run --only electrical,slack`` on the finished layout::

   FAIL  electrical   37 of 40 items passed
        fail pending/slew/*: nothing fails under the pending row ...: remove the row
   FAIL  slack        72 of 74 items passed
        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

The worst setup slack is +0.469 ns aged and +0.909 ns fresh at slow, hold
+0.077 ns at fast, with no slew, load or fanout miss at any corner. The own
transitions check on the sign-off's parasitics passes (worst data 0.554 ns at
an SRAM address pin, worst clock 0.186 ns at a spine buffer, at slow). The
clock trunk check still fails: 137 pieces on 131 of 1,031 trunk nets, 0.7 to
40 um long (median 7.9 um), each beside a cell of its net.

.. list-table::
   :header-rows: 1

   * - check
     - run 12
     - run 15
   * - setup, ``func`` slow
     - -1.53 ns, 21 endpoints
     - +0.469 ns
   * - setup, ``func_fresh`` slow
     - -1.01 ns
     - +0.909 ns
   * - hold, fast
     - +0.048 ns
     - +0.077 ns
   * - slew over 0.6 ns, slow / typical
     - 134 / 7 pins
     - 0 / 0
   * - SRAM output load over 64 fF
     - 1 pin, 104.4 fF
     - none
   * - fanout over 8
     - 1 tree buffer with 16 loads
     - none
   * - clock pins over 0.3 ns (own check)
     - 2, worst 0.351 ns
     - none, worst 0.186 ns
   * - trunk pieces below Metal4 (own check)
     - 137 on 122 of 918
     - 137 on 131 of 1,031

The whole ``make signoff`` of run 15, with ``--record``::

   PASS  drc          3 of 3 items passed, 4942 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS miastko_llrf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Static IR drop 1.32 mV (0.11%) on the worst rail, power 70.2 mW at typical,
clock slew 69.4 ps. The own checks that ``make signoff`` runs after it ended
``own checks: 4 passed, 1 failed``: the four-state check, the scan shift
through all 8 chains of the final netlist, transitions and targets pass; the
clock trunk check fails (137 pieces on 131 of 1,031 trunk nets). The run is not one clean checkout of a single commit: the
clone was fast-forwarded from 527a92e to 1c3d4b2 before routing and to 927f0ae
(the pending list) before sign-off.

Run 16, one clean checkout of run 15's flow
-------------------------------------------

A clean clone of commit 92debeb (run 15's flow and documents) with ``make
signoff``. Every stage gave run 15's figures: global route -0.048 ns, the
routing session's extraction +0.469 ns setup and +0.077 ns hold with no miss
and no repair round, and ``scripts/check_clock_trunks.py`` on the routed
database 137 pieces on 131 of 1,031 trunk nets, the same pieces as run 15.
Sign-off passed its checks up to LVS and was stopped by hand in the DRC step
(after 43 minutes of it), to free the cores for runs 18 and 19, whose flow
supersedes it. Run 16 therefore gives no sign-off verdict.

The pieces of runs 15 and 16 were read one by one (net, layer, the cells at
each end, and what stands between them; on the routed database, with the
guides of the global-route database):

.. list-table::
   :header-rows: 1

   * - kind
     - pieces
   * - Metal3 or Metal2 link between two cells of the net, same row, a cell of
       another trunk net between them
     - 46
   * - the same, same row, nothing between (6 to 13 um apart)
     - 16
   * - the same, neighbouring rows, not over each other
     - 43
   * - jog from one cell's pin to where the trunk comes down (3.6 to 40 um)
     - 35
   * - short piece with no cell at either end
     - 3

Every link lies inside the global router's guides: a trunk net's guides reach
Metal1 to Metal3 in each gcell (7.2 um) that holds one of its pins, and two
pins in the same or neighbouring gcells make a continuous Metal3 guide, along
which the detailed router links them rather than climbing twice to Metal5. The
side-by-side step of run 12 moved each close cell to the right of its anchor,
also where a load of another net already stood; legalizing then put that load
between the two (for example the loads ``clkbuf_3_3_0`` and ``clkbuf_3_2_0`` of
``clknet_0_clock_tap_core_3_out``, 12.5 um apart with ``clkbuf_5_13`` between
them). In run 15's routed database 706 trunk cells stand within 45 um of a cell
of their net without touching one.

Run 17, close trunk cells set touching
--------------------------------------

A clean clone of commit b61676e: nets are taken from the clock ports down, the
close cells of each net are set abutting in a row or in the neighbouring row
over a cell of the net, in the free slot nearest to where they stood, and held
FIRM. The global-route stage stopped on the placement check::

   [WARNING DPL-0005] Overlap check failed (54).
    clkbuf_0_u_outbound_fifo\/gen_row\[4\].row_clk (sg13g2_buf_8) overlaps clkbuf_0_u_outbound_fifo\/gen_row\[0\].row_clk_clone_1 (sg13g2_buf_8)
   Error: global_route.tcl, 43 DPL-0033

A cell set beside its group could land where a later group's anchor stood,
and that anchor was then held where it was, on top of it. Commit 8f3950a keeps
a cell in place only where no held cell stands and otherwise gives it the
nearest free slot; on run 15's tree database the step then passes
``check_placement`` and leaves 30 cells within 45 um of a cell of their net
without touching one (706 in run 15).

Run 18, one clean checkout with close trunk cells touching
----------------------------------------------------------

A clean clone of commit 8f3950a with ``make signoff``, nothing changed by hand.
The clock layers step set 1,729 cells touching a cell of their net and left 30
within 45 um of one without touching it; global route read +0.039 ns (run 16:
-0.048 ns), with no overflow. The routing session routed with 0 markers and
its extraction read::

   5_2_eco_0: setup_wns_slow_ns 0.565
   5_2_eco_0: hold_wns_fast_ns 0.075
   5_2_eco_0: max_fanout_violations 1

The fanout miss is ``wire32908``, a repair buffer driving six clock gates'
enables from an SRAM output and the six antenna diodes that the macro nets get
at each gate: the flow's report counts the diodes as loads (12 against 8), the
sign-off's electrical check does not and passes. The repair round that the miss
started did not legalize with the unchanged cells locked (DPL-0017 on
``clkbuf_4_12__f_clock_tap_core_5_out``, a held trunk cell), placed its 52 cells
with the wider bound, rerouted 369 nets and gave five trunk nets single-point
paths, so the stage kept the routing it started from::

   eco: round 1 not kept: eco: 5 trunk nets damaged: clock_rib_core_6_out has 2 new single-point paths; ...
   eco: 5_2_eco_0.odb written as the routed database, with its figures

The whole sign-off, with ``--record``::

   PASS  slack        72 of 72 items passed, 229 s
   PASS  drc          3 of 3 items passed, 4546 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS miastko_llrf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.566 ns aged and +1.000 ns fresh at slow, hold +0.075 ns aged and
+0.103 ns fresh at fast; IR drop 1.55 mV (0.13%) on VDD and 1.30 mV (0.11%) on
VSS; 70.07 mW at typical; clock slew 75.4 ps; core clock port skew 0.080 ns at
slow. Own checks: four-state, scan shift (8 chains, 6,309 flip-flops),
transitions (worst 0.574 ns data, 0.187 ns clock, at slow) and targets pass;
the clock trunk check fails with 80 misses on 78 of 1,031 trunk nets (run 16:
137 on 131). Of its 67 two-cell links, 59 join a load abutting its driver on
the west in the same orientation: the load's input lies on its west side and
the driver's output on its east side, so the Metal3 link (10.8 um) crosses both
cells and leaves the row-height window of each. Commit e8b0823 sets a cell
beside a cell of its net only where the link between their pins stays within
pin access, mirrored where that is needed.

Run 19, links within pin access
-------------------------------

A clean clone of commit e8b0823 with ``make signoff``, then ``make views``,
``make view-checks`` and ``make layout-picture`` in the same clone; nothing
changed by hand. The clock layers step set 1,766 cells touching a cell of their
net within pin access and left 30 without such a link; global route read
-0.045 ns with no overflow. The routing session routed with 0 markers and one
antenna round, and its extraction read::

   5_2_eco_0: setup_wns_slow_ns 0.650
   5_2_eco_0: hold_wns_fast_ns 0.081
   5_2_eco_0: max_fanout_violations 1

The fanout miss is ``fanout28696`` (9 loads counted by the flow, diodes
included); the sign-off's electrical check passes it. The repair round that it
started did not legalize with the unchanged cells locked (DPL-0017 on the held
trunk cell ``clkbuf_4_12__f_clock_tap_core_5_out``, then on a channel 1
register within the wider bound), and after rerouting 365 nets it gave one
trunk net four single-point paths, so the stage kept the routing it started
from, as in run 18.

The whole sign-off, with ``--record`` (``runs/signoff.csv`` is its record)::

   PASS  electrical   37 of 37 items passed, 202 s
   PASS  slack        72 of 72 items passed, 204 s
   PASS  ir           2 of 2 items passed, 553 s
   PASS  lvs          11 of 11 items passed, 614 s
   PASS  drc          3 of 3 items passed, 4531 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS miastko_llrf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.650 ns aged and +1.115 ns fresh at slow (worst path ``u_cfg_regs``
``table_code[1]`` to ``A_ADDR[2]`` of the sequencer's phase-table bank 0), hold +0.081 ns
aged and +0.103 ns fresh at fast; no slew, load or fanout miss at sign-off; IR
drop 1.68 mV (0.14%) on VDD and 1.29 mV (0.11%) on VSS; 70.04 mW at typical;
clock slew 68.1 ps at typical; core clock latency 1.62 ns mean at slow with
port skew 0.088 ns. The flow's extraction read the sign-off's worst setup slack
to the picosecond. Own checks::

   scan_shift: PASS 8 chains, 6309 flip-flops, lengths 853 853 852 853 852 853 852 341, netlist build/flow/6_final.v
   slow     data worst 0.587 ns (u_freq_program/wire25712/A), 0 over 0.6; clock worst 0.198 ns (clock_spine_core_0_1/A), 0 over 0.3
   check_transitions: PASS no pin over 0.6 ns on data or 0.3 ns on clocks at slow, typical, fast
   check_clock_trunks: FAIL 27 misses on 25 of 1031 trunks
   check_targets: PASS utilization, outline, derates in every mode and phase-to-drive latency
   own checks: 4 passed, 1 failed

The four-state check passes as well. The trunk misses are 28 pieces, 1.2 to
12.7 um long (median 6.2 um): 18 jogs of 3.6 to 8.8 um from a pin to where the
trunk comes down, 9 links between two cells of one net (4 in one row with
another net's buffer between, 4 on Metal2 between cells two or three rows
apart, 1 between abutting cells) and one 1.2 um piece at no cell.

.. list-table::
   :header-rows: 1

   * - trunk check (own), routed
     - pieces
     - misses, nets
   * - run 8
     - 293
     - on 243 of 1,090
   * - run 15 and run 16 (side by side, run 12's step)
     - 143
     - 137 on 131 of 1,031
   * - run 18 (close cells touching, from the ports down)
     - 84
     - 80 on 78 of 1,031
   * - run 19 (links within pin access, mirrored loads)
     - 28
     - 27 on 25 of 1,031

Views (``runs/views_run19.txt``): the LEF check and the Liberty check pass,
every model within 17.5 ps of flat timing; the views' own trunk report fails
with the same 27 misses.

Release 1.0
-----------

Run 20 is the release run. A clean clone of commit 39de0ee with an empty
``build/`` ran ``make signoff``, then ``make views``, ``make view-checks`` and
``make layout-picture``, once each, with nothing changed by hand. As in run 19,
``make views`` started once the sign-off's timing checks had written the
extracted corners, and ran beside its DRC. Commit 39de0ee holds the RTL,
constraints, flow and settings of run 19 (e8b0823). Since then only documents,
records and the sign-off configuration changed, and the configuration only by a
goal that holds the IR drop to the block's share of 0.5% per rail
(specification, section Power plan). The tag ``v1.0`` is on the commit that
adds this record and the README of the release. The commits between 39de0ee and
the tag change only the README, ``runs/`` and ``doc/``.

The run reproduced run 19. The flow's log is the same line for line up to the
sign-off, ``6_final.def`` is byte for byte the same, and the GDS holds the same
cells and shapes (KLayout's layout comparison, the time stamps aside). Of the
sign-off's 117 figures only ``rtl_simulation_s`` differs (1.247 against
1.267 s). Every item of every check is the same except for folder names and for
the new goal. The picture from ``make layout-picture`` and ``runs/signoff.csv``
from ``--record`` are byte for byte the files committed from run 19. The views
and their summary are the same files as run 19's (``runs/views_run20.txt``).

The sign-off (``runs/signoff.csv`` is its record)::

   PASS  electrical   37 of 37 items passed, 200 s
   PASS  slack        72 of 72 items passed, 203 s
   PASS  ir           2 of 2 items passed, 573 s
   PASS  lvs          11 of 11 items passed, 650 s
   PASS  drc          3 of 3 items passed, 4247 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS miastko_llrf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.650 ns aged and +1.115 ns fresh at slow, hold +0.081 ns aged and
+0.103 ns fresh at fast; IR drop 1.68 mV (0.14%) on VDD and 1.29 mV (0.11%) on
VSS, within the goal of 0.5%; 70.04 mW at typical; clock slew 68.1 ps. Own
checks::

   XCHECK PASS
   scan_shift: PASS 8 chains, 6309 flip-flops, lengths 853 853 852 853 852 853 852 341, netlist build/flow/6_final.v
   slow     data worst 0.587 ns (u_freq_program/wire25712/A), 0 over 0.6; clock worst 0.198 ns (clock_spine_core_0_1/A), 0 over 0.3
   typical  data worst 0.346 ns (u_freq_program/wire25712/A), 0 over 0.6; clock worst 0.161 ns (clock_spine_core_0_1/A), 0 over 0.3
   fast     data worst 0.207 ns (u_freq_program/bank0/memory/A_ADDR[0]), 0 over 0.6; clock worst 0.139 ns (clock_spine_core_0_1/A), 0 over 0.3
   check_transitions: PASS no pin over 0.6 ns on data or 0.3 ns on clocks at slow, typical, fast
   check_clock_trunks: FAIL 27 misses on 25 of 1031 trunks
   check_targets: PASS utilization, outline, derates in every mode and phase-to-drive latency
   own checks: 4 passed, 1 failed

View checks::

   views: written, but 1 recorded checks failed: clock_trunks.log
   check_lef: PASS the LEF agrees with the GDS and the pin order
   check_liberty: PASS every setup and hold figure of 4 models within 20 ps of flat timing
   view checks: 2 passed, 0 failed

The worst Liberty difference from flat timing is +17.5 ps, at ``link_in_valid``
setup in the slow aged model.

What failed or went unchecked:

* The clock trunk check fails with 27 misses (28 pieces, 1.2 to 12.7 um) on 25
  of the 1,031 trunk nets, in the own checks and in the views' trunk report. It
  stands in ``signoff/pending``. The specification's trunk rule, Metal4 and
  Metal5 only, is therefore not met, and the block is not signed off at every
  target.
* The kit's density rules are not part of the block's DRC (the sign-off notes
  ``density was not checked``). The SRAMs, the kit's own macros, are not
  checked inside by DRC or LVS.
* The repair round on the extracted corners was started by the flow's fanout
  count, which counts antenna diodes as loads (``fanout28696``, 9 loads; the
  sign-off's electrical check passes it). It failed to legalize with the
  unchanged cells locked (DPL-0017), and after rerouting 365 nets it gave the
  trunk net ``clknet_0_clock_tap_core_0_out`` four single-point paths, so the
  routing stage kept the routing that the round started from, as in runs 18
  and 19.
* One mutant survives: the lost reset of ``x_shift_count`` in the vector unit,
  which changes no port.

CI on the tagged commit: ``bash .ci/run`` in a clean clone of 372c90d, with an
empty HOME and only the kit and tool variables set, ended ``5 passed, 0
failed`` in about 17 minutes, beside no other run. The tag ``v1.0`` was set on
372c90d after it passed.
