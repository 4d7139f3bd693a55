# MIASTKO-LLRF

MIASTKO-LLRF is the digital beam control of a hadron-synchrotron RF controller:
one flat block, `miastko_llrf`, in IHP SG13G2 at a long-life grade. A master
synthesizer integrates the revolution frequency from a B-field-indexed
frequency program, harmonic channels turn its phase into one 16-bit drive sample
per core cycle from quarter-wave tables, demodulate the beam and feed a shared
vectoring unit, and phase, synchro and radial loops correct the frequency every
128 cycles. The host reaches it over a 32-bit valid/ready link on its own clock.
It is built with 3 channels and seven SRAMs, on a 5:1 strip.

![layout of run 8, metal layers](runs/layout.png)

The design is **not signed off**. `make signoff` from a clean checkout of the
frozen RTL (run 6) reached the GDS, the whole sign-off in all four modes at the
slow, typical and fast corners, and the own checks. Run 8 is the layout that
the committed flow builds; its sign-off passes every check but setup timing,
data transitions and two SRAM output loads. The open items are listed in
`signoff/pending` with their figures.

The RTL is frozen as of git commit f3a5af3 (see the specification, section
RTL freeze). Later RTL changes need a reason from a report, a review finding
or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.695 ns at slow, 1.08 V, 125 C, OCV and aging | setup WNS -2.34 ns, 42 endpoints, TNS -35.5 ns (sign-off, extracted, max RC) | run 8 |
| core clock, fresh | as above without aging | setup WNS -1.76 ns, 27 endpoints | run 8 |
| hold | fast corner, with and without aging | +0.089 ns; sign-off hold items pass | run 8 |
| link clock | 16.0 ns, asynchronous | sign-off setup and hold pass on `link_clk` paths | run 8 |
| setup / hold uncertainty | 260 / 50 ps | in the SDC, sign-off `sdc` passes | run 8 |
| port budgets | 3.5 ns in, 3.9 ns out, 8.0 ns link | sign-off `sdc` and `constrained` pass | run 8 |
| clock tree | port registers within 0.5 ns, clock slew 150 ps at typical | sign-off `clocks` passes all 32 items | run 8 |
| transitions | 0.6 ns data, 0.3 ns clock | 191 data pins over 0.6 ns at slow (worst 1.126 ns), 2 at typical; no clock pin over 0.3 ns (worst 0.172 ns) | run 8 |
| SRAM output load | 64 fF (Liberty) | 2 pins over, worst 78.2 fF | run 8 |
| outline | 5:1, 52% starting utilization | die 3,477.6 x 695.5 um (2.419 mm2), core 3,437.3 x 688.0 um, 52.00% | runs 6 and 8, `scripts/check_targets.py` |
| routing | Metal1 to TopMetal1, no open or marker | sign-off `routing` passes | run 8 |
| clock trunks | Metal4 and Metal5, double width and spacing | 293 pieces of 243 of 1,090 trunk nets below Metal4 away from pins | run 8, `scripts/check_clock_trunks.py` |
| antennas | kit rules | sign-off `antenna` passes (no net left) | run 8 |
| static IR drop | 2% per rail, fed at the chip strap crossings (75 um) | sign-off `ir` passes, 405 feed points a net | run 8 |
| DRC, LVS | kit decks, no waiver | DRC passes (main and extra rules; density not checked); LVS passes | run 8 |
| equivalence, netlist simulation | | `equiv`, `rtl` and `gatesim` pass | run 8 |
| crossings | every crossing listed | `crossings` passes, 9 of 9 items | run 8 |
| power | workload activity | 69.5 mW at typical on the workload; `power` passes | run 8 |
| drive samples per cycle | 1 | 1.0 | bench, workload run |
| loop update | 128 cycles | 128 | bench, workload run |
| phase to drive | at most 12 cycles, equal on every channel | 11, equal on every channel | bench; `scripts/check_targets.py` |
| cells | about 33,000 | 51,178 logic cells and 6,225 flip-flops at 3 channels (frozen netlist) | run 6 |
| coverage | 90% lines and branches | 99.83% lines, 98.68% branches | `signoff run --only coverage,mutants` on the frozen RTL |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same run |
| scan | 8 chains, one domain each | 8 chains (7 of 840 or 841 on `core_clk`, 341 on `link_clk`); shift simulation of the final netlist passes | run 8, `scripts/scan_shift.sh` |

Runs are described in `runs/runs.rst`, and the sign-off figures of run 8 are
recorded in `runs/signoff.csv`, which `signoff run --record` wrote. `bash .ci/run` in a clean clone of this
flow (commit 6b265e2, empty HOME) took 18 minutes and ended `5 passed, 0 failed`.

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

- Setup at the slow corner (-2.34 ns aged, -1.76 ns fresh). The flow repairs
  on estimated wires, which read the worst path at -0.48 ns at global route
  against -1.72 ns extracted at nominal RC and -2.34 ns at sign-off's max RC.
- Repair on the extracted routing: the ECO stage is in the flow, but its
  rerouting is off (`ECO_ROUTE = 0`) because detailed routing of a database
  read from file left opens on 60 clock trunk nets in run 6.
- 191 data pins over 0.6 ns and two SRAM outputs over 64 fF at the slow corner.
- Trunk nets of the local trees join close pins on Metal2 and Metal3.
- The density rules were not part of the DRC run.
- Two mutants survive: a lost reset of `x_shift_count` in the vector unit,
  which every load clears before use, and the decoder's `swap_hold` compare,
  which a COMMIT word cannot reach ahead of the swap. Neither changes a port
  within the specification.
- The locked planned size (66,000 cells) is twice the statement of work's
  33,000, and the frozen netlist measures 51,178 logic cells.
