# MIASTKO-LLRF

MIASTKO-LLRF is the digital beam control of a hadron-synchrotron RF controller:
one flat block, `miastko_llrf`, in IHP SG13G2 at a long-life grade. A master
synthesizer integrates the revolution frequency from a B-field-indexed
frequency program, harmonic channels turn its phase into one 16-bit drive sample
per core cycle from quarter-wave tables, demodulate the beam and feed a shared
vectoring unit, and phase, synchro and radial loops correct the frequency every
128 cycles. The host reaches it over a 32-bit valid/ready link on its own clock.
It is built with 3 channels and seven SRAMs, on a 5:1 strip.

![layout of run 19, metal layers](runs/layout.png)

The sign-off command gives **SIGNOFF PASS** for `miastko_llrf` on run 19: 29
checks pass, none is pending (frozen, rebuilt, levels and faults have nothing
to judge; record wrote its 16 figures to `runs/signoff.csv`). Run 19 is one
`make signoff` from a clean clone of commit e8b0823, with nothing changed by
hand; the commits after it change only documents, records and the pending
list. One own check, the clock trunk layers, fails with 27 misses on 25 of
1,031 trunk nets (run 15: 137 on 131) and stands in `signoff/pending` with its
cause. Release 1.0 has not been made.

The RTL was frozen at commit f3a5af3; three changes have been made since, each
with the report that called for it (specification, section RTL freeze).

## Targets and results

Figures are from run 19 (`runs/runs.rst`) unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.695 ns at slow, 1.08 V, 125 C, OCV and aging | setup WNS +0.650 ns (sign-off, max RC) | run 19 |
| core clock, fresh | as above without aging | setup WNS +1.115 ns | run 19 |
| hold | fast corner, with and without aging | +0.081 ns aged, +0.103 ns fresh | run 19 |
| link clock | 16.0 ns, asynchronous | sign-off setup and hold pass on `link_clk` paths | run 19 |
| setup / hold uncertainty | 260 / 50 ps | in the SDC | run 19 |
| transitions | 0.6 ns data, 0.3 ns clock | none over at slow, typical or fast; worst 0.587 ns data, 0.198 ns clock at slow | run 19, `scripts/check_transitions.tcl` |
| SRAM output load | 64 fF (Liberty) | none over | run 19 |
| fanout | 8 (Liberty) | none over at sign-off (the flow's own report counts antenna diodes and reads one buffer at 9) | run 19 |
| outline | 5:1, 52% starting utilization | die 3,477.6 x 695.5 um (2.4187 mm2), core 3,437.3 x 688.0 um, 52.24% | run 12, `scripts/check_targets.py` |
| clock trunks | Metal4 and Metal5, double width | 28 pieces (27 misses) on 25 of 1,031 trunk nets below Metal4 outside pin access (run 15: 137 misses on 131) | run 19, `scripts/check_clock_trunks.py` |
| routing, antennas, DRC, LVS, clocks, crossings, equivalence, netlist simulation | kit decks, no waiver | sign-off passes each; DRC main and extra rules in 4,531 s (density not checked) | run 19 |
| static IR drop | 2% per rail, from the chip's feed points | 1.68 mV (0.14%) on VDD, 1.29 mV (0.11%) on VSS | run 19 |
| power | workload activity | 70.04 mW at typical | run 19 |
| clock tree | clock slew 150 ps at typical | clock slew 68.1 ps, latency 1.62 ns mean at slow, port skew 0.088 ns | run 19 |
| drive samples per cycle | 1 | 1.0 | bench, workload run |
| loop update | 128 cycles | 128 | bench, workload run |
| phase to drive | at most 12 cycles, equal on every channel | 11 on every channel | bench; `scripts/check_targets.py` |
| cells | about 33,000 (statement of work estimate) | 51,174 logic cells and 6,309 flip-flops at 3 channels | run 19 netlist, equal to run 12's |
| coverage | 90% lines and branches | 99.83% lines, 98.69% branches | run 19 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | run 19 |
| scan | 8 chains, one domain each | 7 chains of 852 or 853 on `core_clk`, 341 on `link_clk`; shift through all 8 passes on the final netlist | run 19, `scripts/scan_shift.sh` |
| estimate against sign-off | | worst path -0.045 ns at global route, +0.650 ns at the flow's extraction and at sign-off | run 19 |

The statement of work estimates about 33,000 cells. At 3 channels, the count
nearest that estimate, the netlist measures 51,174 logic cells; the design is
neither padded nor cut, and the locked `cells` figure is only the ceiling of the
size check. `bash .ci/run` in a clean clone of commit 0e63c00 with an empty
HOME ended `5 passed, 0 failed` in 23 minutes (beside no other run).

## What is closed

- Setup and hold at every corner and mode, slew, load and fanout: runs 15,
  18 and 19 (runs 18 and 19 each from one clean checkout). The cause of run
  12's misses was the tree stage's fence rule, which pulled 765 link-side cells down into the channel fences (specification, section
  Floorplan; `runs/runs.rst`, Run 13).
- Clock transitions: repeaters on long root wires (specification, section
  Clock plan).
- Correlation: the flow's wire estimates are fitted to the sign-off's
  maximum-RC extraction (`flow/layer_rc.py`); run 19's flow extraction reads the
  sign-off's worst slack (+0.650 ns both).
- The hand-off views and their two checks are built by `make views` and
  `make view-checks`; on run 19 the LEF check and the Liberty check pass
  (models within 17.5 ps of flat timing, `runs/views_run19.txt`).
- The `swap_hold` mutant is killed by `+test=commit_hold`.

## What is open

- Clock trunk layers: 28 short pieces (1.2 to 12.7 um) on Metal2 and Metal3
  on 25 of 1,031 trunk nets (`signoff/pending`): 18 jogs from a pin to where
  the trunk comes down, 9 links between two cells of one net that the router
  draws on the pin layers, one short piece. The miss stands after five
  attempts, each recorded with its figure: the trunk layers as the clock layer
  range of global routing, the trunk rule restored after global routing, close
  cells side by side (137 misses), close cells touching from the clock ports
  down (run 18, 80), and links within pin access with mirrored loads (run 19,
  27). The cause of what remains is stated in the specification, section Clock
  plan.
- The repair round on the extracted corners, when it runs, still fails to
  legalize with unchanged cells locked (DPL-0017) and may damage trunk wires
  (runs 14, 18 and 19); the routing stage then keeps the routing the round
  started from. In runs 18 and 19 the round was started by a fanout miss that
  only the flow's report sees (it counts the antenna diodes as loads) and was
  not kept.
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
