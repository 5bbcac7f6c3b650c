{
  "top": "sge_top",
  "files": [
    "rtl/sge_pkg.sv",
    "rtl/sge_apb_bridge.sv",
    "rtl/sge_axi_wr.sv",
    "rtl/sge_axr_port.sv",
    "rtl/sge_chain.sv",
    "rtl/sge_clock_gate.sv",
    "rtl/sge_desc_queue.sv",
    "rtl/sge_dispatch.sv",
    "rtl/sge_fifo.sv",
    "rtl/sge_fp32_add.sv",
    "rtl/sge_index_walker.sv",
    "rtl/sge_iso_clamp.sv",
    "rtl/sge_out_stage.sv",
    "rtl/sge_pool_adder.sv",
    "rtl/sge_pool_drain.sv",
    "rtl/sge_pool_result.sv",
    "rtl/sge_pwr_ctrl.sv",
    "rtl/sge_reasm_bank.sv",
    "rtl/sge_reasm_buf.sv",
    "rtl/sge_reg_slice.sv",
    "rtl/sge_regs.sv",
    "rtl/sge_req_table.sv",
    "rtl/sge_slice.sv",
    "rtl/sge_sram_2p.sv",
    "rtl/sge_sram_sp.sv",
    "rtl/sge_sync.sv",
    "rtl/sge_reset_sync.sv",
    "rtl/sge_top.sv",
    "rtl/sge_walker_buffer.sv",
    "rtl/sge_walker_decoder.sv",
    "rtl/sge_walker_fetch.sv",
    "rtl/sge_walker_offsets.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sge_top_tb",
    "files": [
      "tb/sge_tb_pkg.sv",
      "tb/sge_tb_apb.sv",
      "tb/sge_tb_axi_mem.sv",
      "tb/sge_tb_axi_wr.sv",
      "tb/sge_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=bags",
      "+test=outer_only",
      "+test=inner_first",
      "+test=backpressure",
      "+test=errors",
      "+test=registers",
      "+test=power",
      "+test=latency",
      "+test=resets",
      "+test=symmetry",
      "+test=status"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/sge_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "sge_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/sge_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
