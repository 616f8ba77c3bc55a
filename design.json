{
  "top": "tfe",
  "files": [
    "rtl/tfe_clock_ctrl.sv",
    "rtl/tfe_clock_mux.sv",
    "rtl/tfe_clock_gate.sv",
    "rtl/tfe_sync.sv",
    "rtl/tfe_reset_sync.sv",
    "rtl/tfe_ring_node.sv",
    "rtl/tfe_parser.sv",
    "rtl/tfe_offset_table.sv",
    "rtl/tfe_gather.sv",
    "rtl/tfe_axi_read.sv",
    "rtl/tfe_macro_fifo.sv",
    "rtl/tfe_flop_fifo.sv",
    "rtl/tfe_dispatch.sv",
    "rtl/tfe_pipe_buffer.sv",
    "rtl/tfe_canvas_buffer.sv",
    "rtl/tfe_reassembly.sv",
    "rtl/tfe_axi_write.sv",
    "rtl/tfe_scoreboard.sv",
    "rtl/tfe_sram_256x32.sv",
    "rtl/tfe_sram_256x128.sv",
    "rtl/tfe_sram_2clk_128x64.sv",
    "rtl/tfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfe_tb",
    "files": [
      "model/*.sv",
      "tests/tfe_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=errors +seed=3",
      "+test=table_ring +seed=4",
      "+test=sizes +seed=5",
      "+test=alignment +seed=6",
      "+test=wrap +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_fabric +seed=9",
      "+test=reset_ring +seed=10",
      "+test=reset_all +seed=11",
      "+test=long_latency +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/*.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
