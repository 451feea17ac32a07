{
  "top": "scu_partition",
  "files": [
    "rtl/scu_clock_gate.sv",
    "rtl/scu_sram.sv",
    "rtl/scu_in_port.sv",
    "rtl/scu_slot_alloc.sv",
    "rtl/scu_xbar.sv",
    "rtl/scu_ring_write.sv",
    "rtl/scu_wave_builder.sv",
    "rtl/scu_readout.sv",
    "rtl/scu_partition.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.83333, "target_ns": 0.83333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "crewel_scu_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/scu_sync.sv",
      "rtl/scu_retire.sv",
      "rtl/scu_merge.sv",
      "rtl/scu_alarm.sv",
      "rtl/scu_ring_node.sv",
      "rtl/scu_mon_if.sv",
      "rtl/crewel_scu.sv",
      "tb/tv_monitor_stim.sv",
      "tb/crewel_scu_tb.sv"
    ],
    "inc": ["rtl"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=saturate", "+test=latency", "+test=alarm", "+test=resets", "+test=backpressure", "+test=partial", "+test=order", "+test=wrap", "+test=ring", "+test=trim", "+test=holdoff"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/scu_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/scu_partition/config.mk",
    "sdc": ["constraints/scu_partition_func.sdc"]
  },
  "goal": {"figure": "bench_accept_ppm", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
