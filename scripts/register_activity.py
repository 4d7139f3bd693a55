#!/usr/bin/env python3
"""Register and SRAM activity of miastko_llrf on a run of the testbench."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# module, group, value, load condition (None: loads every cycle), clock, reset
GROUPS = [
    ("cfg_regs", "configuration registers",
     "{channel_stop, loop_enable, loop_channel, phase_setpoint, radial_setpoint, phase_kp, phase_ki,"
     " synchro_kp, synchro_ki, radial_kp, radial_ki}", "value_write"),
    ("cfg_regs", "read queue entry 0", "{queue_address[0], queue_value[0]}", "read_taken && queue_tail == 2'd0"),
    ("cfg_regs", "read queue entry 1", "{queue_address[1], queue_value[1]}", "read_taken && queue_tail == 2'd1"),
    ("cfg_regs", "read queue entry 2", "{queue_address[2], queue_value[2]}", "read_taken && queue_tail == 2'd2"),
    ("cfg_regs", "read queue entry 3", "{queue_address[3], queue_value[3]}", "read_taken && queue_tail == 2'd3"),
    ("cfg_regs", "read value stage", "{taken_address, taken_local, taken_centre, taken_channel}", "read_request"),
    ("cfg_regs", "read select", "{read_address, read_select}", "word_valid && header && kind == 4'h2"),
    ("cfg_regs", "status word", "out_word", "sending_payload || queue_count != 3'd0"),
    ("cfg_regs", "word stage", "word", "in_pop"),
    ("cfg_regs", "header selects", "{write_select, event_select}", "word_valid && header"),
    ("cfg_regs", "table load output", "{table_code, table_address, table_data}", "load_word"),
    ("cfg_regs", "table load routing", "{load_accepted, load_wide, load_code, load_address, load_count}",
     "(advance && header && kind == 4'h3) || load_word"),
    ("cfg_regs", "b-train sample", "btrain_sample", "advance && !header && state == 3'd3"),
    ("cfg_regs", "event arguments", "{ref_load_phase, ref_steer}", "event_word"),
    ("freq_program", "program read data", "{bank0_word, bank1_word}", "read_second || data_first"),
    ("freq_program", "breakpoint pair", "{point_low, difference, fraction_low}", "data_first || data_second"),
    ("freq_program", "interpolation steps", "{step_digits, accumulator_sum, accumulator_carry}",
     "data_second || step_high"),
    ("freq_program", "resolve pair", "{resolve_sum, resolve_carry}", "step_low"),
    ("freq_program", "frequency word", "frequency", "step_resolve"),
    ("freq_program", "index and fraction", "{read_address, read_bank, read_fraction}", "btrain_valid || read_first"),
    ("freq_program", "data bank select", "{data_bank0, data_bank1, data_fraction}", "read_second"),
    ("master_synth", "step sums", "{master_step, reference_step}", None),
    ("master_synth", "accumulators", "{master_phase, reference_phase}", None),
    ("sequencer", "frame countdown", "{frames_left, frames_done, last_record}",
     "(data_pending && data_word == 3'd0) || (boundary_counted && !frames_done)"),
    ("sequencer", "step control", "{running, record, load_step, switch_strobe, sequencer_done}", None),
    ("phase_bus", "broadcast", "{bus_master_phase, bus_frame_strobe, bus_switch_strobe, bus_sample_valid,"
     " bus_beam_sum}", None),
    ("harmonic_channel", "offset step", "{offset_step_low, offset_new_high, offset_now_high, offset_step}",
     "switch_stage[2] || switch_stage[3]"),
    ("harmonic_channel", "beam delay and digits", "{beam_delay, early_digits, in_phase_digits, quadrature_digits}",
     None),
    ("harmonic_channel", "phase pipeline", "{input_phase, difference, product_sum, product_carry, product,"
     " channel_phase}", None),
    ("harmonic_channel", "table and interpolation", "{quadrant_sram, fraction, quadrant_data, sine_digits,"
     " cosine_digits, table_word, sine_sum_high, sine_carry_high, cosine_sum_high, cosine_carry_high}", None),
    ("harmonic_channel", "wave and drive", "{sine_wave, cosine_wave, drive_sample}", None),
    ("harmonic_channel", "demodulation", "{in_phase_product, quadrature_product, in_phase_low, in_phase_high,"
     " quadrature_low, quadrature_high}", None),
    ("radial_detector", "local samples and products", "{sum_local, delta_local, product_high, product_low,"
     " square_high, square_low}", None),
    ("radial_detector", "frame totals", "{product_total, square_total}", None),
    ("vector_unit", "pre-rotated pair", "{x_initial, y_initial, z_initial}", None),
    ("vector_unit", "held pair", "{i_held, q_held, held_channel}", "fetch"),
    ("loop_ctrl", "operand and add selects", "{operand_select, frame_cycle}", None),
    ("miastko_llrf", "front-end inputs", "{beam_sum, beam_delta}", None),
]

CLOCKS = {"cdc_fifo": "write_clk"}
RESETS = {"miastko_llrf": "core_reset_n"}

COUNTERS = r"""
module activity_group #(parameter string LABEL = "", parameter int WIDTH = 1, parameter bit EVERY = 1'b0) (
  input logic             clk,
  input logic             reset_n,
  input logic [WIDTH-1:0] value,
  input logic             load
);
  longint cycles = 0, loads = 0, changes = 0;
  logic [WIDTH-1:0] last;
  bit started = 1'b0;
  always @(posedge clk) begin
    if (reset_n === 1'b1) begin
      cycles++;
      if (EVERY || load === 1'b1) loads++;
      if (started && value !== last) changes++;
    end
    started = reset_n === 1'b1;
    last = value;
  end
  final $display("ACTIVITY group|%m|%s|%0d|%0d|%0d|%0d", LABEL, WIDTH, cycles, loads, changes);
endmodule

module activity_gate (input logic clk, input logic enable);
  longint cycles = 0, open = 0;
  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1) open++;
  end
  final $display("ACTIVITY gate|%m|%0d|%0d", cycles, open);
endmodule

module activity_sram #(parameter int ABITS = 8) (
  input logic clk,
  input logic enable,
  input logic write,
  input logic [ABITS-1:0] address
);
  longint cycles = 0, reads = 0, writes = 0, repeats = 0;
  logic [ABITS-1:0] last_address;
  bit last_read = 1'b0;
  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1 && write === 1'b1) writes++;
    if (enable === 1'b1 && write === 1'b0) begin
      reads++;
      if (last_read && address === last_address) repeats++;
    end
    last_read = enable === 1'b1 && write === 1'b0;
    if (enable === 1'b1) last_address = address;
  end
  final $display("ACTIVITY sram|%m|%0d|%0d|%0d|%0d", cycles, reads, writes, repeats);
endmodule
"""


def probe_source():
    lines = [COUNTERS]
    for index, (module, label, value, load) in enumerate(GROUPS):
        clock = CLOCKS.get(module, "core_clk")
        reset = RESETS.get(module, "core_reset_n")
        every = "1'b1" if load is None else "1'b0"
        condition = "1'b1" if load is None else load
        lines.append(
            f'bind {module} activity_group #(.LABEL("{label}"), .WIDTH($bits({value})), .EVERY({every})) '
            f'activity_{index} (.clk({clock}), .reset_n({reset}), .value({value}), .load({condition}));')
    lines.append("bind clock_gate activity_gate activity_gate_probe (.clk(clk), .enable(enable));")
    lines.append("bind sram_256x32 activity_sram #(.ABITS(8)) activity_sram_probe "
                 "(.clk(clk), .enable(enable), .write(write), .address(address));")
    lines.append("bind sram_512x32 activity_sram #(.ABITS(9)) activity_sram_probe "
                 "(.clk(clk), .enable(enable), .write(write), .address(address));")
    return "\n".join(lines) + "\n"


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.stdout.write(open(log).read()[-3000:])
        sys.exit(f"register_activity: {command[0]} failed, see {log}")


def build(rtl, out, threads):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(kit, name) for name in (
        "RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    for path in models:
        if not os.path.isfile(path):
            sys.exit(f"register_activity: missing {path}")
    files = [os.path.join(rtl, name) for name in sorted(os.listdir(rtl)) if name.endswith(".sv")]
    probe = os.path.join(out, "activity_probe.sv")
    with open(probe, "w") as handle:
        handle.write(probe_source())
    objects = os.path.join(out, "obj")
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--Mdir", objects, "--binary", "-j", str(threads), "--top-module", "miastko_llrf_tb",
               "-o", "activity", "--x-initial", "unique", "--x-assign", "unique",
               *models, os.path.join(ROOT, "tb", "sg13g2_slgcp_1.sv"), *files,
               os.path.join(ROOT, "tb", "miastko_llrf_tb.sv"), probe]
    run(command, os.path.join(out, "build.log"))
    return os.path.join(objects, "activity")


def report(log):
    groups, gates, srams = [], [], []
    passed = False
    for line in open(log):
        line = line.strip()
        if line == "BENCH PASS":
            passed = True
        if not line.startswith("ACTIVITY "):
            continue
        kind, *fields = line[len("ACTIVITY "):].split("|")
        if kind == "group":
            path, label, width, cycles, loads, changes = fields
            groups.append((path, label, int(width), int(cycles), int(loads), int(changes)))
        elif kind == "gate":
            path, cycles, opened = fields
            gates.append((path, int(cycles), int(opened)))
        elif kind == "sram":
            path, cycles, reads, writes, repeats = fields
            srams.append((path, int(cycles), int(reads), int(writes), int(repeats)))
        else:
            sys.exit(f"register_activity: unparsed line {line}")
    if not passed:
        sys.exit(f"register_activity: the test did not pass, see {log}")
    if len(groups) < len(GROUPS) or not gates or not srams:
        sys.exit(f"register_activity: counters missing from {log}")

    def instance(path):
        return re.sub(r"^miastko_llrf_tb\.dut\.?", "", path.rsplit(".", 1)[0]) or "top"

    print(f"{'instance':<34} {'group':<28} {'flops':>6} {'load':>8} {'change':>8}")
    for path, label, width, cycles, loads, changes in groups:
        print(f"{instance(path):<34} {label:<28} {width:>6} {100.0 * loads / cycles:>7.2f}% "
              f"{100.0 * changes / cycles:>7.2f}%")
    print()
    print(f"{'clock gate':<52} {'cycles':>7} {'open':>8}")
    for path, cycles, opened in gates:
        print(f"{instance(path):<52} {cycles:>7} {100.0 * opened / cycles:>7.2f}%")
    print()
    print(f"{'sram':<40} {'cycles':>7} {'read':>8} {'write':>8} {'same address':>13}")
    for path, cycles, reads, writes, repeats in srams:
        print(f"{instance(path):<40} {cycles:>7} {100.0 * reads / cycles:>7.2f}% {100.0 * writes / cycles:>7.2f}% "
              f"{100.0 * repeats / max(reads, 1):>12.2f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "activity"), help="build folder of the counters")
    parser.add_argument("--test", default="workload", help="testbench test to run")
    parser.add_argument("--threads", type=int, default=4, help="Verilator threads")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    binary = build(os.path.abspath(arguments.rtl), out, arguments.threads)
    log = os.path.join(out, f"{arguments.test}.log")
    run([binary, f"+test={arguments.test}", "+period_ns=8.695"], log)
    report(log)


if __name__ == "__main__":
    main()
