{
  "top": "mmu_top",
  "files": [
    "rtl/pkg/mmu_pkg.sv",
    "rtl/common/*.sv",
    "rtl/bank/*.sv",
    "rtl/select/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "aclk",
      "period_ns": 1.702,
      "target_ns": 1.702
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mmu_tb",
    "files": [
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
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "link_bank",
    "victim_select"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mmu_top/config.mk",
    "sdc": [
      "constraints/mmu_top.func.sdc"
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
