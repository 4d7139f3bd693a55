Release notes
=============

What changed in each release of ``miastko_llrf`` and why. The figures of each
release come from its release run, whose record in ``runs/runs.rst`` gives the
sign-off's lines; trials are recorded there as numbered runs.

After release 1.3
-----------------

These changes are in the tree and in no release. None touches the RTL, the
flow or the constraints.

* *Interface and programming model*, section Harmonic channel, states the stop
  and start bound at the port: the first drive sample that shows the change
  leaves within 16 core cycles after the write's effect time, and may have
  been made before it.
* The bench times every stop and start whose effect time the link fixes, from
  the ``link_clk`` edge that takes the write's last word to the first drive
  sample that shows it (7 core cycles at both channel counts), against that
  bound. The model's stop window is 16 core cycles (27 before), and the
  ``loops`` case stops and starts channel 0.
* The four-channel derivative passes its sign-off with DRC (run 43).
* The bench's ``reset_link`` run steps a link reset through every half core
  cycle of a status packet's crossing, each followed by a core reset alone,
  after which only whole status packets may leave; *Interface and
  programming model*, section Clocks and resets, states that a status packet
  cut by a link reset is not completed. Run 45 signed off that tree at
  release 1.3's level (SIGNOFF PASS, every recorded figure as run 44's); run
  46 passed the derivative's bench and gate simulation with it.

Release 1.3: register reads
---------------------------

Two register reads of release 1.2 return values that the block never holds,
at every channel count. A ``STATUS`` read decoded one core cycle behind a
machine-cycle-start event shows the swapped banks with the committed and kept
bits from before the event, because the banks turn one edge before the flags
follow. A ``CHANNEL_STATE`` read in the three cycles after a switch pairs the
new harmonic number, which multiply 1 takes first, with the old offset.
Release 1.3 changes no port, outline, clock or target.

Release 1.3 was built by run 44, a clean checkout of a3444ff taken through
``make signoff``, and is tagged ``v1.3`` on a3444ff. The sign-off gave
SIGNOFF PASS with every check run and none pending, and the own checks, the
views and the view checks pass (``runs/runs.rst``, Run 44). Its released and
ECO databases are byte for byte those of runs 39 and 41, the trials that
first laid out the mended RTL and signed it off from two builds.

RTL (*Interface and programming model*, section Registers):

* The decoder holds a register read behind a machine-cycle-start event until
  both table pairs have answered the event, as it holds table loads,
  ``COMMIT`` writes and events.
* Multiply 1 keeps its own copy of the harmonic number, and the reported
  ``harmonic_now`` loads with ``offset_now``. Eight flip-flops a channel.

Bench: ``status_event`` and ``state_switch`` fail on release 1.2's RTL and
pass on release 1.3's. A bench run can name several tests; the derivative
runs ``commit_hold``, ``status_event`` and ``state_switch`` in one, which
keeps it at the sign-off's 12 runs.

Flow:

* ``make signoff`` fails when the sign-off or the own checks fail; both
  ran with their exit status ignored.
* The clock trunk ECO holds each neighbour's patches in its scratch session,
  and its second pass's check judges patches and corner spacings on Metal4
  and Metal5. Run 39's ECO routed a rib 0.193 um from a patch that the
  scratch session did not hold, which failed ``routing`` and ``M4.b``.

Interface: 18 drive-sample pins of channels 0 and 2 move by 0.48 to 0.96 um
(``flow/pin_order.csv``), as their slices widen for the new flip-flops.

Release 1.2: power
------------------

Release 1.2 lowers the workload power (specification, section Power) without
changing the function, ports, outline, clocks or any target. The sign-off
configuration holds ``power_mw`` to at most 59.5 mW (release 1.1: 70.04 mW at
typical, run 24).

Release 1.2 was built by run 36 from commit 75d9a8f and tagged ``v1.2`` on
the commit that holds run 36's record (documents and records differ from
75d9a8f, nothing else). The sign-off gave SIGNOFF PASS with every check run
and none pending, and the own checks, the views and the view checks pass
(``runs/runs.rst``, Run 36). The first release run (run 35, f8d5d60) built
the same layout, byte for byte, and passed the same sign-off, but its views
and view checks failed on the pin-order file, which release 1.1's floorplan
had written (see Interface below); 59d8cd9 regenerated it.

RTL (specification, section RTL freeze):

* The clocks of 1,414 flip-flops that hold in most cycles are gated.
* Quarter-wave table reads of the address just read are skipped.

Clock plan (specification, section Clock plan):

* The local clock trees are built from ``sg13g2_buf_4`` and balanced with
  delay cells; trees of ``sg13g2_buf_8`` gave 68 ps of clock slew at typical
  against the sign-off's 150 ps and drew about a third more power (run 22).
  Trees of ``sg13g2_buf_4`` take about 0.3 ns of setup from every SRAM input
  pin (design review, P1 to P3), so each SRAM clock pin gets a delay
  cell ahead of it, and a tree buffer with a load pin over 0.15 ns at slow
  becomes ``sg13g2_buf_8``.
* The clock root, spine and ribs get an antenna diode at each load before
  global routing, so that antenna repair does not lift a rib to TopMetal1
  with a jumper (run 27: 16 ribs, 16 of the ECO's 78 pieces). The diodes are
  set beside their loads within the trunk check's pin access, on the side of
  the guarded pin, and held there (272 of 276 in runs 33 and 34).

Flow (specification, section Transitions):

* Every SRAM input whose slew at slow stands within 20% of its own limit gets
  a buffer beside its driver, at the tree stage's repair and in the global
  route stage after each legalizing. ``repair_design`` leaves SRAM pins
  anywhere below their 0.5952 ns, and run 26's two address pins crossed it
  once their driver had moved and their wire was extracted.
* Repeater lines: ``repair_design`` strings long nets with ``sg13g2_buf_2``
  about 100 um apart; run 31's worst path, ``table_code[3]`` to channel 2's
  SRAM enable, ran through 21 of them and had +0.044 ns. The repair stage
  removes every second buffer of each line of six or more spanning 500 um or
  more and sets the rest to ``sg13g2_buf_8`` (``flow/lines.tcl``; ``make
  line-trial`` compares the choices).
* The global route stage repairs setup and hold again after its last antenna
  repair and SRAM input pass, whose buffers and moves the first repair never
  saw.
* The routing stage starts no repair round on release 1.1's design any more:
  the flow counts fanout as the sign-off does, without antenna diodes. A
  round, when a real miss starts it, repairs on the extracted corners,
  legalizes with every unchanged cell locked, and stops the stage with its
  reason if it cannot. A slew or load miss gets a stronger driver of the same
  function. ``make round-trial`` and ``make round-plant`` try the rounds on a
  planted miss (runs 23, 24 and 29).
* The final stage reports timing on the routing stage's fitted corners.

Clock trunk ECO (specification, section Clock trunk ECO):

* The ECO never frees a supply net, nor a net on TopVia1 or above; a
  violation against a supply shape reroutes the other net with a keep-out
  beside the shape. Each round is checked against the trunk rule as well as
  the router's rules.
* A round whose only violations lie between nets that it routed itself is
  kept, and a second pass routes one net of each such pair again with the
  other held, and any trunk net that the first pass left outside the rule
  alone. It repeats the trunk check and the router's whole-database check on
  each splice, at most three passes, and lists rather than routes the markers
  that the released database also has and spacing markers inside a net's own
  metal.
* ``make eco-build`` writes ``build/eco/record.txt`` (``scripts/eco_record.py``).
* The sign-off's ``nets_rerouted`` goal is 43, the count of run 34's ECO on
  release 1.2's released database.

Checks:

* The clock trunk check measures the rule's double spacing on Metal4 and
  Metal5 as well as its width and layers. The sign-off command holds nets with
  a non-default rule to the LEF's spacing only, so this check stands in for
  it.
* CI runs the flow through the stitched global placement, beside its steps
  that need no layout, with the floorplan check and ``signoff run --early`` on
  that database. At that level the floorplan check leaves the macro halos and
  the fences' outlines, which legalizing settles, to ``make check-floorplan``
  on the legalized placement, and names them in its output.
* The floorplan check compares every pin's layer and position with the
  pin-order file, as well as the order, so that a file that a changed
  floorplan left behind fails in CI; before, only the views' pin order record
  compared positions, and release 1.2's release run (run 35) was the first to
  find the 80 moved pins.

Interface: the ports, their edges, order and layers are release 1.1's, but
29 north pins, the 48 drive sample pins, ``drv_valid``, ``core_clk`` and
``core_rst_n`` stand 3.84 to 15.36 um further west, since the channel fences
that they follow are wider (583.68 um against 576.48). The pin-order file
(``flow/pin_order.csv``) and the integration notes, section Pins, give the new
positions; the neighbours take their pin order from that file, and the
chip's integration must move its routes to these pins.

Trials: run 26 (the power candidate, 49.81 mW, two SRAM address pins over
their slew limit), runs 27 to 30 (the ECO's rounds, SRAM input buffers, trunk
diodes), run 31 (first trial, +0.044 ns), run 32 (trials on run 31's
databases), runs 33 and 34 (second and third trials, clean checkouts of
d2a1d6b and 2eb349f). Their records are in ``runs/runs.rst``.

Release 1.1: the clock trunk ECO
--------------------------------

Release 1.0 met every target but one, the clock trunk layers (28 pieces below
Metal4 outside pin access on 25 of the 1,031 trunk nets). Release 1.1 adds the
clock trunk ECO (``eco/``), a metal-only change on the released routed
database: ``make`` rebuilds the release 1.0 database unchanged (the RTL,
constraints, flow and settings are release 1.0's), reroutes the 25 trunk nets
on Metal4 and Metal5 with a via stack at each pin, holding every other wire,
and reroutes 11 neighbouring nets that stood in the way, 36 nets in all. No
cell is added, removed, moved or resized. The ECO has its own sign-off
configuration, ``signoff/eco/miastko_llrf.toml``, with a frozen comparison
against the released database; the settings that both configurations share
are in ``signoff/miastko_llrf.common.toml``. ``make signoff``, the own checks,
the views and the layout picture read the ECO's database in ``build/eco``.

Also in release 1.1: the interpolation error of the channel arithmetic,
listed as unmeasured in release 1.0, is measured by
``model/interpolation_error.py``, which CI runs: worst +2.050 LSB, root mean
square 0.685 LSB over every table address and fraction of every quadrant,
against a bound of 2.2 LSB derived in the specification, section
Verification.

Release 1.1 was built by run 22 from commit aaecb24 and tagged ``v1.1`` on
7958d0b; the sign-off gave SIGNOFF PASS (``runs/runs.rst``, Release 1.1). Its
routing stage still started and discarded a repair round, as in runs 14 to 21.

Release 1.0
-----------

The first release: the RTL frozen at commit f3a5af3, built by run 20 from
commit 39de0ee and tagged ``v1.0``. It met every target of the specification
that the block's checks measure but the clock trunk layers (``runs/runs.rst``,
Release 1.0).
