{
  "top": "llc_bank",
  "files": [
    "rtl/llc_pkg.sv",
    "rtl/llc_clock_gate.sv",
    "rtl/llc_sram_tag.sv",
    "rtl/llc_sram_data.sv",
    "rtl/llc_sram_check.sv",
    "rtl/llc_secded_encode.sv",
    "rtl/llc_secded_decode.sv",
    "rtl/llc_plru.sv",
    "rtl/llc_bank_cmd_fifo.sv",
    "rtl/llc_bank_write_buffer.sv",
    "rtl/llc_bank_read_path.sv",
    "rtl/llc_bank_return.sv",
    "rtl/llc_bank.sv"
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
    "top": "llc_slice_tb",
    "files": [
      "rtl/llc_config.sv",
      "rtl/llc_feedthrough.sv",
      "rtl/llc_hash.sv",
      "rtl/llc_issue.sv",
      "rtl/llc_mshr.sv",
      "rtl/llc_req_queue.sv",
      "rtl/llc_reset.sv",
      "rtl/llc_rr_arbiter.sv",
      "rtl/llc_rx_port.sv",
      "rtl/llc_sync.sv",
      "rtl/llc_tx_port.sv",
      "rtl/llc_txdat_arb.sv",
      "rtl/llc_txreq_arb.sv",
      "rtl/llc_txrsp_arb.sv",
      "rtl/llc_wb_buffers.sv",
      "rtl/llc_xbar.sv",
      "rtl/llc_slice.sv",
      "tb/llc_fault_pkg.sv",
      "tb/llc_tb_pkg.sv",
      "tb/llc_ref_model.sv",
      "tb/llc_mem_agent.sv",
      "tb/llc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=basic",
      "+test=merge",
      "+test=victims",
      "+test=config",
      "+test=ecc",
      "+test=credits",
      "+test=feedthrough",
      "+test=warm_reset",
      "+test=por_reset",
      "+test=latency",
      "+test=cases",
      "+test=workload"
    ]
  },
  "spec": "doc/index.rst",
  "model": "tb/llc_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/llc_bank.func.sdc",
      "constraints/llc_bank.ports.sdc"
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