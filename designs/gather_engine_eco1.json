{
 "top": "gather_engine",
 "files": [
  "build/eco1/copy/rtl/gather_pkg.sv",
  "build/eco1/copy/rtl/clock_gate.sv",
  "build/eco1/copy/rtl/reset_synchronizer.sv",
  "build/eco1/copy/rtl/reset_pipeline.sv",
  "build/eco1/copy/rtl/sram_256x128.sv",
  "build/eco1/copy/rtl/sram_256x64.sv",
  "build/eco1/copy/rtl/sram_256x32.sv",
  "build/eco1/copy/rtl/regfile_64x64.sv",
  "build/eco1/copy/rtl/slice_fill_writer.sv",
  "build/eco1/copy/rtl/slice_validity_cache.sv",
  "build/eco1/copy/rtl/slice_offset_lane.sv",
  "build/eco1/copy/rtl/slice_request_queue.sv",
  "build/eco1/copy/rtl/slice_value_lane.sv",
  "build/eco1/copy/rtl/gather_slice.sv",
  "build/eco1/copy/rtl/control_registers.sv",
  "build/eco1/copy/rtl/fill_router.sv",
  "build/eco1/copy/rtl/selection_fifo.sv",
  "build/eco1/copy/rtl/stream_fifo.sv",
  "build/eco1/copy/rtl/stream_skid_buffer.sv",
  "build/eco1/copy/rtl/range_fifo.sv",
  "build/eco1/copy/rtl/level_sequencer.sv",
  "build/eco1/copy/rtl/offset_builder.sv",
  "build/eco1/copy/rtl/range_expander.sv",
  "build/eco1/copy/rtl/request_crossbar.sv",
  "build/eco1/copy/rtl/response_crossbar.sv",
  "build/eco1/copy/rtl/reorder_combiner.sv",
  "build/eco1/copy/rtl/reorder_buffer.sv",
  "build/eco1/copy/rtl/output_packer.sv",
  "build/eco1/copy/rtl/gather_engine.sv"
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
   "build/eco1/copy/tb/gather_model_pkg.sv",
   "build/eco1/copy/tb/gather_bench_pkg.sv",
   "build/eco1/copy/tb/gather_engine_tb.sv"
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
 "model": "build/eco1/copy/tb/gather_model_pkg.sv",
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