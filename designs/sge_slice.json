{
  "top": "sge_slice",
  "files": [
    "rtl/sge_pkg.sv",
    "rtl/sge_reset_sync.sv",
    "rtl/sge_chain.sv",
    "rtl/sge_fifo.sv",
    "rtl/sge_fp32_add.sv",
    "rtl/sge_index_walker.sv",
    "rtl/sge_pool_adder.sv",
    "rtl/sge_pool_drain.sv",
    "rtl/sge_pool_result.sv",
    "rtl/sge_reasm_bank.sv",
    "rtl/sge_reasm_buf.sv",
    "rtl/sge_reg_slice.sv",
    "rtl/sge_req_table.sv",
    "rtl/sge_slice.sv",
    "rtl/sge_sram_2p.sv",
    "rtl/sge_sram_sp.sv",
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sge_slice_tb",
    "files": [
      "tb/sge_tb_pkg.sv",
      "tb/sge_tb_apb.sv",
      "tb/sge_tb_axi_mem.sv",
      "tb/sge_tb_axi_wr.sv",
      "tb/sge_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=chain",
      "+test=latency",
      "+test=stalls",
      "+test=trains",
      "+test=ranges"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/sge_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/sge_slice_func.sdc"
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
