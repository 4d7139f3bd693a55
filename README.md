# MIASTKO-LLRF

MIASTKO-LLRF is the digital beam control of a hadron-synchrotron RF controller:
one flat block, `miastko_llrf`, in IHP SG13G2 at a long-life grade. A master
synthesizer integrates the revolution frequency from a B-field-indexed
frequency program, harmonic channels turn its phase into one 16-bit drive sample
per core cycle from quarter-wave tables, demodulate the beam and feed a shared
vectoring unit, and phase, synchro and radial loops correct the frequency every
128 cycles. The host reaches it over a 32-bit valid/ready link on its own clock.
It is built with 3 channels and seven SRAMs, on a 5:1 strip.

![layout of run 12, metal layers](runs/layout.png)

The design is **not signed off**. The newest layout, run 12, was built by
`make signoff` from a clean clone of commit 55dcb37 with `PLACE_DENSITY=0.68`
on the command line (commit d694d31 made that the setting), and with the ECO
stage's file-name fix of commit 974547d; its routing is the routing session's
result before repair on the extracted corners, because that repair's rerouting
had not converged after an hour (section What is open). Its sign-off ended
SIGNOFF FAIL: 27 checks pass, among them drc, lvs, routing, antenna, clocks, ir, power, equiv, gatesim and crossings; setup at the slow corner is open, and electrical (slew, one SRAM load, one tree buffer's fanout) and record fail. The open items are in `signoff/pending` with their figures.
Release 1.0 has not been made: its run must come from a clean checkout of the
release commit, and closure is not finished.

The RTL was frozen at commit f3a5af3; three changes have been made since, each
with the report that called for it (specification, section RTL freeze).

## Targets and results

Figures are from run 12 (`runs/runs.rst`) unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.695 ns at slow, 1.08 V, 125 C, OCV and aging | setup WNS -1.53 ns, 21 endpoints, TNS -19.03 ns (sign-off, max RC) | run 12 |
| core clock, fresh | as above without aging | setup WNS -1.01 ns, 16 endpoints | run 12 |
| hold | fast corner, with and without aging | +0.048 ns aged, +0.070 ns fresh | run 12 |
| link clock | 16.0 ns, asynchronous | sign-off setup and hold pass on `link_clk` paths | run 12 |
| setup / hold uncertainty | 260 / 50 ps | in the SDC, sign-off `sdc` passes | run 12 |
| port budgets | 3.5 ns in, 3.9 ns out, 8.0 ns link | sign-off `sdc` and `constrained` pass; port skew 0.098 ns | run 12 |
| clock tree | port registers within the window, clock slew 150 ps at typical | sign-off `clocks` passes 32 of 32; clock slew 96.9 ps | run 12 |
| transitions | 0.6 ns data, 0.3 ns clock | 134 data pins over at slow (worst 1.148 ns), 7 at typical; 2 clock pins over at slow (0.351 ns) | run 12, `scripts/check_transitions.tcl` |
| SRAM output load | 64 fF (Liberty) | 1 pin over, 104.4 fF | run 12 |
| fanout | 8 (Liberty) | 1 tree buffer with 16 loads | run 12 |
| outline | 5:1, 52% starting utilization | die 3,477.6 x 695.5 um (2.4187 mm2), core 3,437.3 x 688.0 um, 52.24% | run 12, `scripts/check_targets.py` |
| routing | Metal1 to TopMetal1, no open or marker | sign-off `routing` passes | run 12 |
| clock trunks | Metal4 and Metal5, double width | 137 pieces on 122 of 918 trunk nets below Metal4 away from pins | run 12, `scripts/check_clock_trunks.py` |
| antennas | kit rules | sign-off `antenna` passes | run 12 |
| static IR drop | 2% per rail, from the chip's feed points (75 um) | 1.59 mV, 0.13% worst rail | run 12 |
| DRC, LVS | kit decks, no waiver | DRC passes (main and extra rules; density not checked); LVS passes | run 12 |
| equivalence, netlist simulation | | `equiv`, `rtl` and `gatesim` pass | run 12 |
| crossings | every crossing listed | `crossings` passes, 9 of 9 | run 12 |
| power | workload activity | 69.6 mW at typical | run 12 |
| drive samples per cycle | 1 | 1.0 | bench, workload run |
| loop update | 128 cycles | 128 | bench, workload run |
| phase to drive | at most 12 cycles, equal on every channel | 11 on every channel | bench; `scripts/check_targets.py` |
| cells | about 33,000 (statement of work estimate) | 51,174 logic cells and 6,309 flip-flops at 3 channels | run 12 |
| coverage | 90% lines and branches | 99.83% lines, 98.69% branches | run 12 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | run 12 |
| scan | 8 chains, one domain each | 7 chains of 852 or 853 on `core_clk`, 341 on `link_clk`; shift simulation of the final netlist passes | run 12, `scripts/scan_shift.sh` |
| estimate against sign-off | | worst path -1.111 ns at global route, -1.532 ns at sign-off (run 8: -0.252 and -2.343) | `runs/correlation_run12.txt` |

The statement of work estimates about 33,000 cells. At 3 channels, the count
nearest that estimate, the netlist measures 51,174 logic cells; the design is
neither padded nor cut, and the locked `cells` figure is only the ceiling of the
size check. `runs/signoff.csv` still holds run 8's row, which its `--record`
wrote; run 12 ran without it. `bash .ci/run` in a clean clone of commit 52532c6
with an empty HOME ended `5 passed, 0 failed` in 15 minutes.

## What is closed

- Correlation: the flow's wire estimates are fitted to the sign-off's
  maximum-RC extraction (`flow/layer_rc.py`), with the sign-off's Liberty and
  via resistance; the gap on the worst path fell from 2.09 ns to 0.42 ns.
- Routing, LVS, DRC (main and extra rules), antennas, clock tree, IR drop,
  power, equivalence, netlist simulation and crossings pass at sign-off.
- The hand-off views and their two checks are built by `make views` and
  `make view-checks`.
- The `swap_hold` mutant is killed by `+test=commit_hold`.

## What is open

Each item stands in `signoff/pending` with its figure and reason.

- Setup at the slow corner: -1.53 ns aged, -1.01 ns fresh, channel 1's phase
  add. Repair on the extracted corners is in the routing session, but in run 12
  its legalizing failed at every bound and its rerouting did not converge in
  time, so run 12 went to sign-off without it.
- 134 data pins over 0.6 ns and 2 clock pins over 0.3 ns at slow; one SRAM
  output at 104.4 fF; one tree buffer with 16 loads (the tree stage now splits
  such loads, not yet run in a full flow).
- 137 pieces of trunk nets on Metal2 and Metal3 away from pin access.
- `runs/signoff.csv` holds run 8's row.
- The kit's density rules are not part of the block's DRC; the block draws
  filler cells only, no metal fill.
- One mutant survives and changes no port: the lost reset of `x_shift_count` in
  the vector unit (specification, section Verification, gives the reason).
- Release 1.0 is not made.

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
the four-state check `scripts/xcheck.sh`, the flow through detailed placement,
`scripts/check_floorplan.py` on the placed design and `signoff run --early` on
it, and ends with a `N passed, N failed` line.

Make targets:

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, placement, scan stitching |
| `make gds` | clock trunk and trees, repair, global and detailed routing with repair on the extracted corners, fill, final database and GDS |
| `make signoff` | every stage to GDS, then `signoff run signoff/miastko_llrf.toml --out build/signoff/full` and the own checks |
| `make own-checks` | scan shift through every chain, four-state check, transitions at every corner, clock trunk layers, outline, derates and latency |
| `make views` | the hand-off views in `build/flow/views`: GDS, LEF abstract with antenna figures, Liberty at slow aged and fresh, typical and fast, scan-inserted and final netlists, SPEF at max and min RC, SDC of the four modes, scan chains, pin order, trunk report, transition results |
| `make view-checks` | the LEF against the GDS and the pin order, the Liberty models against flat timing |
| `make layout-picture` | `runs/layout.png` from the GDS |
| `make pin-order`, `make power-sources`, `make layer-rc` | regenerate the committed pin order, IR feed points and wire estimates |

Build results go to `build/`, which is not part of the repository.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, four-state check bench, scan shift bench |
| `model/` | reference model and the generator of `tests/cases/` |
| `sdc/` | constraints by mode |
| `flow/` | Tcl stages, OpenDB scripts, tightening script, settings, view generators |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, IR feed points, open items |
| `doc/` | specification, interface, unit interfaces, review table, integration notes |
| `runs/` | run table, run records, correlation tables, layout picture, sign-off record |
