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

![layout of run 36, release 1.2's release run of 75d9a8f, metal layers](runs/layout.png)

## Releases

| release | what it brought | built by | built from | tag | sign-off |
|---|---|---|---|---|---|
| 1.2 | workload power 49.90 mW (70.04 in 1.1): gated register clocks, lighter clock trees | run 36 | 75d9a8f | `v1.2` on 94f72f6 | SIGNOFF PASS, none pending; views and view checks pass |
| 1.1 | clock trunk ECO: every trunk net on Metal4 and Metal5 | run 22 | aaecb24 | `v1.1` on 7958d0b | SIGNOFF PASS, none pending |
| 1.0 | first release | run 20 | 39de0ee | `v1.0` on 372c90d | SIGNOFF PASS; the own clock trunk check failed (27 misses on 25 of 1,031 trunk nets, listed as pending) |

What changed in each release and why: release notes (`doc/release_notes.rst`).
Each run's record, trials included: `runs/runs.rst`.

## Targets

Every figure is from release 1.2's release run of 75d9a8f (run 36,
`runs/runs.rst`, Run 36), whose released and ECO databases are byte for byte
run 35's; where it changed, release 1.1's release run (run 22) stands in
brackets. The last column names the check that gives it.

| target | specification | release 1.2 (run 36) [release 1.1, run 22] | source |
|---|---|---|---|
| core clock | 8.695 ns at slow, 1.08 V, 125 C, OCV and aging | setup WNS +0.7455 ns [+0.650] | sign-off `slack` |
| core clock, fresh | as above without aging | setup WNS +1.199 ns [+1.115] | sign-off `slack` |
| hold | fast corner, with and without aging | +0.0729 ns aged [+0.083], +0.0886 ns fresh [+0.103] | sign-off `slack` |
| link clock | 16.0 ns, asynchronous | setup and hold met on every `link_clk` path | sign-off `slack`, `crossings` |
| scan shift | 25 MHz | setup WNS +4.809 ns [+5.003], hold +0.0729 ns [+0.083] | sign-off `slack`, modes `shift` and `shift_fresh` |
| setup / hold uncertainty, port delays | 260 / 50 ps; 3.5 ns front end, 3.9 ns drive, 8.0 ns link | in the SDC, held to the limits | sign-off `sdc`, `constrained` |
| transitions | 0.6 ns data, 0.3 ns clock | none over at slow, typical or fast; worst 0.566 ns data [0.587], 0.243 ns clock [0.198] at slow | own check `scripts/check_transitions.tcl` |
| SRAM output load, fanout | 64 fF, 8 (Liberty) | none over | sign-off `electrical` |
| outline | 5:1, long edges north and south, 52% starting utilization | die 3,477.6 x 695.52 um, core 3,437.28 x 687.96 um (unchanged) | own check `scripts/check_targets.py` |
| layers | Metal1 to TopMetal1; TopMetal2 to the chip | signal wire on Metal2 to TopMetal1 (1,544 um on TopMetal1 [726]), none on TopMetal2 | sign-off `routing` |
| clock trunks | Metal4 and Metal5 only, double width and spacing | met on all 1,156 trunk nets [1,031], by the clock trunk ECO (40 pieces on 32 nets before it) | own check `scripts/check_clock_trunks.py` |
| routing, antennas, DRC, LVS, equivalence, netlist simulation, crossings | kit decks, no waiver | each passes; DRC main and extra rules (density not run) | sign-off |
| static IR drop | 2% per rail; block's share 0.5% | 1.10 mV (0.09%) on VDD [1.68], 1.28 mV (0.11%) on VSS [1.29] | sign-off `ir`, `goals` |
| power | workload activity; goal at most 59.5 mW | 49.90 mW at typical [70.04] | sign-off `power`, `goals` |
| clock tree | clock slew 150 ps at typical; port skew 0.5 ns | clock slew 98.1 ps [68.1], latency 1.874 ns mean at slow [1.620], port skew 0.109 ns [0.087], skew 0.610 ns [0.264] | sign-off `clocks` |
| drive samples per cycle, loop update, phase to drive | 1; 128 cycles; at most 12 cycles | 1; 128; 11 on every channel | testbench, `+test=workload`; sign-off `goals` |
| scan | full scan, 8 chains, one clock each | 7 chains of 856 or 857 on `core_clk` [852, 853], 341 on `link_clk`; shift through all 8 passes on the final netlist | own check `scripts/scan_shift.sh` |
| cells | about 33,000 (statement of work estimate) | 49,218 logic cells [51,174] and 6,337 flip-flops [6,309] at 3 channels | sign-off `size` |
| coverage | 90% lines and branches | 100% lines [99.83%], 98.94% branches [98.69%]; the same after release 1.2 with the draw 19 proof in CI (run 37, bench-only) | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control logic | 28 of 30 [29], 20 of 20; the same in run 37 (bench-only), with draw 19 shown unobservable in functional use by `make draw19-proof` | sign-off `mutants` |
| ECO: metal-only | no cell added, removed, moved or resized; at most 43 nets rerouted | 0, 0, 0, 0; 43 nets rerouted [36] | sign-off `frozen`, `goals` |

## Power by group

The sign-off's workload power at typical, by group (`make power-breakdown`):
release 1.1's database rebuilt in run 24 (`runs/power_run24.txt`) against
run 35's (`runs/power_run35.txt`), whose released and ECO databases run 36
rebuilt byte for byte, with the same sign-off power of 49.902 mW.

| group | release 1.1 (run 24), mW | release 1.2 (run 35, as run 36), mW |
|---|---|---|
| clock trunk (root, spine, ribs, taps) | 1.46 | 1.78 |
| clock gates | 0.23 | 0.40 |
| clock balance cells | 4.41 | 1.47 |
| clock local trees, leaf buffers | 11.64 | 5.35 |
| clock local trees, inner buffers | 4.25 | 1.77 |
| registers | 25.29 | 19.54 |
| SRAMs | 9.59 | 6.44 |
| repair, hold and wire buffers | 4.14 | 4.26 |
| antenna diodes, ties and fill | 0.00 | 0.00 |
| logic | 9.03 | 8.90 |
| total | 70.04 | 49.90 |

The clock network (trunk, gates, balance cells and local trees) fell from
21.99 to 10.77 mW and the registers from 25.29 to 19.54 mW: the clocks of the
registers that hold are gated, and the local trees are of `sg13g2_buf_4`,
balanced with delay cells. The SRAMs fell from 9.59 to 6.44 mW, since a
quarter-wave read of the address just read is skipped (release notes,
Release 1.2).

## What is open

- Two mutants survive the mutation check (28 of 30 in runs 36 and 37) and
  change no port in functional use. The lost reset of `x_shift_count` in the
  vector unit is argued in the specification, section Verification. Draw 19,
  `A_REN` of frequency-program bank 1 held high during writes
  (`rtl/sram_512x32.sv`), makes the SRAM's model write through to its output.
  No port sequence that the specification allows reaches it, and
  `make draw19-proof`, which CI runs, proves by k-induction that the
  frequency program's interpolation registers are the same with and without
  it, under four input rules: `test_mode` low and the inputs as decoder
  registers, taken from the specification and the RTL, and the sample spacing
  and the hold after an event, proven on the decoder. The SRAM is an abstract
  model that follows the kit's, and the frequency register is covered by a
  netlist cone check rather than solved. With `test_mode` high the mutant
  shows (`runs/draw19.txt`). The sign-off still counts it as a survivor.
- Clock skew is 0.610 ns at slow (release 1.1: 0.264) and hold at fast
  +0.073 ns (+0.083), within the limits: the latest clock pins are behind
  clock gates, whose gate and local tree add to their tap's delay, and the
  balance cells come in steps of about 0.15 ns (`runs/runs.rst`, Setup and
  clock skew against release 1.1).
- The clock trunk ECO's scratch session misses some spacings between a
  rerouted wire and a held one, which only the second pass's whole-database
  check finds; runs 34, 35 and 36 needed all three of its passes.
- The kit's density rules are not part of the block's DRC (the sign-off notes
  `density was not checked`); the block draws filler cells only and leaves
  density and fill to the chip (integration notes).
- The SRAMs are the kit's and are not checked inside by DRC or LVS.
- A fence test changed for the derivative shut release 1.2's port buffers
  out of the channel fences: a rebuild of release 1.2's level from 9538126
  differed from run 36 from the legalized placement on (setup +0.603 ns
  against +0.751 at the released database). f8dbebe restores the old test
  for fences on the core's bottom row; rerun from the same stitched database, the legalized placement is byte for byte run 36's again. The later stages were not rebuilt again (`runs/runs.rst`, Run 38).
- The four-channel derivative is not signed off: its first pass (run 38)
  fails `antenna` on one trunk rib that its clock trunk ECO rerouted, the
  DRC of its ECO's GDS did not end in the session (the flow's GDS passes),
  it was placed with the fence test that f8dbebe corrected, and mutant 6 survives until the
  specification gives the outcome of a COMMIT caught by a link reset (table
  above; `signoff/pending`).

## Four-channel derivative

`miastko_llrf_4ch` is `miastko_llrf` at `NUM_CHANNELS = 4` behind a wrapper
top with no logic (`rtl/miastko_llrf_4ch.sv`), with its own design file
(`designs/miastko_llrf_4ch.json`), locked limits, sign-off and ECO
configurations (`signoff/miastko_llrf_4ch.*`, `signoff/eco/miastko_llrf_4ch.toml`),
flow settings (`flow/designs/miastko_llrf_4ch.mk`), pin order
(`flow/pin_order_4ch.csv`) and build folder (`build/4ch`). Every make target
builds it with `make DESIGN=miastko_llrf_4ch TARGET`. Release 1.2's rows above
are unchanged by it. Its plan, outline and floorplan are in the
specification, section Four-channel derivative, and its review findings D1
to D4 in `doc/design_review.rst`.

Its first full pass is run 38 (`runs/runs.rst`, Run 38): synthesis to GDS
with the commits up to 4ea228d for the flow, the clock trunk ECO, and
`signoff run signoff/eco/miastko_llrf_4ch.toml` on f3acd37 in every mode
with every check but `drc`, which runs separately on the ECO's GDS. It is
not signed off. Every miss stands in `signoff/pending`.

| item | derivative, run 38 | status |
|---|---|---|
| size | 59,905 logic cells, 7,375 flip-flops (plan: about 59,800 and 7,375); 8 SRAMs; 64 drive bits | done |
| outline at 52% from its netlist, 5:1 | core 3,701.28 x 740.88 um; die 3,741.60 x 748.44 um, 2,800,363 um2 (2.8004 mm2) | derived; joins the limits at the derivative's freeze |
| floorplan | slices 308.64, 4 x 546.24, 1,207.68 um at 48.4%; phase-bus root fenced in the centre slice's middle; floorplan check passes | done |
| timing at placement | worst -0.100 ns (within 5% of the period); broadcast +6.12 to +6.58 ns, table load to channel 3 +2.44 ns | done |
| sign-off, every mode (ECO database) | `SIGNOFF FAIL`: 28 passed, failed `antenna`, `drc` run separately | open |
| setup / hold | +0.7550 ns slow aged (+1.1700 fresh) / +0.0698 ns fast aged | met |
| antenna | 1 net: `clock_rib_core_26_out` on Metal4, ratio 676.45 against 200, left by the clock trunk ECO | miss, pending |
| DRC | on the flow's released GDS: `PASS drc 3 of 3`, 15,008 s (stand-in); on the ECO's GDS the run had not ended when the session closed | open, pending |
| LVS, equivalence, netlist simulation, crossings, IR, electrical, clocks | pass; IR 1.03 mV (0.085%) | met |
| workload power | 61.22 mW at typical (no goal) | recorded |
| clock trunk ECO | 39 pieces on 34 of 1,181 trunk nets before, none after; 41 nets rerouted, its own goal | done |
| testbench on both levels | 12 runs pass on the derivative (10 on release 1.2); latency 11 on every channel | done |
| coverage, mutants | lines 99.67%, branches 99.20%; 28 of 30, 19 of 20 (survivors 6, 14 and 100, `runs/runs.rst`, Run 38) | met; mutant 6 needs a specified outcome |
| own checks | four-state, scan shift through 8 chains (7,375 flip-flops), transitions at every corner (worst 0.597 ns data, 0.224 ns clock at slow), 1,181 trunks on Metal4 and Metal5, outline, derates and latency: 6 passed, 0 failed (the count includes release 1.2's lockstep check, which the derivative's settings now leave out) | met |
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
with a `N passed, N failed` line. On 9538126, in a clean clone with an empty
HOME, it ended `11 passed, 0 failed` in 1,747 s (29.1 minutes), but not alone
on the machine: it ran at a lower priority beside two DRC runs and a rebuild
of release 1.2's level (on 502b45f, beside the derivative's sign-off and the
DRC runs: `11 passed, 0 failed` in 2,119 s). It has not been timed alone
since the derivative's steps joined it (release 1.2's tag took 1,299 s
alone); the derivative's steps took about 10 minutes beside the flow
(`runs/runs.rst`, Run 38).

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
