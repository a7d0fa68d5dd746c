{
 "top": "reconciler",
 "files": [
  "build/eco13/src/rtl/reconciler_pkg.sv",
  "build/eco13/src/rtl/bank_census.sv",
  "build/eco13/src/rtl/bank_queue.sv",
  "build/eco13/src/rtl/calendar.sv",
  "build/eco13/src/rtl/cfg_port.sv",
  "build/eco13/src/rtl/clock_gate.sv",
  "build/eco13/src/rtl/clock_mux.sv",
  "build/eco13/src/rtl/config_registers.sv",
  "build/eco13/src/rtl/egress_port.sv",
  "build/eco13/src/rtl/g_eff.sv",
  "build/eco13/src/rtl/ingress.sv",
  "build/eco13/src/rtl/lane.sv",
  "build/eco13/src/rtl/lane_fifo.sv",
  "build/eco13/src/rtl/link_receiver.sv",
  "build/eco13/src/rtl/mapper_table.sv",
  "build/eco13/src/rtl/occupancy_ring.sv",
  "build/eco13/src/rtl/reconciler.sv",
  "build/eco13/src/rtl/release_pick.sv",
  "build/eco13/src/rtl/release_unit.sv",
  "build/eco13/src/rtl/sram_1rw_256x32.sv",
  "build/eco13/src/rtl/sram_1rw_256x64.sv",
  "build/eco13/src/rtl/sram_2clk_64x64.sv",
  "build/eco13/src/rtl/sram_2p_128x64.sv",
  "build/eco13/src/rtl/sync_cell.sv",
  "build/eco13/src/rtl/value_pair.sv",
  "build/eco13/src/rtl/write_crossbar.sv"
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
   "build/eco13/src/tb/reconciler_stimulus.sv",
   "build/eco13/src/tb/reconciler_tb.sv"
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
