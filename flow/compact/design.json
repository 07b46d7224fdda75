{
 "top": "haboob_ecr",
 "files": [
  "build/short_symbol/rtl/ecr_apb_regs.sv",
  "build/short_symbol/rtl/ecr_canceller.sv",
  "build/short_symbol/rtl/ecr_chan_est.sv",
  "build/short_symbol/rtl/ecr_chan_est_rotator.sv",
  "build/short_symbol/rtl/ecr_chan_est_weights.sv",
  "build/short_symbol/rtl/ecr_clock_gate.sv",
  "build/short_symbol/rtl/ecr_clock_mux.sv",
  "build/short_symbol/rtl/ecr_clock_switch.sv",
  "build/short_symbol/rtl/ecr_config_sync.sv",
  "build/short_symbol/rtl/ecr_equalizer.sv",
  "build/short_symbol/rtl/ecr_equalizer_multiplier.sv",
  "build/short_symbol/rtl/ecr_fft.sv",
  "build/short_symbol/rtl/ecr_fft_address.sv",
  "build/short_symbol/rtl/ecr_fft_butterfly.sv",
  "build/short_symbol/rtl/ecr_fft_multiplier.sv",
  "build/short_symbol/rtl/ecr_fft_round.sv",
  "build/short_symbol/rtl/ecr_fft_twiddle.sv",
  "build/short_symbol/rtl/ecr_fft_twiddle_rom.sv",
  "build/short_symbol/rtl/ecr_interp.sv",
  "build/short_symbol/rtl/ecr_mac_lane.sv",
  "build/short_symbol/rtl/ecr_pilot_pass.sv",
  "build/short_symbol/rtl/ecr_reciprocal.sv",
  "build/short_symbol/rtl/ecr_remod.sv",
  "build/short_symbol/rtl/ecr_reset_sync.sv",
  "build/short_symbol/rtl/ecr_rx_framer.sv",
  "build/short_symbol/rtl/ecr_scheduler.sv",
  "build/short_symbol/rtl/ecr_sram_1024x64.sv",
  "build/short_symbol/rtl/ecr_sync.sv",
  "build/short_symbol/rtl/ecr_tx_return.sv",
  "build/short_symbol/rtl/haboob_ecr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "osc_a_clk",
   "period_ns": 9.114583,
   "target_ns": 9.114583
  },
  {
   "port": "osc_b_clk",
   "period_ns": 10.416667,
   "target_ns": 10.416667
  },
  {
   "port": "pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "scan_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "haboob_ecr_tb",
  "files": [
   "build/short_symbol/tb/haboob_ecr_tb_pkg.sv",
   "build/short_symbol/tb/haboob_ecr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=saturation",
   "+test=guards",
   "+test=echo",
   "+test=echo_long",
   "+test=drift",
   "+test=muted",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=both_resets",
   "+test=switch",
   "+test=scan"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/ecr_model/system.py",
 "macros": [
  "RM_IHPSG13_1P_1024x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func8.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_sample",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "ETSI EN 300 744, Digital Video Broadcasting (DVB); Framing structure, channel coding and modulation for digital terrestrial television"
  ]
 }
}
