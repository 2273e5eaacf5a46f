{
 "top": "lsp_quad",
 "files": [
  "rtl/lsp_pkg.sv",
  "rtl/cells/lsp_async_fifo.sv",
  "rtl/cells/lsp_clock_buffer.sv",
  "rtl/cells/lsp_clock_gate.sv",
  "rtl/cells/lsp_clock_mux.sv",
  "rtl/cells/lsp_clock_or.sv",
  "rtl/cells/lsp_fifo_reset_bridge.sv",
  "rtl/cells/lsp_pulse_sync.sv",
  "rtl/cells/lsp_reset_sync.sv",
  "rtl/cells/lsp_sync.sv",
  "rtl/quad/lsp_quad.sv",
  "rtl/quad/lsp_quad_clkgen.sv",
  "rtl/quad/lsp_quad_rate.sv",
  "rtl/quad/lsp_rx_align.sv",
  "rtl/quad/lsp_rx_gearbox.sv",
  "rtl/quad/lsp_rx_lane.sv",
  "rtl/quad/lsp_scrambler.sv",
  "rtl/quad/lsp_tx_gearbox.sv",
  "rtl/quad/lsp_tx_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.625,
   "target_ns": 0.625
  },
  {
   "port": "pipe_max_pclk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "pipe_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lsp_tb",
  "files": [
   "rtl/top/lsp_ahb_regs.sv",
   "rtl/top/lsp_deskew.sv",
   "rtl/top/lsp_deskew_lane.sv",
   "rtl/top/lsp_deskew_ram.sv",
   "rtl/top/lsp_feedthrough.sv",
   "rtl/top/lsp_rate_sequencer.sv",
   "rtl/top/lsp_rx_crossbar.sv",
   "rtl/top/lsp_skid_buffer.sv",
   "rtl/top/lsp_skp_scheduler.sv",
   "rtl/top/lsp_top.sv",
   "rtl/top/lsp_tx_crossbar.sv",
   "rtl/ram/fakeregfile_64x64.sv",
   "model/lsp_model_pkg.sv",
   "tb/lsp_phy_model.sv",
   "tb/lsp_ahb_master.sv",
   "tb/lsp_fabric_checker.sv",
   "tb/lsp_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "instance": "dut.u_quad0",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=latency +seed=2",
   "+test=rates +seed=3",
   "+test=widths +seed=4",
   "+test=skew +seed=5",
   "+test=ppm_plus +seed=6",
   "+test=ppm_minus +seed=7",
   "+test=resets +seed=8",
   "+test=stall +seed=9",
   "+test=registers +seed=10",
   "+test=feedthrough +seed=11",
   "+test=underrun +seed=12"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/lsp_model_pkg.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/lsp_quad_high.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}