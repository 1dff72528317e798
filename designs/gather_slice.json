{
 "top": "gather_slice",
 "files": [
  "rtl/gather_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_256x32.sv",
  "rtl/slice_fill_writer.sv",
  "rtl/slice_validity_cache.sv",
  "rtl/slice_offset_lane.sv",
  "rtl/slice_request_queue.sv",
  "rtl/slice_value_lane.sv",
  "rtl/gather_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "gather_engine_tb",
  "files": [
   "rtl/reset_synchronizer.sv",
   "rtl/reset_pipeline.sv",
   "rtl/regfile_64x64.sv",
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
   "rtl/gather_engine.sv",
   "tb/gather_model_pkg.sv",
   "tb/gather_bench_pkg.sv",
   "tb/gather_engine_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "timescale": "1ns/1ps",
  "instance": "dut.u_slice_0",
  "plusargs": [
   "+test=workload",
   "+test=peak",
   "+test=latency",
   "+test=combiner",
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
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/gather_slice/config.mk",
  "sdc": [
   "constraints/gather_slice_func.sdc"
  ]
 },
 "goal": {
  "figure": "synth_cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}