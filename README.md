# MIASTKO-LLRF

MIASTKO-LLRF is the digital beam control of a hadron-synchrotron RF controller:
one flat block, `miastko_llrf`, in IHP SG13G2 at a long-life grade. A master
synthesizer integrates the revolution frequency from a B-field-indexed
frequency program, harmonic channels turn its phase into one 16-bit drive sample
per core cycle from quarter-wave tables, demodulate the beam and feed a shared
vectoring unit, and phase, synchro and radial loops correct the frequency every
128 cycles. The host reaches it over a 32-bit valid/ready link on its own clock.
It is built with 3 channels and seven SRAMs, on a 5:1 strip.

![layout of the release run of release 1.1, metal layers](runs/layout.png)

## Release 1.1

Release 1.1 is the tag `v1.1`. It was built by the release run (run 22), one
`make signoff`, `make views`, `make view-checks` and `make layout-picture` from
a clean checkout of commit aaecb24 with an empty `build/`, with nothing changed
by hand. The run's record (`runs/runs.rst`, Release 1.1) and this README are in
the tagged commit; the commits between aaecb24 and the tag change only the
README, `runs/`, `doc/`, `signoff/pending` and the report script
`scripts/compare_signoff.py`, which no make target runs. Release 1.0 is the tag
`v1.0`, built by run 20 from commit 39de0ee.

What changed since release 1.0, and why: release 1.0 met every target but one,
the clock trunk layers (28 pieces below Metal4 outside pin access on 25 of the
1,031 trunk nets). Release 1.1 adds the clock trunk ECO (`eco/`), a metal-only
change on the released routed database: `make` rebuilds the release 1.0
database unchanged (the RTL, constraints, flow and settings are release 1.0's),
reroutes the 25 trunk nets on Metal4 and Metal5 with a via stack at each pin,
holding every other wire, and reroutes 11 neighbouring nets that stood in the
way, 36 nets in all. No cell is added, removed, moved or resized. The ECO has
its own sign-off configuration, `signoff/eco/miastko_llrf.toml`, with a frozen
comparison against the released database; the settings that both
configurations share moved to `signoff/miastko_llrf.common.toml`. `make
signoff`, the own checks, the views and the layout picture now read the ECO's
database in `build/eco`. The specification describes the ECO in section Clock
trunk ECO.

The sign-off command gives **SIGNOFF PASS** for `miastko_llrf` on the ECO's
configuration in the release run: 30 checks pass, none is pending
(rebuilt, levels and faults have nothing to judge; record wrote its 16 figures
to `runs/signoff.csv`). The frozen check shows a
metal-only change (11 of 11 items; no cell added, removed, moved or resized;
36 nets rerouted, at most 36 allowed). Every own check passes, the clock trunk
check among them (0 misses on 1,031 trunk nets), and so do the views and their
checks. Every target of the specification that the block's checks measure is
met, the clock trunk layers now among them; what is still open is listed
below.

## Targets and results

Every figure is from the release run of release 1.1 (run 22); the last column
names the check that gives it.

| target | specification | release run | source |
|---|---|---|---|
| core clock | 8.695 ns at slow, 1.08 V, 125 C, OCV and aging | setup WNS +0.650 ns (sign-off, max RC; +0.64989, 0.2 ps below release 1.0) | sign-off `slack` |
| core clock, fresh | as above without aging | setup WNS +1.115 ns | sign-off `slack` |
| hold | fast corner, with and without aging | +0.083 ns aged, +0.103 ns fresh | sign-off `slack` |
| link clock | 16.0 ns, asynchronous | setup and hold met on every `link_clk` path | sign-off `slack`, `crossings` |
| scan shift | 25 MHz | setup WNS +5.003 ns, hold +0.083 ns | sign-off `slack`, modes `shift` and `shift_fresh` |
| setup / hold uncertainty | 260 / 50 ps | in the SDC, checked against the limits | sign-off `sdc` |
| port delays | 3.5 ns front end, 3.9 ns drive, 8.0 ns link | in the SDC, checked against the limits | sign-off `sdc`, `constrained` |
| transitions | 0.6 ns data, 0.3 ns clock | none over at slow, typical or fast; worst 0.587 ns data, 0.198 ns clock at slow | own check `scripts/check_transitions.tcl` |
| SRAM output load | 64 fF (Liberty) | none over | sign-off `electrical` |
| fanout | 8 (Liberty) | none over (the flow's own report counts antenna diodes and reads one buffer at 9) | sign-off `electrical` |
| outline | 5:1, long edges north and south, 52% starting utilization | die 3,477.6 x 695.52 um (5.000:1), core 3,437.28 x 687.96 um (4.996:1), 52.24% | own check `scripts/check_targets.py` |
| layers | Metal1 to TopMetal1; TopMetal2 to the chip | signal wire on Metal2 to TopMetal1, none on TopMetal2 | sign-off `routing` |
| clock trunks | Metal4 and Metal5 only, double width and spacing | met on all 1,031 trunk nets, by the clock trunk ECO (28 pieces on 25 nets in release 1.0) | own check `scripts/check_clock_trunks.py` |
| routing, antennas, DRC, LVS, clocks, crossings, equivalence, netlist simulation | kit decks, no waiver | each passes; DRC main and extra rules in 4,242 s (density not run) | sign-off |
| static IR drop | 2% per rail; block's share 0.5% | 1.68 mV (0.14%) on VDD, 1.29 mV (0.11%) on VSS | sign-off `ir`, `goals` |
| power | workload activity | 70.04 mW at typical | sign-off `power` |
| clock tree | clock slew 150 ps at typical | clock slew 68.1 ps, latency 1.62 ns mean at slow, port skew 0.087 ns | sign-off `clocks` |
| drive samples per cycle | 1 | 1.0 | testbench, `+test=workload` |
| loop update | 128 cycles | 128 (mean; intervals between polled updates 127 to 129) | testbench, `+test=workload` |
| phase to drive | at most 12 cycles, equal on every channel | 11 on every channel | testbench; own check `scripts/check_targets.py` |
| scan | full scan, 8 chains, one clock each | 7 chains of 852 or 853 on `core_clk`, 341 on `link_clk`; shift through all 8 passes on the final netlist | own check `scripts/scan_shift.sh` |
| cells | about 33,000 (statement of work estimate) | 51,174 logic cells and 6,309 flip-flops at 3 channels | sign-off `size` |
| coverage | 90% lines and branches | 99.83% lines, 98.69% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 20 of 20 | sign-off `mutants` |
| estimate against sign-off | | worst path -0.045 ns at global route, +0.650 ns at the flow's extraction and at sign-off | flow reports |
| ECO: metal-only | no cell added, removed, moved or resized; nets rerouted as listed | 0, 0, 0, 0; 36 nets rerouted (at most 36); netlist, placement, clock tree, pins, pin order, outline, base layers and top metals unchanged | sign-off `frozen`, `goals` |
| ECO: no margin lost | nothing that passed fails; a loss over 10 ps explained | none fails; largest slack loss 4.9 ps (setup in `shift` at slow) | `scripts/compare_signoff.py`, `runs/eco_compare_run22.txt` |

The statement of work estimates about 33,000 cells. At 3 channels, the count
nearest that estimate, the netlist measures 51,174 logic cells; the design is
neither padded nor cut, and the locked `cells` figure is only the ceiling of the
size check. The RTL was frozen at commit f3a5af3; three changes have been made
since, each with the report that called for it (specification, section RTL
freeze).

## Deliverables

`make signoff` builds everything up to the released GDS, applies the clock
trunk ECO and signs the ECO's database off; `make views` then writes the
hand-off views into `build/eco/views/` from the ECO's database and the
sign-off's extracted corners.

| deliverable | make target | file |
|---|---|---|
| RTL | (source) | `rtl/*.sv`, top `rtl/miastko_llrf.sv` |
| scan-inserted netlist | `make views` | `build/eco/views/netlist/miastko_llrf_scan.v` |
| constraints by mode | (source); `make views` | `sdc/func.sdc`, `sdc/shift.sdc`, `sdc/crossings.sdc`; as the chip applies them: `build/eco/views/sdc/{func,func_fresh,shift,shift_fresh}.sdc` |
| tightening script | `make synth` (its first step) | `flow/tighten.py`, written to `build/flow/tighten/` (`limits.tcl`, `derate_aged.tcl`, `derate_fresh.tcl`, `clock_trunk.tcl`, `tighten.json`) |
| routed GDS | `make eco-build`; `make views` | `build/eco/6_final.gds` (release 1.0's, before the ECO: `build/flow/6_final.gds`); `build/eco/views/miastko_llrf.gds` |
| routed database, DEF | `make eco-build` | `build/eco/6_final.odb`, `build/eco/6_final.def` |
| clock trunk ECO record | `make eco-build` | `build/eco/misses_before.json`, `misses_after.json`, `scratch.rounds.json` (rounds, rerouted neighbours with the violation that freed each), `scratch.changed.txt` (the 36 nets), `logs/` |
| pin order | `make pin-order` (committed); `make views` | `flow/pin_order.csv`; from the routed pins: `build/eco/views/pin_order_north.csv`, `pin_order_south.csv`, `pin_order.csv`, compared in `pin_order.log` |
| LEF abstract | `make views` | `build/eco/views/miastko_llrf.lef` |
| Liberty | `make views` | `build/eco/views/lib/miastko_llrf_{slow_1p08V_125C_aged,slow_1p08V_125C_fresh,typ_1p20V_25C,fast_1p32V_m40C}.lib` |
| netlists | `make views` | `build/eco/views/netlist/miastko_llrf_scan.v`, `miastko_llrf_final.v` |
| SPEF | `make views` | `build/eco/views/spef/miastko_llrf_slow_1p08V_125C_max_rc.spef`, `miastko_llrf_fast_1p32V_m40C_min_rc.spef` |
| clock trunk report | `make views` | `build/eco/views/clock_trunks.rpt` |
| transition results | `make views` | `build/eco/views/transitions.rpt` |
| sign-off record | `make signoff` | `build/signoff/full/report.json`; `runs/signoff.csv` |

`make views` writes every view and then exits with an error if one of its
recorded checks (pin order, scan chains, clock trunks, transitions) fails.
`make view-checks` compares the LEF with the GDS and the pin order, and each
Liberty model with flat timing of the routed netlist.

## What is closed

- Clock trunk layers: every trunk net runs on Metal4 and Metal5 at double
  width outside the one-row pin access at its cells, by the clock trunk ECO
  (release 1.1). Before it, five changes inside the flow had brought the
  misses from 293 to 27 (`runs/runs.rst`, runs 11 to 19).
- Setup and hold at every corner and mode, slew, load and fanout: the release
  run, as runs 15 and 18 to 21 before it. The cause of run 12's misses was the
  tree stage's fence rule, which pulled 765 link-side cells down into the
  channel fences (specification, section Floorplan; `runs/runs.rst`, Run 13).
- Clock transitions: repeaters on long root wires (specification, section
  Clock plan).
- Correlation: the flow's wire estimates are fitted to the sign-off's
  maximum-RC extraction (`flow/layer_rc.py`); the flow's extraction reads the
  sign-off's worst slack (+0.650 ns both).
- IR drop: the block's share of the 2% limit is 0.5% per rail, a goal of the
  sign-off configuration; the chip's share is the other 1.5% (integration
  notes, section Requirements on the chip over the block).
- The hand-off views and their two checks: `make views` and `make view-checks`
  pass on the release run, from the ECO's database (Liberty models within
  17.5 ps of flat timing; `runs/views_run22.txt`).
- The `swap_hold` mutant is killed by `+test=commit_hold`.

## What is open

- Release 1.1 as built (run 22) still has the discarded repair round in its
  routing stage; the flow since then starts none on release 1.1's design and
  keeps a round that a real miss starts (section Since release 1.1).
- Release 1.2 (power) is not released and not signed off. Its third trial
  (run 34, a clean checkout of 2eb349f) built to GDS with no repair round, its
  clock trunk ECO ended clean (0 trunk pieces, 43 nets rerouted), and the ECO
  configuration's routing, antenna, frozen, slack, electrical, clocks and
  power checks pass on the ECO's database. The release run from one clean
  checkout, its full sign-off (about 2.4 hours, mostly DRC), the views and
  their checks, and CI timed alone on the tagged commit are still to come.
  CI alone on a8a8124 took 30.9 minutes against the 20-minute aim, 23.6 of
  them in placement (run 34's record).
- Four trunk pieces before release 1.2's ECO lie on the clock spine and ribs
  (run 34; 42 in run 31), one of them a Metal3 link to a trunk diode that
  could not be set beside its load. The ECO reroutes them.
- The router's check finds Metal4 spacing markers on release 1.2's released
  database, each within one trunk net and inside that net's own metal (one in
  run 34, two in run 33); the ECO lists such markers and leaves them
  (specification, section Clock trunk ECO). The sign-off's `routing` check
  passes on the ECO's database with them.
- The clock trunk ECO's scratch session misses some spacings between a
  rerouted wire and a held one, which only the whole-database check of the
  second pass finds; run 34's second pass needed all three of its passes.
- The kit's density rules are not part of the block's DRC (the sign-off notes
  `density was not checked`); the block draws filler cells only, no metal
  fill, and leaves density and fill to the chip (integration notes).
- The SRAMs are the kit's and are not checked inside by DRC or LVS.
- One mutant survives and changes no port: the lost reset of `x_shift_count` in
  the vector unit (specification, section Verification, gives the reason).

## Since release 1.1

- The routing stage starts no repair round on release 1.1's design any more.
  The flow counts fanout as the sign-off does, without antenna diodes, and the
  one miss that had started a round in every build since run 14 is gone. The
  released DEF of release 1.1 is rebuilt byte for byte, and the routing stage
  takes 57.5 minutes in place of 114 (runs 23 and 24, side by side). A round,
  when a real miss starts it, repairs on the extracted corners, legalizes with
  every unchanged cell locked, and stops the stage with its reason if it
  cannot; it no longer passes silently. A slew or load miss gets a stronger
  driver of the same function, since `repair_design` on the extracted corners
  stopped with RSZ-0074. `make round-trial` runs the rounds on a copy of the
  routed database with one buffer downsized until its transition fails: one
  round mends it and is kept (`runs/runs.rst`, runs 23 and 24).
- The flow's final stage reports timing on the routing stage's fitted corners
  (+0.650 ns at slow, as the sign-off reads; 0.986 before) and leaves the trunk
  figure to the clock trunk check.
- The clock trunk check measures the rule's double spacing on Metal4 and
  Metal5 as well as its width and layers. The sign-off command holds nets with
  a non-default rule to the LEF's spacing only, so this check stands in for it.
  Release 1.1's ECO database has no piece under 0.42 um outside pin access.

## Release 1.2 in progress: power

Release 1.2 lowers the workload power without changing the function, ports,
outline, clocks or any target. The RTL gates the clocks of 1,414 flip-flops
that hold in most cycles and skips quarter-wave reads of the address just
read (specification, section RTL freeze); the clock trees are built from
`sg13g2_buf_4` and balanced with delay cells (section Clock plan). The sign-off
configuration holds `power_mw` to at most 59.5 mW. On the routed database of
the candidate (run 26), the sign-off measured 49.81 mW at typical on the
unchanged workload, against 70.04 mW for release 1.1 (`runs/power_run26.txt`,
`runs/power_run24.txt`), with two SRAM address pins over their slew limit.
Release 1.1 stays the signed-off release.

Since run 26 (runs 28 to 30 in `runs/runs.rst`):

- The clock trunk ECO never frees a supply net: a violation against a supply
  shape reroutes the other net with a keep-out beside the shape. Each round
  is checked against the trunk rule as well as the router's rules, and a
  second pass routes alone any trunk net that the first left outside the rule.
  On run 27's database the ECO now ends with 0 trunk misses (78 pieces on 55
  nets before; 79 nets rerouted; run 28).
- Every SRAM input whose slew at slow stands within 20% of its own limit gets
  a buffer beside its driver, at the tree stage's repair and in the global
  route stage after each legalizing (specification, section Transitions):
  `repair_design` leaves SRAM pins anywhere below their 0.5952 ns, and run 26's
  two address pins crossed it once their driver had moved and their wire was
  extracted.
- The clock root, spine and ribs get an antenna diode at each load before
  global routing, so that antenna repair does not lift a rib to TopMetal1 with
  a jumper (run 27: 16 ribs; 16 of the ECO's 78 pieces).
- `make round-plant` runs the routing stage with a miss planted after
  detailed routing, in the routing session: its round mended the planted
  `sg13g2_buf_1` and was kept (run 29).
- The trial (run 31, a clean checkout of a8a9f94) built to GDS in 81.4
  minutes; its routing stage started no round; channel 1's address bits 1
  and 4 read 0.182 and 0.122 ns extracted (0.626 and 0.618 in run 26), and no
  pin stands within 10 ps of its limit. The sign-off's power, slack, clocks,
  electrical and antenna checks pass on its released database (before the
  ECO): 49.892 mW at typical (70.04 in release 1.1), setup +0.044 ns, hold
  +0.073 ns, clock skew 0.589 ns, clock slew 92.7 ps (`runs/power_run31.txt`). The sign-off of run 30's ECO database
  (checks that the ECO can move) measured 49.905 mW with electrical, slack
  and clocks passing, and showed three faults of the ECO's rerouting (antenna,
  a TopMetal1 jumper lost, spacing). The ECO now never frees a net on TopVia1
  or above and routes again, in a second pass, the nets of each violation
  that the router's check finds on the spliced database; neither had yet been
  shown on an ECO that ended clean then.

Since run 31 (runs 32 to 34 in `runs/runs.rst`):

- Repeater lines. `repair_design` strings long nets with `sg13g2_buf_2`
  about 100 um apart; run 31's worst path, `table_code[3]` to channel 2's
  SRAM enable, ran through 21 of them and had +0.044 ns. The repair stage now
  removes every second buffer of each line of six or more spanning 500 um or
  more and sets the rest to `sg13g2_buf_8` (`flow/lines.tcl`; `make
  line-trial` compares the choices, specification section Transitions).
- The global route stage repairs setup and hold again after its last antenna
  repair and SRAM input pass, whose buffers and moves the first repair never
  saw; no SRAM input buffer followed it in run 33.
- The diodes at the loads of the clock root, spine and ribs are set beside
  their loads within the trunk check's pin access, on the side of the guarded
  pin, and held there (272 of 276 in runs 33 and 34). Trunk pieces before the
  ECO fell from 90 on 57 nets (run 31) to 52 on 42 (run 33) and 40 on 32
  (run 34), and pieces that touch a trunk diode from 22 to 5 and 1.
- The clock trunk ECO keeps a round whose only violations lie between nets
  that it routed itself, and its second pass routes one net of each such pair
  again with the other held (run 32: run 31's last spacing mended so). The
  second pass repeats its checks on each splice, at most three passes, and
  lists rather than routes the markers that the released database also has
  and spacing markers inside a net's own metal.
- The second trial (run 33, a clean checkout of d2a1d6b, ECO at 8337a5a)
  built to GDS in 86.5 minutes with no repair round; setup +0.649 ns at slow
  (+0.650 in release 1.1), hold +0.066 ns at fast. Its ECO ended clean in 67
  minutes with 65 nets rerouted, and the ECO configuration's routing, antenna,
  frozen, slack, electrical, clocks and power checks all pass on the ECO's
  database: 49.884 mW at typical (`runs/power_run33.txt`), clock skew
  0.583 ns, clock slew 94.7 ps.
- The third trial (run 34, a clean checkout of 2eb349f, diodes on their pin's
  side) built to GDS in 94.5 minutes with no repair round; its ECO ended clean
  in 62 minutes with 43 nets rerouted, one pair of them routed apart in the
  second pass. The same seven checks pass on its ECO database: setup
  +0.7455 ns at slow, hold +0.07287 ns at fast, 49.902 mW at typical
  (`runs/power_run34.txt`; release 1.1 70.04), clock skew 0.610 ns, clock
  slew 98.1 ps. `signoff/eco/miastko_llrf.toml` now allows 43 nets rerouted,
  the count that the release run must list again.

## Since release 1.0, besides the ECO

- The interpolation error of the channel arithmetic, listed as unmeasured in
  release 1.0, is measured by `model/interpolation_error.py`, which CI runs:
  worst +2.050 LSB, root mean square 0.685 LSB over every table address and
  fraction of every quadrant, against a bound of 2.2 LSB derived in the
  specification, section Verification. The review's figure of about 0.6 LSB
  counted the curvature alone.

## Using it

Tools: the installed `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs the block off), Yosys with `read_slang`, OpenROAD with
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), GNU make and Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT` with the OpenROAD flow's IHP SG13G2 platform in `$FLOW_HOME`.
Nothing is fetched at build time.

Test command (CI runs it through `.ci/run`):

    make ci

It runs `signoff run signoff/miastko_llrf.toml --only lock,design,bench,coverage,mutants`,
the lock check on the ECO's configuration (`signoff run signoff/eco/miastko_llrf.toml --only lock`),
the four-state check `scripts/xcheck.sh`, the interpolation error check
`model/interpolation_error.py`, the flow through detailed placement,
`scripts/check_floorplan.py` on the placed design and `signoff run --early` on
it, and ends with a `N passed, N failed` line.

Make targets:

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, placement, scan stitching |
| `make gds` | clock trunk and trees, repair, global and detailed routing with repair on the extracted corners, fill, final database and GDS |
| `make signoff` | every stage to the released GDS, the clock trunk ECO, then `signoff run signoff/eco/miastko_llrf.toml --record --out build/signoff/full` and the own checks on the ECO's database |
| `make eco-build` | the clock trunk ECO from an existing released database (`build/flow/6_final.*`) into `build/eco` |
| `make eco-signoff` | `make eco-build`, the ECO's sign-off and the own checks, without rebuilding the release |
| `make own-checks` | scan shift through every chain, four-state check, transitions at every corner, clock trunk layers, outline, derates and latency |
| `make views` | the hand-off views in `build/eco/views` (see Deliverables), after `make signoff` |
| `make view-checks` | the LEF against the GDS and the pin order, the Liberty models against flat timing |
| `make layout-picture` | `runs/layout.png` from the ECO's GDS |
| `make round-trial`, `make round-plant` | the routing stage's repair rounds on a copy of the routed database (`build/round_trial`), or the routing stage with a miss planted after detailed routing in the routing session (`build/round_plant`) |
| `make power-breakdown` | the sign-off's workload power by group and unit, with register toggle rates, after `make signoff` |
| `make line-trial` | the repair stage's repeater line spacing tried on the globally routed database, at placement estimates, against leaving the lines or sizing them only (`build/flow/reports/line_trial_*.log`) |
| `make pin-order`, `make power-sources`, `make layer-rc` | regenerate the committed pin order, IR feed points and wire estimates |

Build results go to `build/`, which is not part of the repository.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, four-state check bench, scan shift bench |
| `model/` | reference model, the generator of `tests/cases/`, the interpolation error check |
| `tests/cases/` | test inputs that the model writes |
| `sdc/` | constraints by mode |
| `flow/` | Tcl stages, OpenDB scripts, tightening script, settings, view generators |
| `eco/` | the clock trunk ECO: misses, scratch routing rounds, splice, finish, its make stages |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations (release 1.0's, and the ECO's in `signoff/eco/`) and their shared settings, locked limits, IR feed points, open items |
| `doc/` | specification, interface, unit interfaces, review table, integration notes |
| `runs/` | run table, run records, correlation tables, layout picture, sign-off record |
