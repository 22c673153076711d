{
  "top": "betanzos_dmc",
  "files": [
    "rtl/betanzos_dmc.sv",
    "rtl/dmc_channel.sv",
    "rtl/dmc_channel_select.sv",
    "rtl/dmc_clock_gate.sv",
    "rtl/dmc_csr.sv",
    "rtl/dmc_csr_crossing.sv",
    "rtl/dmc_csr_registers.sv",
    "rtl/dmc_frontend.sv",
    "rtl/dmc_metadata_cache.sv",
    "rtl/dmc_read_path.sv",
    "rtl/dmc_read_return.sv",
    "rtl/dmc_request_queue.sv",
    "rtl/dmc_reset_sync.sv",
    "rtl/dmc_scheduler.sv",
    "rtl/dmc_secded_correct.sv",
    "rtl/dmc_secded_encoder.sv",
    "rtl/dmc_secded_syndrome.sv",
    "rtl/dmc_sram_tag.sv",
    "rtl/dmc_sram_way.sv",
    "rtl/dmc_sram_wdb.sv",
    "rtl/dmc_sync2.sv",
    "rtl/dmc_write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "betanzos_dmc_tb",
    "files": [
      "model/dmc_reference_model.sv",
      "tb/dmc_tb_pkg.sv",
      "tb/dmc_tb_lpddr5x.sv",
      "tb/dmc_tb_phy.sv",
      "tb/dmc_tb_requestor.sv",
      "tb/dmc_tb_responses.sv",
      "tb/betanzos_dmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ecc",
      "+test=cache",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reconfig",
      "+test=queues",
      "+test=maintenance",
      "+test=hot +hot",
      "+test=hot_change",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmc_reference_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_kcycle",
    "claimed": 5333
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Betanzos-DMC Memory Controller Specification",
      "Betanzos-DMC Interface Specification"
    ]
  }
}