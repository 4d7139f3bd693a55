#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import odb  # noqa: E402
from check_clock_trunks import clock_gates, setting  # noqa: E402
from openroad import Design, Tech  # noqa: E402

# targets of the statement of work (Targets, Known risks) and the specification (Floorplan, Modes)
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT = 5.0
ASPECT_TOLERANCE = 0.01
LATE_CELL_DERATE = {"func": 1.11, "func_fresh": 1.05, "shift": 1.11, "shift_fresh": 1.05}
EARLY_CELL_DERATE = 0.95
NET_DERATE = (0.95, 1.05)
PHASE_TO_DRIVE_CYCLES = 12

failures = []


def check(ok, what, detail):
    print(f"{'PASS' if ok else 'FAIL'} {what}: {detail}")
    if not ok:
        failures.append(what)


def um(block, value):
    return block.dbuToMicrons(value)


def outline(floorplan):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(floorplan))
    if database.getChip() is None:
        sys.exit(f"check_targets: FAIL cannot read {floorplan}")
    block = database.getChip().getBlock()
    core, die = block.getCoreArea(), block.getDieArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cells = sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight()) for inst in block.getInsts())
    check(abs(cells / core_area - UTILIZATION) <= UTILIZATION_TOLERANCE, "starting utilization",
          f"{100 * cells / core_area:.2f}% ({cells:.0f} um2 of cells and macros in {core_area:.0f} um2 of core), "
          f"limit {100 * UTILIZATION:g}% within {100 * UTILIZATION_TOLERANCE:g} points")
    for name, box in (("core", core), ("die", die)):
        width, height = um(block, box.dx()), um(block, box.dy())
        check(width > height and abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
              f"{name} outline {ASPECT:g}:1, long edges north and south",
              f"{width:.2f} x {height:.2f} um, {width / height:.3f}:1, limit within {100 * ASPECT_TOLERANCE:g}%")


def config_modes(config):
    """The modes of a sign-off configuration, its included files' among them (paths from the repository's root)."""
    settings = tomllib.loads(Path(config).read_text())
    modes = list(settings.get("mode", []))
    for included in settings.get("include", []):
        modes += config_modes(included)
    return modes


def derates(config, netlist):
    """Global derates as OpenSTA holds them after reading each mode's constraints, from its own write_sdc."""
    modes = config_modes(config)
    names = [mode["name"] for mode in modes]
    check(sorted(names) == sorted(LATE_CELL_DERATE), "modes", f"{', '.join(names)} in {config}")
    libraries = [setting("SLOW_LIB")] + setting("MACRO_SLOW_LIBS").split()
    for mode in modes:
        if mode["name"] not in LATE_CELL_DERATE:
            continue
        with tempfile.TemporaryDirectory() as folder:
            written = Path(folder) / "written.sdc"
            script = Path(folder) / "mode.tcl"
            script.write_text("".join(f"read_liberty {lib}\n" for lib in libraries)
                              + f"read_verilog {netlist}\nlink_design {setting('DESIGN')}\n"
                              + "".join(f"read_sdc {sdc}\n" for sdc in mode["sdc"])
                              + f"write_sdc {written}\n")
            environment = dict(os.environ, SIGNOFF_MODE=mode["name"], **mode.get("vars", {}))
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                                    capture_output=True, text=True)
            text = written.read_text() if written.exists() else ""
        if result.returncode or not text:
            check(False, f"derates in {mode['name']}", "the constraints could not be read: "
                  + " ".join((result.stdout + result.stderr).strip().splitlines()[-2:]))
            continue
        held = {}
        for line in re.findall(r"^set_timing_derate .*$", text, re.M):
            words = line.split()
            if any(word.startswith("[") for word in words):
                continue
            side = "early" if "-early" in words else "late"
            kinds = [kind for kind in ("cell_delay", "net_delay", "cell_check") if f"-{kind}" in words] or ["cell_delay", "net_delay"]
            for kind in kinds:
                held.setdefault((kind, side), set()).add(float(words[-1]))
        wanted = {("cell_delay", "late"): LATE_CELL_DERATE[mode["name"]], ("cell_delay", "early"): EARLY_CELL_DERATE,
                  ("net_delay", "early"): NET_DERATE[0], ("net_delay", "late"): NET_DERATE[1]}
        found = {key: sorted(values) for key, values in held.items()}
        ok = all(found.get(key) == [value] for key, value in wanted.items())
        shown = ", ".join(f"{kind.split('_')[0]} {side} {'/'.join(f'{value:g}' for value in found.get((kind, side), []))}"
                          for kind, side in wanted)
        check(ok, f"derates in {mode['name']}",
              f"{shown or 'none'}; limit cell late {LATE_CELL_DERATE[mode['name']]:g}, early {EARLY_CELL_DERATE:g}, "
              f"nets {NET_DERATE[0]:g} and {NET_DERATE[1]:g}")


class Registers:
    """Register graph of a linked netlist: which registers and macros feed each net through logic alone."""

    def __init__(self, block, clock_ports, gates):
        self.block = block
        self.sources = {}
        self.clock_nets = set()
        pending = [block.findBTerm(port).getNet() for port in clock_ports if block.findBTerm(port) is not None]
        while pending:
            net = pending.pop()
            if net is None or net.getId() in self.clock_nets:
                continue
            self.clock_nets.add(net.getId())
            for iterm in net.getITerms():
                if not iterm.isInputSignal() or iterm.getInst().getMaster().isBlock():
                    continue
                master = iterm.getInst().getMaster()
                if master.isSequential() and master.getName() not in gates:
                    continue
                pending += [item.getNet() for item in iterm.getInst().getITerms() if item.isOutputSignal()]

    @staticmethod
    def stage(inst):
        master = inst.getMaster()
        return master.isBlock() or master.isSequential()

    def data_inputs(self, inst):
        """Inputs that carry data: clock pins and asynchronous set and reset pins are left out."""
        return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None
                and iterm.getNet().getId() not in self.clock_nets and iterm.getMTerm().getName() not in ("RESET_B", "SET_B")]

    def feeding(self, net):
        """Names of the registers and macros whose outputs reach a net through logic alone."""
        if net.getId() in self.sources:
            return self.sources[net.getId()]
        stack = [(net, False)]
        while stack:
            item, expanded = stack.pop()
            if item.getId() in self.sources:
                continue
            drivers = [iterm.getInst() for iterm in item.getITerms() if iterm.isOutputSignal()]
            inputs = [term.getNet() for inst in drivers if not self.stage(inst) for term in inst.getITerms()
                      if term.isInputSignal() and term.getNet() is not None]
            if not expanded:
                stack.append((item, True))
                stack += [(other, False) for other in inputs if other.getId() not in self.sources]
                continue
            found = {inst.getName() for inst in drivers if self.stage(inst)}
            for other in inputs:
                found |= self.sources.get(other.getId(), set())
            self.sources[item.getId()] = frozenset(found)
        return self.sources[net.getId()]

    def stages_back(self, start, targets, limit=64):
        """Fewest register stages from any of the targets forward to the start registers, or None.

        Registers already reached are not searched again, so loops such as the rebase bypass end the search."""
        visited, level = set(start), set(start)
        for depth in range(1, limit + 1):
            following = set()
            for name in level:
                inst = self.block.findInst(name)
                for iterm in self.data_inputs(inst):
                    following |= self.feeding(iterm.getNet())
            following -= visited
            if following & targets:
                return depth
            if not following:
                return None
            visited |= following
            level = following
        return None


def channel_latency(netlist, units):
    tech = Tech()
    for lef in [setting("TECH_LEF"), setting("SC_LEF")] + setting("MACRO_LEFS").split():
        tech.readLef(lef)
    for lib in [setting("SLOW_LIB")] + setting("MACRO_SLOW_LIBS").split():
        tech.readLiberty(lib)
    design = Design(tech)
    design.readVerilog(str(netlist))
    design.link(setting("DESIGN"))
    block = design.getBlock()
    modules = json.loads(Path(units).read_text())["instances"]
    clock_ports = [clock["port"] for clock in json.loads(Path(os.environ.get("DESIGN_FILE", "design.json")).read_text())["clocks"]]
    graph = Registers(block, clock_ports, clock_gates(setting("SLOW_LIB")))

    def inside(module, word):
        paths = [path for path, name in modules.items() if name == module]
        return {inst.getName() for inst in block.getInsts() if graph.stage(inst) and word in inst.getName()
                and any(inst.getName().replace("\\", "").startswith(path + "/") for path in paths)}

    roots = inside("phase_bus", "bus_master_phase")
    masters = inside("master_synth", "master_phase")
    drive = block.findBTerm("drv_sample[0]")
    if not roots or not masters or drive is None:
        check(False, "phase to drive by construction",
              f"{len(roots)} phase bus master-phase registers, {len(masters)} master registers, drv_sample {'found' if drive else 'missing'}")
        return
    width = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("drv_sample["))
    channels = width // 16
    counts = []
    for k in range(channels):
        registers, from_root, from_master = set(), set(), set()
        for bit in range(16 * k, 16 * k + 16):
            feeding = graph.feeding(block.findBTerm(f"drv_sample[{bit}]").getNet())
            registers |= feeding
            from_root.add(graph.stages_back(feeding, roots) if feeding else None)
            from_master.add(graph.stages_back(feeding, masters) if feeding else None)
        counts.append((from_root, from_master))
        print(f"INFO channel {k}: {len(registers)} drive registers, {'/'.join(map(str, sorted(from_root, key=str)))} register "
              f"stages after the phase bus root, {'/'.join(map(str, sorted(from_master, key=str)))} after the master accumulator")
    roots_seen = set().union(*(count[0] for count in counts))
    masters_seen = set().union(*(count[1] for count in counts))
    equal = len(roots_seen) == 1 and len(masters_seen) == 1 and None not in roots_seen | masters_seen
    check(equal and max(masters_seen, key=lambda value: value or 0) <= PHASE_TO_DRIVE_CYCLES, "phase to drive by construction",
          f"{channels} channels, stages from the root {sorted(roots_seen, key=str)}, from the master accumulator "
          f"{sorted(masters_seen, key=str)} over every drive register; limit equal on all and at most {PHASE_TO_DRIVE_CYCLES}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default="build/flow/2_floorplan.odb")
    parser.add_argument("--netlist", default="build/flow/1_synth.v")
    parser.add_argument("--units", default="build/flow/reports/synth_units.json")
    parser.add_argument("--signoff", default="signoff/eco/miastko_llrf.toml")
    args = parser.parse_args()
    os.chdir(Path(__file__).resolve().parent.parent)
    for path in (args.floorplan, args.netlist, args.units, args.signoff):
        if not Path(path).is_file():
            print(f"check_targets: FAIL missing {path}")
            sys.exit(1)

    outline(args.floorplan)
    derates(args.signoff, args.netlist)
    channel_latency(args.netlist, args.units)

    if failures:
        print(f"check_targets: FAIL {len(failures)} targets missed: {', '.join(failures)}")
        sys.exit(1)
    print("check_targets: PASS utilization, outline, derates in every mode and phase-to-drive latency")


if __name__ == "__main__":
    main()
