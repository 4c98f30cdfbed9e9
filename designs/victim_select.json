{
  "top": "victim_select",
  "files": [
    "rtl/pkg/mmu_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/select/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mmu_tb",
    "files": [
      "rtl/common/link_ram.sv",
      "rtl/common/reset_sync.sv",
      "rtl/bank/*.sv",
      "rtl/top/*.sv",
      "tb/mmu_tb_pkg.sv",
      "tb/mmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=pushout",
      "+test=headroom",
      "+test=free_list",
      "+test=registers",
      "+test=main_reset",
      "+test=axi_reset",
      "+test=parity",
      "+test=victims",
      "+test=random +seed=1",
      "+test=walks"
    ],
    "instance": "dut.u_select"
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/victim_select/config.mk",
    "sdc": [
      "constraints/victim_select.func.sdc"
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
