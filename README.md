# MIASTKO-LLRF

MIASTKO-LLRF is the digital beam control of a hadron-synchrotron RF controller:
one flat block, `miastko_llrf`, in IHP SG13G2 at a long-life grade. A master
synthesizer integrates the revolution frequency from a B-field-indexed
frequency program, harmonic channels turn its phase into one 16-bit drive sample
per core cycle from quarter-wave tables, demodulate the beam and feed a shared
vectoring unit, and phase, synchro and radial loops correct the frequency every
128 cycles. The host reaches it over a 32-bit valid/ready link on its own clock.
It is built with 3 channels and seven SRAMs, on a 5:1 strip.

![layout of run 2, metal layers](runs/layout.png)

The design is **not signed off**. The first routed layout (run 2) misses setup,
transition and antenna targets, and several sign-off checks have not been run
on it. The open items are listed in `signoff/pending`.

The RTL is frozen as of git commit f3a5af3 (see the specification, section
RTL freeze). Later RTL changes need a reason from a report, a review finding
or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.695 ns at slow, 1.08 V, 125 C, OCV and aging | setup WNS -0.224 ns at placement, ideal clocks | run 3 (placement) |
| core clock, routed | as above | setup WNS -5.03 ns, extracted | run 2 (before the radial detector fix) |
| hold | fast corner, with and without aging | +0.049 ns (flow report), sign-off hold items pass | run 2 |
| link clock | 16.0 ns, asynchronous | not reported apart; the failing setup items of run 2 are on `core_clk` paths | run 2 |
| setup / hold uncertainty | 260 / 50 ps | in the SDC, sign-off `sdc` check | run 2 |
| port budgets | 3.5 ns in, 3.9 ns out, 8.0 ns link | sign-off `sdc` passes on these ports; scan ports open | run 2 |
| transitions | 0.6 ns data, 0.3 ns clock | 696 data pins over 0.6 ns; no clock pin over 0.3 ns | run 2 |
| outline | 5:1, 52% starting utilization | 3,441.1 x 684.2 um die, 52.0% | run 3 |
| routing layers | Metal1 to TopMetal1 | sign-off `routing` passes | run 2 |
| clock trunks | Metal4 and Metal5, double width and spacing | 76.8 mm at double width on Metal4/Metal5, 4.1 mm on Metal2/Metal3 near pins | run 2 |
| static IR drop | 2% per rail | not run | |
| DRC, LVS | kit decks, no waiver | not run | |
| drive samples per cycle | 1 | 1.0 | bench, workload run |
| loop update | 128 cycles | 128 | bench, workload run |
| phase to drive | at most 12 cycles, equal on every channel | 11, equal on every channel | bench; `scripts/check_targets.py` |
| cells | about 33,000 | 51,361 logic cells at 3 channels, 60,552 at 4 | runs 2 and 1 |
| coverage | 90% lines and branches | 99.8% lines, 98.7% branches | `signoff run --only coverage,mutants` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same run |

Runs are described in `runs/runs.rst`. Run 3 is the placement of the current
RTL; its back end has not been run yet. A clean `make ci` on this checkout
took about 12 minutes and ended `5 passed, 0 failed`.

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, and the
IHP SG13G2 kit in `$PDK_ROOT`. Nothing is fetched at build time.

Test command (CI runs it):

    make ci

It runs `signoff run signoff/miastko_llrf.toml --only lock,design,bench,coverage,mutants`,
the four-state check `scripts/xcheck.sh`, the flow through detailed placement,
`scripts/check_floorplan.py` on the placed design and `signoff run --early` on
it, and ends with a `N passed, N failed` line.

Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, placement, scan stitching |
| `make gds` | clock trunk and trees, repair, routing, fill, final database and GDS |
| `make signoff` | every stage to GDS, then `signoff run signoff/miastko_llrf.toml` and the own checks |
| `make own-checks` | scan shift through every chain, transitions at every corner, clock trunk layers, outline, derates and latency |
| `make layout-picture` | `runs/layout.png` from the GDS |

Build results go to `build/`, which is not part of the repository.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, four-state check bench, scan shift bench |
| `model/` | reference model and the generator of `tests/cases/` |
| `sdc/` | constraints by mode |
| `flow/` | Tcl stages, OpenDB scripts, tightening script, settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, unit interfaces, review table, integration notes |
| `runs/` | run table, run records, layout picture |

## What is open

- Setup at the slow corner on a routed layout of the current RTL, with repair
  after routing.
- Data transitions, SRAM output loads and 7 antenna nets on the routed layout.
- Clock trunk wires on Metal2 and Metal3 near pins.
- Extraction of 52 double-width clock tap nets.
- KLayout DRC, LVS, power, IR drop, equivalence, gate-level simulation, the
  crossing check and the hand-off views (LEF, Liberty) have not been run.
- Two mutants survive: a lost reset of a radial-detector product register,
  which a reset of the specified length clears, and a decoder hold constant
  that leaves the same end state. Neither changes a port within the
  specification.
- The locked planned size (66,000 cells) is twice the statement of work's
  33,000, and the design at 3 channels measures 51,361 logic cells.
