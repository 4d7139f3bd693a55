# MIASTKO-LLRF

MIASTKO-LLRF is the digital beam control of a hadron-synchrotron RF controller:
one flat block, `miastko_llrf`, in IHP SG13G2 at a long-life grade. A master
synthesizer integrates the revolution frequency from a B-field-indexed
frequency program, harmonic channels turn its phase into one 16-bit drive sample
per core cycle from quarter-wave tables, demodulate the beam and feed a shared
vectoring unit, and phase, synchro and radial loops correct the frequency every
128 cycles. The host reaches it over a 32-bit valid/ready link on its own clock.
It is built with 3 channels and seven SRAMs, on a 5:1 strip.

![layout of run 15, metal layers](runs/layout.png)

The sign-off command gives **SIGNOFF PASS** for `miastko_llrf` on run 15: 29
checks pass, none is pending (frozen, rebuilt, levels and faults have nothing
to judge; record wrote its 16 figures to `runs/signoff.csv`). Run 15 was built
from a clean clone of commit 527a92e, fast-forwarded to 1c3d4b2 before its
routing stage, and carried through `make signoff` after commit 927f0ae (which
changed only the pending list), so it is not one clean checkout of a single
commit. One own check, the clock trunk layers, still fails and stands in
`signoff/pending`. Release 1.0 has not been made.

The RTL was frozen at commit f3a5af3; three changes have been made since, each
with the report that called for it (specification, section RTL freeze).

## Targets and results

Figures are from run 15 (`runs/runs.rst`) unless the row names run 12.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.695 ns at slow, 1.08 V, 125 C, OCV and aging | setup WNS +0.469 ns (sign-off, max RC) | run 15 |
| core clock, fresh | as above without aging | setup WNS +0.909 ns | run 15 |
| hold | fast corner, with and without aging | +0.077 ns aged, +0.103 ns fresh | run 15 |
| link clock | 16.0 ns, asynchronous | sign-off setup and hold pass on `link_clk` paths | run 15 |
| setup / hold uncertainty | 260 / 50 ps | in the SDC | run 15 |
| transitions | 0.6 ns data, 0.3 ns clock | none over at slow, typical or fast; worst 0.554 ns data, 0.186 ns clock at slow | run 15, `scripts/check_transitions.tcl` |
| SRAM output load | 64 fF (Liberty) | none over | run 15 |
| fanout | 8 (Liberty) | none over | run 15 |
| outline | 5:1, 52% starting utilization | die 3,477.6 x 695.5 um (2.4187 mm2), core 3,437.3 x 688.0 um, 52.24% | run 12, `scripts/check_targets.py` |
| clock trunks | Metal4 and Metal5, double width | 137 pieces on 131 of 1,031 trunk nets below Metal4 outside pin access | run 15, `scripts/check_clock_trunks.py` |
| routing, antennas, DRC, LVS, clocks, crossings, equivalence, netlist simulation | kit decks, no waiver | sign-off passes each; DRC main and extra rules in 4,942 s (density not checked) | run 15 |
| static IR drop | 2% per rail, from the chip's feed points | 1.32 mV, 0.11% worst rail | run 15 |
| power | workload activity | 70.2 mW at typical | run 15 |
| clock tree | clock slew 150 ps at typical | clock slew 69.4 ps, latency 1.62 ns at slow, port skew 0.084 ns | run 15 |
| drive samples per cycle | 1 | 1.0 | bench, workload run |
| loop update | 128 cycles | 128 | bench, workload run |
| phase to drive | at most 12 cycles, equal on every channel | 11 on every channel | bench; `scripts/check_targets.py` |
| cells | about 33,000 (statement of work estimate) | 51,174 logic cells and 6,309 flip-flops at 3 channels | run 15 netlist, equal to run 12's |
| coverage | 90% lines and branches | 99.83% lines, 98.69% branches | run 12 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | run 12 |
| scan | 8 chains, one domain each | 7 chains of 852 or 853 on `core_clk`, 341 on `link_clk` | run 12, `scripts/scan_shift.sh` |
| estimate against sign-off | | worst path -0.048 ns at global route, +0.469 ns at sign-off | run 15 |

The statement of work estimates about 33,000 cells. At 3 channels, the count
nearest that estimate, the netlist measures 51,174 logic cells; the design is
neither padded nor cut, and the locked `cells` figure is only the ceiling of the
size check. `bash .ci/run` in a clean clone of commit 52532c6 with an empty
HOME ended `5 passed, 0 failed` in 15 minutes.

## What is closed

- Setup and hold at every corner and mode, slew, load and fanout: run 15.
  The cause of run 12's misses was the tree stage's fence rule, which pulled
  765 link-side cells down into the channel fences (specification, section
  Floorplan; `runs/runs.rst`, Run 13).
- Clock transitions: repeaters on long root wires (specification, section
  Clock plan).
- Correlation: the flow's wire estimates are fitted to the sign-off's
  maximum-RC extraction (`flow/layer_rc.py`); run 15's flow extraction reads the
  sign-off's worst slack.
- The hand-off views and their two checks are built by `make views` and
  `make view-checks`; on run 15 the LEF check and the Liberty check pass
  (models within 17.2 ps of flat timing, `runs/views_run15.txt`).
- The `swap_hold` mutant is killed by `+test=commit_hold`.

## What is open

- Clock trunk layers: 137 short pieces on Metal2 and Metal3 beside cells of
  131 trunk nets (`signoff/pending`).
- The repair round on the extracted corners, when it runs, still fails to
  legalize with unchanged cells locked (DPL-0017) and may damage trunk wires
  (run 14); the routing stage then keeps the routing the round started from.
  Run 15 needed no round.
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
