{
  "top": "ccu_bank",
  "files": [
    "rtl/ccu_clock_gate.v",
    "rtl/ccu_sram_2p.v",
    "rtl/ccu_fifo.v",
    "rtl/ccu_bank_in_buf.v",
    "rtl/ccu_bank_mshr.v",
    "rtl/ccu_bank_state.v",
    "rtl/ccu_bank_update.v",
    "rtl/ccu_bank.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2,
      "target_ns": 1.2
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ccu_tb",
    "files": [
      "rtl/ccu_answer_merge.v",
      "rtl/ccu_apb_bridge.v",
      "rtl/ccu_axi_read.v",
      "rtl/ccu_axi_write.v",
      "rtl/ccu_clean_ctrl.v",
      "rtl/ccu_ingress.v",
      "rtl/ccu_msg_arbiter.v",
      "rtl/ccu_msg_buffer.v",
      "rtl/ccu_regs.v",
      "rtl/ccu_reset_ctrl.v",
      "rtl/ccu_reset_copy.v",
      "rtl/ccu_reset_sync.v",
      "rtl/ccu_sram_fifo.v",
      "rtl/ccu_steer.v",
      "rtl/ccu_sync.v",
      "rtl/ccu_top.v",
      "tb/ccu_tb_pkg.sv",
      "tb/ccu_ref_model.sv",
      "tb/ccu_axi_mem.sv",
      "tb/ccu_apb_master.sv",
      "tb/ccu_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=spread",
      "+test=directed",
      "+test=order",
      "+test=axi_errors",
      "+test=apb",
      "+test=saturate",
      "+test=full",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ccu_bank/setup.tcl",
    "sdc": [
      "constraints/ccu_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
