{
  "top": "piu_part",
  "files": [
    "rtl/piu_pkg.sv",
    "rtl/piu_clock_gate.sv",
    "rtl/piu_correct.sv",
    "rtl/piu_dot.sv",
    "rtl/piu_fma.sv",
    "rtl/piu_fp_add.sv",
    "rtl/piu_fp_booth.sv",
    "rtl/piu_fp_csa.sv",
    "rtl/piu_fp_delay.sv",
    "rtl/piu_fp_half.sv",
    "rtl/piu_fp_int.sv",
    "rtl/piu_fp_lzc.sv",
    "rtl/piu_fp_mul.sv",
    "rtl/piu_fp_round.sv",
    "rtl/piu_meta_ram.sv",
    "rtl/piu_pair_seq.sv",
    "rtl/piu_part.sv",
    "rtl/piu_requant.sv",
    "rtl/piu_row_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "piu_tb",
    "files": [
      "rtl/piu.sv",
      "rtl/piu_core_regs.sv",
      "rtl/piu_ingress.sv",
      "rtl/piu_out_ram.sv",
      "rtl/piu_packer.sv",
      "rtl/piu_regs.sv",
      "rtl/piu_reset_sync.sv",
      "rtl/piu_result_band.sv",
      "rtl/piu_row_band.sv",
      "rtl/piu_rowsum.sv",
      "rtl/piu_sync.sv",
      "tb/piu_port_monitor.sv",
      "tb/piu_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload_int8",
      "+test=workload_int4",
      "+test=workload_mixed",
      "+test=sizes",
      "+test=malformed",
      "+test=stalls +seed=1",
      "+test=scales",
      "+test=special",
      "+test=resets_core +seed=1",
      "+test=resets_register +seed=2",
      "+test=resets_both +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/piu_model.py",
  "macros": ["fakeram7_64x256", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {
    "config": "flow/piu_part/setup.tcl",
    "sdc": ["constraints/piu_part.sdc"]
  },
  "goal": {
    "figure": "bench_max_cycles_per_4_samples",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
