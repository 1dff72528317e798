{
 "top": "gather_engine",
 "files": [
  "rtl/gather_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/reset_synchronizer.sv",
  "rtl/reset_pipeline.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_256x32.sv",
  "rtl/regfile_64x64.sv",
  "rtl/slice_fill_writer.sv",
  "rtl/slice_validity_cache.sv",
  "rtl/slice_offset_lane.sv",
  "rtl/slice_request_queue.sv",
  "rtl/slice_value_lane.sv",
  "rtl/gather_slice.sv",
  "rtl/control_registers.sv",
  "rtl/fill_router.sv",
  "rtl/selection_fifo.sv",
  "rtl/stream_fifo.sv",
  "rtl/stream_skid_buffer.sv",
  "rtl/range_fifo.sv",
  "rtl/level_sequencer.sv",
  "rtl/offset_builder.sv",
  "rtl/range_expander.sv",
  "rtl/request_crossbar.sv",
  "rtl/response_crossbar.sv",
  "rtl/reorder_combiner.sv",
  "rtl/reorder_buffer.sv",
  "rtl/output_packer.sv",
  "rtl/gather_engine.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ctl_clk",
   "period_ns": 2.222,
   "target_ns": 2.222
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ctl_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "gather_engine_tb",
  "files": [
   "tb/gather_model_pkg.sv",
   "tb/gather_bench_pkg.sv",
   "tb/gather_engine_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=peak",
   "+test=latency",
   "+test=combiner",
   "+test=hotspot",
   "+test=chunks",
   "+test=format",
   "+test=malformed",
   "+test=status",
   "+test=backpressure",
   "+test=resets",
   "+test=random"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/gather_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeregfile_64x64",
  "gather_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/gather_engine/config.mk",
  "sdc": [
   "constraints/gather_engine_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_leaf_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}