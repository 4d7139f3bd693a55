{
 "top": "miastko_llrf_4ch",
 "files": [
  "rtl/booth_encoder.sv",
  "rtl/booth_rows.sv",
  "rtl/carry_save_tree.sv",
  "rtl/cdc_fifo.sv",
  "rtl/cfg_regs.sv",
  "rtl/clock_gate.sv",
  "rtl/freq_program.sv",
  "rtl/harmonic_channel.sv",
  "rtl/link_port.sv",
  "rtl/loop_ctrl.sv",
  "rtl/master_synth.sv",
  "rtl/miastko_llrf.sv",
  "rtl/miastko_llrf_4ch.sv",
  "rtl/phase_bus.sv",
  "rtl/radial_detector.sv",
  "rtl/reset_sync.sv",
  "rtl/sequencer.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_512x32.sv",
  "rtl/sync_2ff.sv",
  "rtl/vector_unit.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "link_clk",
   "period_ns": 16.0,
   "target_ns": 16.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "link_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "miastko_llrf_4ch_tb",
  "files": [
   "tb/miastko_llrf_4ch_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases_4ch"
  ],
  "seconds": 3,
  "plusargs": [
   "+test=workload",
   "+test=switch",
   "+test=banks",
   "+test=program",
   "+test=loops",
   "+test=backpressure",
   "+test=reset_core",
   "+test=reset_link",
   "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5",
   "+test=loop_limits",
   "+test=test_mode",
   "+test=commit_hold,status_event,state_switch"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/miastko_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "sdc/func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
