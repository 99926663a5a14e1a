{
 "top": "lsp_top",
 "files": [
  "rtl/lsp_pkg.sv",
  "rtl/lsp_sync.sv",
  "rtl/lsp_clock_gate.sv",
  "rtl/lsp_sram_256x128.sv",
  "rtl/lsp_sram_256x64.sv",
  "rtl/lsp_ring_node.sv",
  "rtl/lsp_lane.sv",
  "rtl/lsp_lane_calib.sv",
  "rtl/lsp_lane_centroid.sv",
  "rtl/lsp_lane_correct.sv",
  "rtl/lsp_lane_divider.sv",
  "rtl/lsp_lane_framing.sv",
  "rtl/lsp_lane_linebuf.sv",
  "rtl/lsp_lane_offer.sv",
  "rtl/lsp_lane_regs.sv",
  "rtl/lsp_lane_slice.sv",
  "rtl/lsp_fit.sv",
  "rtl/lsp_fit_array.sv",
  "rtl/lsp_fit_backend.sv",
  "rtl/lsp_fit_backend_multiplier.sv",
  "rtl/lsp_fit_bank.sv",
  "rtl/lsp_fit_cordic.sv",
  "rtl/lsp_fit_divider.sv",
  "rtl/lsp_fit_port.sv",
  "rtl/lsp_fit_reference.sv",
  "rtl/lsp_fit_regs.sv",
  "rtl/lsp_fit_result.sv",
  "rtl/lsp_fit_scheduler.sv",
  "rtl/lsp_fit_sine.sv",
  "rtl/lsp_fit_square.sv",
  "rtl/lsp_fit_tables.sv",
  "rtl/lsp_fit_unpack.sv",
  "rtl/lsp_fit_window.sv",
  "rtl/lsp_reset_sync.sv",
  "rtl/lsp_top.sv",
  "rtl/lsp_top_record.sv",
  "rtl/lsp_top_regs.sv",
  "rtl/lsp_top_reset.sv",
  "rtl/lsp_top_stamp_fifo.sv",
  "rtl/lsp_top_stamps.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "ring_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lsp_top_tb",
  "files": [
   "tb/lsp_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=workload_staggered",
   "+test=ring",
   "+test=ring_reset",
   "+test=windows",
   "+test=resets",
   "+test=reset_transfer",
   "+test=errors",
   "+test=fifo",
   "+test=result_order",
   "+test=centroid",
   "+test=threshold"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/lsp_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "lsp_lane",
  "lsp_fit"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lsp_top/config.mk",
  "sdc": [
   "constraints/lsp_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_line_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}