{
  "top": "wib_bank",
  "files": [
    "rtl/wib_pkg.sv",
    "rtl/wib_sram_128x64.sv",
    "rtl/wib_clock_gate.sv",
    "rtl/wib_reset_sync.sv",
    "rtl/wib_shift_guard.sv",
    "rtl/wib_bank_entry_state.sv",
    "rtl/wib_bank_free_list.sv",
    "rtl/wib_bank_miss_table.sv",
    "rtl/wib_bank_park_queue.sv",
    "rtl/wib_bank_walk_list.sv",
    "rtl/wib_bank_walker.sv",
    "rtl/wib_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wib_tb",
    "files": [
      "rtl/wib_pkg.sv",
      "rtl/wib_sram_128x64.sv",
      "rtl/wib_clock_gate.sv",
      "rtl/wib_reset_sync.sv",
      "rtl/wib_reset_stage.sv",
      "rtl/wib_shift_guard.sv",
      "rtl/wib_axi_regs.sv",
      "rtl/wib_command_pipe.sv",
      "rtl/wib_fill_pipe.sv",
      "rtl/wib_group_queue.sv",
      "rtl/wib_flush_pipe.sv",
      "rtl/wib_id_table.sv",
      "rtl/wib_merge_control.sv",
      "rtl/wib_park_lane.sv",
      "rtl/wib_record_queue.sv",
      "rtl/wib_reinsert_arbiter.sv",
      "rtl/wib_release_queue.sv",
      "rtl/wib_slot_table.sv",
      "rtl/wib_staging_buffer.sv",
      "rtl/wib_stall_counters.sv",
      "rtl/wib_top.sv",
      "tb/wib_reference.sv",
      "tb/wib_traffic.sv",
      "tb/wib_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_axi +seed=5",
      "+test=registers",
      "+test=review",
      "+test=cases",
      "+test=ordering",
      "+test=models"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/wib_reference.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/settings.tcl",
    "sdc": [
      "constraints/wib_bank.func.sdc"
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
