{
  "top": "ptu",
  "files": [
    "rtl/ptu_pkg.sv",
    "rtl/ptu.sv",
    "rtl/ptu_ack_bank.sv",
    "rtl/ptu_ack_queue.sv",
    "rtl/ptu_apb_regs.sv",
    "rtl/ptu_broadcaster.sv",
    "rtl/ptu_clock_gate.sv",
    "rtl/ptu_coalescer.sv",
    "rtl/ptu_epoch_table.sv",
    "rtl/ptu_fence_retirer.sv",
    "rtl/ptu_increment.sv",
    "rtl/ptu_intake.sv",
    "rtl/ptu_less_equal.sv",
    "rtl/ptu_output_skid.sv",
    "rtl/ptu_port_queue.sv",
    "rtl/ptu_pte_writer.sv",
    "rtl/ptu_regfile_128x64.sv",
    "rtl/ptu_regfile_64x64.sv",
    "rtl/ptu_reset_sync.sv",
    "rtl/ptu_scoreboard.sv",
    "rtl/ptu_sram_256x128.sv",
    "rtl/ptu_sram_64x21.sv",
    "rtl/ptu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ptu_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram7_64x21.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/ptu_tb_pkg.sv",
      "tb/ptu_tb_cmd.sv",
      "tb/ptu_tb_axi.sv",
      "tb/ptu_tb_client.sv",
      "tb/ptu_tb_apb.sv",
      "tb/ptu_tb_scoreboard.sv",
      "tb/ptu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=batch_sizes +seed=3",
      "+test=ranges +seed=4",
      "+test=readies +seed=5",
      "+test=mask +seed=6",
      "+test=config +seed=7",
      "+test=core_reset +seed=8",
      "+test=apb_reset +seed=9",
      "+test=reuse +seed=10",
      "+test=errors +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ptu_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x21",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/pnr.mk",
    "sdc": [
      "constraints/ptu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
