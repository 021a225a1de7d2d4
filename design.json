{
  "top": "sabie_c2c",
  "files": [
    "rtl/c2c_sync.sv",
    "rtl/c2c_reset_sync.sv",
    "rtl/c2c_clock_gate.sv",
    "rtl/c2c_clock_mux.sv",
    "rtl/c2c_occ.sv",
    "rtl/c2c_spare_cluster.sv",
    "rtl/c2c_revision_bit.sv",
    "rtl/c2c_sram_256x64.sv",
    "rtl/c2c_sram_128x64_2clk.sv",
    "rtl/c2c_async_fifo.sv",
    "rtl/c2c_link_ctrl.sv",
    "rtl/c2c_tx_link.sv",
    "rtl/c2c_rx_align.sv",
    "rtl/c2c_rx_parser.sv",
    "rtl/c2c_skid_buffer.sv",
    "rtl/c2c_axi_slave.sv",
    "rtl/c2c_burst_split.sv",
    "rtl/c2c_remap.sv",
    "rtl/c2c_tx_packetizer.sv",
    "rtl/c2c_rx_dispatch.sv",
    "rtl/c2c_return_buffer.sv",
    "rtl/c2c_mailbox.sv",
    "rtl/c2c_tag_tracker.sv",
    "rtl/c2c_ring_node.sv",
    "rtl/c2c_csr.sv",
    "rtl/sabie_c2c.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "link_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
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
    "top": "sabie_c2c_tb",
    "files": [
      "model/c2c_reference.sv",
      "tb/c2c_axi_master.sv",
      "tb/c2c_ring_master.sv",
      "tb/c2c_far_die.sv",
      "tb/sabie_c2c_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bursts",
      "+test=remap",
      "+test=csr",
      "+test=credits",
      "+test=training",
      "+test=mailbox",
      "+test=epoch",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_mix",
      "+test=models"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/c2c_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sabie_c2c/setup.tcl",
    "sdc": [
      "constraints/sabie_c2c_flow.sdc"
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
