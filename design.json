{
 "top": "reconciler",
 "files": [
  "rtl/reconciler_pkg.sv",
  "rtl/bank_census.sv",
  "rtl/bank_queue.sv",
  "rtl/calendar.sv",
  "rtl/cfg_port.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/config_registers.sv",
  "rtl/egress_port.sv",
  "rtl/g_eff.sv",
  "rtl/ingress.sv",
  "rtl/lane.sv",
  "rtl/lane_fifo.sv",
  "rtl/link_receiver.sv",
  "rtl/mapper_table.sv",
  "rtl/occupancy_ring.sv",
  "rtl/reconciler.sv",
  "rtl/release_pick.sv",
  "rtl/release_unit.sv",
  "rtl/sram_1rw_256x32.sv",
  "rtl/sram_1rw_256x64.sv",
  "rtl/sram_2clk_64x64.sv",
  "rtl/sram_2p_128x64.sv",
  "rtl/sync_cell.sv",
  "rtl/value_pair.sv",
  "rtl/write_crossbar.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "link_clk",
   "period_ns": 1.28,
   "target_ns": 1.28
  },
  {
   "port": "cfg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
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
   "port": "link_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "reconciler_tb",
  "files": [
   "models/fakeram_256x64.v",
   "models/fakeram7_256x32.v",
   "models/fakeregfile_64x64.v",
   "models/fakeregfile_128x64.v",
   "tb/reconciler_model.sv",
   "tb/reconciler_stimulus.sv",
   "tb/reconciler_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=resets",
   "+test=reset_min",
   "+test=window",
   "+test=errors",
   "+test=credits",
   "+test=wrap",
   "+test=stalls",
   "+test=ratioed",
   "+test=registers",
   "+test=gates"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/reconciler_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeregfile_64x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow.mk",
  "sdc": [
   "constraints/reconciler_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}