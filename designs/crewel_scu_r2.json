{
  "top": "crewel_scu",
  "files": [
    "build/eco/r2/source/rtl/scu_clock_gate.sv",
    "build/eco/r2/source/rtl/scu_sync.sv",
    "build/eco/r2/source/rtl/scu_sram.sv",
    "build/eco/r2/source/rtl/scu_in_port.sv",
    "build/eco/r2/source/rtl/scu_slot_alloc.sv",
    "build/eco/r2/source/rtl/scu_xbar.sv",
    "build/eco/r2/source/rtl/scu_ring_write.sv",
    "build/eco/r2/source/rtl/scu_wave_builder.sv",
    "build/eco/r2/source/rtl/scu_readout.sv",
    "build/eco/r2/source/rtl/scu_partition.sv",
    "build/eco/r2/source/rtl/scu_retire.sv",
    "build/eco/r2/source/rtl/scu_merge.sv",
    "build/eco/r2/source/rtl/scu_alarm.sv",
    "build/eco/r2/source/rtl/scu_ring_node.sv",
    "build/eco/r2/source/rtl/scu_mon_if.sv",
    "build/eco/r2/source/rtl/crewel_scu.sv"
  ],
  "inc": [
    "build/eco/r2/source/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94117,
      "target_ns": 0.94117
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crewel_scu_tb",
    "files": [
      "build/eco/r2/source/tb/tv_monitor_stim.sv",
      "build/eco/r2/source/tb/crewel_scu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/r2/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=latency",
      "+test=alarm",
      "+test=resets",
      "+test=backpressure",
      "+test=partial",
      "+test=order",
      "+test=wrap",
      "+test=ring",
      "+test=trim",
      "+test=holdoff"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/r2/source/model/scu_model.py",
  "macros": [
    "scu_partition",
    "fakeregfile_128x64",
    "tv_monitor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/crewel_scu/config.mk",
    "sdc": [
      "constraints/crewel_scu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accept_ppm",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
