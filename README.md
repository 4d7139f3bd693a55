# MIASTKO-LLRF

MIASTKO-LLRF is the digital beam control of a hadron-synchrotron RF controller:
one flat block, `miastko_llrf`, in IHP SG13G2 at a long-life grade. A master
synthesizer integrates the revolution frequency from a B-field-indexed
frequency program, harmonic channels turn its phase into one 16-bit drive sample
per core cycle from quarter-wave tables, demodulate the beam and feed a shared
vectoring unit, and phase, synchro and radial loops correct the frequency every
128 cycles. The host reaches it over a 32-bit valid/ready link on its own clock.
It is built with 3 channels and seven SRAMs, on a 5:1 strip. A second level,
the four-channel derivative `miastko_llrf_4ch` (4 channels, eight SRAMs, four
drive samples), wraps the same RTL and is built and signed off on its own
configuration; it is not released (section Four-channel derivative below).

![layout of release 1.3 (run 44), metal layers](runs/layout.png)

## Releases

| release | what it brought | built by | built from | tag | sign-off |
|---|---|---|---|---|---|
| 1.3 | mended `STATUS` and `CHANNEL_STATE` reads; `make signoff` fails when the sign-off or the own checks fail | run 44 | a3444ff | `v1.3` on a3444ff | SIGNOFF PASS, 30 checks, none pending; own checks pass; views and view checks pass |
| 1.2 | workload power 49.90 mW (70.04 in 1.1): gated register clocks, lighter clock trees | run 36 | 75d9a8f | `v1.2` on 94f72f6 | SIGNOFF PASS, none pending; views and view checks pass |
| 1.1 | clock trunk ECO: every trunk net on Metal4 and Metal5 | run 22 | aaecb24 | `v1.1` on 7958d0b | SIGNOFF PASS, none pending |
| 1.0 | first release | run 20 | 39de0ee | `v1.0` on 372c90d | SIGNOFF PASS; the own clock trunk check failed (27 misses on 25 of 1,031 trunk nets, listed as pending) |

Release 1.3 mends two torn register reads of release 1.2 (a `STATUS` read
right behind a machine-cycle-start event, and a `CHANNEL_STATE` read at a
switch); its layout is new from synthesis on, with the same outline, clocks
and targets. What changed in each release and why: release notes
(`doc/release_notes.rst`). Each run's record, trials included:
`runs/runs.rst`.

The tree after release 1.3 changes the bench and documents only. Run 45, a
clean checkout of e35df6b through `make signoff`, gave SIGNOFF PASS
miastko_llrf, 30 passed, none pending, own checks 6 passed, with every
recorded figure equal to run 44's (`runs/signoff_run45.txt`). Run 46 built
the derivative at e35df6b through its ECO, and its bench and gate simulation
pass; no other derivative check was rerun.

## Targets

Every figure is from run 44, release 1.3's release run from a clean checkout
of a3444ff (`runs/runs.rst`, Run 44), whose released and ECO databases are
run 39's and run 41's byte for byte. Release 1.2's figures (run 36) stand in
brackets. The last column names the check that gives it.

| target | specification | release 1.3, run 44 [release 1.2, run 36] | source |
|---|---|---|---|
| core clock | 8.695 ns at slow, 1.08 V, 125 C, OCV and aging | setup WNS +0.3468 ns [+0.7455] | sign-off `slack` |
| core clock, fresh | as above without aging | setup WNS +0.8362 ns [+1.199] | sign-off `slack` |
| hold | fast corner, with and without aging | +0.0701 ns aged [+0.0729], +0.1022 ns fresh [+0.0886] | sign-off `slack` |
| link clock | 16.0 ns, asynchronous | setup and hold met on every `link_clk` path | sign-off `slack`, `crossings` |
| scan shift | 25 MHz | setup WNS +5.239 ns [+4.809], hold +0.0701 ns [+0.0729] | sign-off `slack`, modes `shift` and `shift_fresh` |
| setup / hold uncertainty, port delays | 260 / 50 ps; 3.5 ns front end, 3.9 ns drive, 8.0 ns link | in the SDC, held to the limits | sign-off `sdc`, `constrained` |
| transitions | 0.6 ns data, 0.3 ns clock | none over at slow, typical or fast; worst 0.548 ns data [0.566], 0.247 ns clock [0.243] at slow | own check `scripts/check_transitions.tcl` |
| SRAM output load, fanout | 64 fF, 8 (Liberty) | none over | sign-off `electrical` |
| outline | 5:1, long edges north and south, 52% starting utilization | die 3,477.6 x 695.52 um, core 3,437.28 x 687.96 um (unchanged) | own check `scripts/check_targets.py` |
| layers | Metal1 to TopMetal1; TopMetal2 to the chip | signal wire on Metal2 to TopMetal1, none on TopMetal2 | sign-off `routing` |
| clock trunks | Metal4 and Metal5 only, double width and spacing | met on all 1,262 trunk nets [1,156], by the clock trunk ECO (41 pieces on 33 nets before it) | own check `scripts/check_clock_trunks.py` |
| routing, antennas, LVS, equivalence, netlist simulation, crossings | kit decks, no waiver | each passes | sign-off |
| DRC | kit decks, no waiver | passes, main and extra rules (8,168 s); density not run [the same] | sign-off `drc` |
| static IR drop | 2% per rail; block's share 0.5% | 0.99 mV (0.08%) on VDD [1.10], 1.55 mV (0.13%) on VSS [1.28] | sign-off `ir`, `goals` |
| power | workload activity; goal at most 59.5 mW | 50.02 mW at typical [49.90] | sign-off `power`, `goals` |
| clock tree | clock slew 150 ps at typical; port skew 0.5 ns | clock slew 99.9 ps [98.1], latency 1.929 ns mean at slow [1.874], port skew 0.150 ns [0.109], skew 0.572 ns [0.610] | sign-off `clocks` |
| drive samples per cycle, loop update, phase to drive | 1; 128 cycles; at most 12 cycles | 1; 128; 11 on every channel | testbench, `+test=workload`; sign-off `goals` |
| scan | full scan, 8 chains, one clock each | 7 chains of 860 on `core_clk` [856, 857], 341 on `link_clk`; shift through all 8 passes on the final netlist | own check `scripts/scan_shift.sh` |
| cells | about 33,000 (statement of work estimate) | 49,247 logic cells [49,218] and 6,361 flip-flops [6,337] at 3 channels | sign-off `size` |
| coverage | 90% lines and branches | 100% lines [100%], 98.94% branches [98.94%] | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control logic | 28 of 30 [28], 20 of 20 [20]; survivors `x_shift_count` and draw 19, as in release 1.2 | sign-off `mutants` |
| ECO: metal-only | no cell added, removed, moved or resized; at most 43 nets rerouted | 0, 0, 0, 0; 35 nets rerouted [43] | sign-off `frozen`, `goals` |

The setup slack fell from +0.7455 to +0.3468 ns with the new placement: the
worst path runs inside the vector unit, from `y[25]` to `z[15]`, through five
wire repeaters (about 1.0 ns), as its rotation registers came out further
apart (`runs/runs.rst`, Run 39).

## Power by group

The sign-off's workload power at typical, by group (`make power-breakdown`):
release 1.2 (run 35's database, which run 36 rebuilt byte for byte,
`runs/power_run35.txt`) against release 1.3 (run 41's database, which run 44
rebuilt byte for byte, `runs/power_run41.txt`).

| group | release 1.2 (run 35, as run 36), mW | release 1.3 (run 41, as run 44), mW |
|---|---|---|
| clock trunk (root, spine, ribs, taps) | 1.78 | 1.69 |
| clock gates | 0.40 | 0.37 |
| clock balance cells | 1.47 | 1.57 |
| clock local trees, leaf buffers | 5.35 | 5.56 |
| clock local trees, inner buffers | 1.77 | 1.76 |
| registers | 19.54 | 19.50 |
| SRAMs | 6.44 | 6.44 |
| repair, hold and wire buffers | 4.26 | 4.24 |
| antenna diodes, ties and fill | 0.00 | 0.00 |
| logic | 8.90 | 8.89 |
| total | 49.90 | 50.02 |

Release 1.2 brought the clock network from 21.99 to 10.77 mW and the
registers from 25.29 to 19.54 mW against release 1.1 (run 24,
`runs/power_run24.txt`, 70.04 mW in all): the clocks of the registers that
hold are gated, the local trees are of `sg13g2_buf_4`, balanced with delay
cells, and a quarter-wave read of the address just read is skipped (release
notes, Release 1.2).

## What is open

- Two mutants survive the mutation check and change no port in functional
  use. The lost reset of `x_shift_count` in the vector unit is argued in the
  specification, section Verification. Draw 19, `A_REN` of frequency-program
  bank 1 held high during writes (`rtl/sram_512x32.sv`), makes the SRAM's
  model write through to its output. No port sequence that the specification
  allows reaches it, and `make draw19-proof`, which CI runs, proves by
  k-induction that the frequency program's interpolation registers are the
  same with and without it, under four input rules: `test_mode` low and the
  inputs as decoder registers, taken from the specification and the RTL, and
  the sample spacing and the hold after an event, proven on the decoder. The
  SRAM is an abstract model that follows the kit's, and the frequency
  register is covered by a netlist cone check rather than solved. With
  `test_mode` high the mutant shows (`runs/draw19.txt`). The sign-off still
  counts it as a survivor.
- Setup slack is half of release 1.2's (+0.3468 against +0.7455 ns), still
  met; the vector unit's rotation path is the worst (Targets above).
- The clock trunk ECO's first pass routes each changed net with its
  neighbours held as special wiring. Since e48ed04 the neighbours' patches
  are held too, and the second pass's check also judges patches and corner
  spacings on Metal4 and Metal5; other rules that the router's check does
  not see are found only by the sign-off.
- The kit's density rules are not part of the block's DRC (the sign-off notes
  `density was not checked`); the block draws filler cells only and leaves
  density and fill to the chip (integration notes).
- The SRAMs are the kit's and are not checked inside by DRC or LVS.
- The bench times a channel stop or start at the ports only where the link
  fixes its effect time, and judges it from the fifth core edge after the
  `link_clk` edge that takes the write's last word, since the ports do not
  show whether the fourth or the fifth acts. Writes behind a
  machine-cycle-start event, a full read queue or a draining backlog, and
  changes that no drive sample shows, are counted and left out: in the case
  runs of 51309a3, 16 changes timed and 19 left out at 3 channels, 20 and 24
  at 4. With the bound lowered to 1 the bench fails, at 2 it passes.
- The `reset_link` run's check that a status packet cut by a link reset is
  never completed steps the link reset through a status packet's crossing in
  48 half core cycles, each followed by a core reset alone. The packet is in
  progress at the link reset's synchronized edge for about one link cycle, so
  3 of the 48 steps (15, 16 and 18) reach that state, at both levels. With the
  link reset of `out_remaining` taken out of `rtl/link_port.sv` (a probe, not
  committed), those three steps fail and every other bench run passes, at
  both levels. Another pipeline latency could move the window; no port shows
  which steps reach it.
- A 5-channel build was simulated with a bench top outside the tree for the
  two new bench runs only; no 5-channel level is built.
- The four-channel derivative is signed off from builds of three commits with
  the same RTL, flow and constraints, not from one clean checkout, and its
  outline is not frozen (section below).

## Four-channel derivative

`miastko_llrf_4ch` is `miastko_llrf` at `NUM_CHANNELS = 4` behind a wrapper
top with no logic (`rtl/miastko_llrf_4ch.sv`), with its own design file
(`designs/miastko_llrf_4ch.json`), locked limits, sign-off and ECO
configurations (`signoff/miastko_llrf_4ch.*`, `signoff/eco/miastko_llrf_4ch.toml`),
flow settings (`flow/designs/miastko_llrf_4ch.mk`), pin order
(`flow/pin_order_4ch.csv`) and build folder (`build/4ch`). Every make target
builds it with `make DESIGN=miastko_llrf_4ch TARGET`. Its plan, outline and
floorplan are in the specification, section Four-channel derivative, and its
review findings D1 to D4 in `doc/design_review.rst`.

Its layout of the mended RTL is run 40 (`runs/runs.rst`, Run 40): a clean
checkout of da2e146 to the released database and the clock trunk ECO at
35a1deb. e48ed04 changed the ECO, which then routes one net of run 40's 38
differently (run 42). Run 43 ran `make DESIGN=miastko_llrf_4ch signoff` on
a3444ff in run 42's clone, whose flow and ECO builds make reran no stage of:
SIGNOFF PASS miastko_llrf_4ch, 30 passed (DRC main and extra rules in 11,219
s), own checks 5 passed, and make exited 0. The flow build is run 40's (made
at da2e146 and 35a1deb) and the ECO build run 42's (e48ed04), with the same
RTL, flow and constraints as a3444ff; no single clean checkout has built the
derivative from the top, and its outline is not frozen.

| item | derivative, runs 40, 42 and 43 | status |
|---|---|---|
| size | 59,690 logic cells, 7,407 flip-flops; 8 SRAMs; 64 drive bits | done |
| outline at 52% from its netlist, 5:1 | core 3,701.76 x 740.88 um; die 3,742.08 x 748.44 um, 2,800,722 um2 (2.8007 mm2) | derived; joins the limits at the derivative's freeze |
| floorplan | slices 308.64, 3 x 546.24 and 546.72, 1,207.68 um at 48.4%; phase-bus root fenced in the centre slice's middle; floorplan check passes | done |
| timing at placement | worst -0.061 ns (within 5% of the period) | done |
| sign-off, every mode (ECO database) | run 43 on run 42's ECO database: SIGNOFF PASS miastko_llrf_4ch, 30 passed, none pending; own checks 5 passed; `make DESIGN=miastko_llrf_4ch signoff` exited 0 | met |
| setup / hold | +0.7084 ns slow aged (+1.1162 fresh) / +0.0704 ns fast aged (+0.0921 fresh) | met |
| antenna | no net over the ratio; all 7 lift diodes set touching their loads | met |
| DRC | main and extra rules pass in run 43 (11,219 s), every deck without a marker; the kit's SRAMs are not checked inside, density is left to the chip | met |
| LVS, equivalence, netlist simulation, crossings, IR, electrical, clocks, routing | pass; IR 1.05 mV (0.09%) on VDD, 1.26 mV (0.11%) on VSS | met |
| workload power | 61.45 mW at typical (no goal) | recorded |
| clock trunk ECO | 43 pieces on 32 of 1,314 trunk nets before, none after; 38 nets rerouted (goal 41) | done |
| testbench | 12 runs pass on the derivative, commit_hold, status_event and state_switch in one; latency 11 on every channel | done |
| mutants | pass; survivors 6, 14 and 100, argued in the specification | met |
| pin order for the chip | `flow/pin_order_4ch.csv`, 184 pins | done |

## Building and testing

Tools: the installed `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs the block off), Yosys with `read_slang`, OpenROAD with
OpenSTA, Verilator, Icarus Verilog, SymbiYosys with yosys-smtbmc and Yices, KLayout with its Python module
(`$PYTHON_EXE`), GNU make and Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT` with the OpenROAD flow's IHP SG13G2 platform in `$FLOW_HOME`.
Nothing is fetched at build time. Build results go to `build/`, which is not
part of the repository.

Test command (CI runs it through `.ci/run`):

    make ci

It runs `signoff run signoff/miastko_llrf.toml --only lock,design,bench,coverage,mutants`,
the lock check on the ECO's configuration, the four-state check
`scripts/xcheck.sh`, the interpolation error check
`model/interpolation_error.py`, the draw 19 proofs (`make draw19-proof`),
then the same sign-off checks on the four-channel derivative
(`signoff/miastko_llrf_4ch.toml`), the lock check on its ECO's configuration
and `signoff run --early` on its synthesized netlist
(`make DESIGN=miastko_llrf_4ch early-synth`), and beside them the flow of
release 1.2's level through the stitched
global placement (`make stitched`); then the floorplan check on that database
(`make check-floorplan-global`, which names the halo and fence-outline items
that only the legalized placement settles as LATER; `make check-floorplan`
judges them) and `signoff run --early` on it (`make early-global`). It ends
with a `N passed, N failed` line. On e35df6b, in a clean clone with an empty
HOME, beside the flow runs 45 and 46, it ended `11 passed, 0 failed` in 648 s
(10.8 minutes).

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, global placement, scan stitching, detailed placement |
| `make gds` | clock trunk and trees, repair, global and detailed routing with repair on the extracted corners, fill, released database and GDS (`build/flow`) |
| `make signoff` | every stage to the released GDS, the clock trunk ECO (`build/eco`), `signoff run signoff/eco/miastko_llrf.toml --record --out build/signoff/full` and the own checks on the ECO's database |
| `make eco-build`, `make eco-signoff` | the clock trunk ECO from an existing released database; with the ECO's sign-off and own checks |
| `make own-checks` | scan shift through every chain, four-state check, transitions at every corner, clock trunk layers, outline, derates and latency |
| `make views` | the hand-off views in `build/eco/views`: GDS, LEF abstract, Liberty at slow (aged and fresh), typical and fast, SDC by mode, scan and final netlists, SPEF at maximum and minimum RC, pin order, clock trunk and transition reports |
| `make view-checks` | the LEF against the GDS and the pin order, each Liberty model against flat timing |
| `make layout-picture` | `runs/layout.png` from the ECO's GDS |
| `make check-floorplan`, `make early` | the floorplan check and `signoff run --early` on the legalized placement |
| `make floorplan-figures` | the specification's floorplan figures from the floorplan and legalized placement databases |
| `make draw19-proof` | k-induction proofs that mutant draw 19 changes no interpolation register in functional use, and of the decoder timing they assume |
| `make power-breakdown` | the sign-off's workload power by group and unit, after `make signoff` |
| `make round-trial`, `make round-plant`, `make line-trial` | trials of the routing stage's repair rounds and of the repeater line spacing |
| `make pin-order`, `make power-sources`, `make layer-rc` | regenerate the committed pin order, IR feed points and wire estimates |
| `make DESIGN=miastko_llrf_4ch TARGET` | any target above for the four-channel derivative, in `build/4ch` (`early-synth`: `signoff run --early` on its synthesized netlist) |

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `miastko_llrf_4ch.sv` is the derivative's top |
| `designs/` | the derivative's design file (release 1.2's is `design.json`) |
| `tb/` | the top-level testbench (`miastko_llrf_bench.svh`, with a bench top for each level), four-state check bench, scan shift bench |
| `model/` | reference model, the generator of `tests/cases/` and `tests/cases_4ch/`, the interpolation error check |
| `tests/cases/`, `tests/cases_4ch/` | test inputs that the model writes, at 3 and 4 channels |
| `sdc/` | constraints by mode |
| `flow/` | Tcl stages, OpenDB scripts, tightening script, settings (the derivative's in `flow/designs/`), pin orders, view generators |
| `eco/` | the clock trunk ECO |
| `scripts/` | the project's own checks and reports |
| `formal/` | the draw 19 proofs (SymbiYosys) |
| `signoff/` | sign-off configurations of each level (the released database's, and the ECO's in `signoff/eco/`), shared settings, locked limits, IR feed points |
| `doc/` | specification, interface, unit interfaces, design review, integration notes, release notes |
| `runs/` | run table and records, report excerpts, layout picture, sign-off record |
