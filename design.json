{
  "top": "sherman_duc",
  "files": [
    "rtl/duc_coeff_pkg.sv",
    "rtl/duc_clock_gate.sv",
    "rtl/duc_chain_node.sv",
    "rtl/duc_sine_table.sv",
    "rtl/duc_nco.sv",
    "rtl/duc_mixer.sv",
    "rtl/duc_constant_sum.sv",
    "rtl/duc_hb1.sv",
    "rtl/duc_hb2.sv",
    "rtl/duc_isinc.sv",
    "rtl/duc_output_stage.sv",
    "rtl/duc_tile.sv",
    "rtl/duc_sync_cell.sv",
    "rtl/duc_reset_control.sv",
    "rtl/duc_config_fifo.sv",
    "rtl/duc_register_bank.sv",
    "rtl/duc_ahb_slave.sv",
    "rtl/duc_chain_master.sv",
    "rtl/sherman_duc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sherman_duc_tb",
    "files": [
      "tb/duc_reference_pkg.sv",
      "tb/sherman_duc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_traffic",
      "+test=ahb_config",
      "+test=rst_n_alone",
      "+test=hresetn_alone",
      "+test=sync_hops",
      "+test=sync_odd",
      "+test=fifo_full",
      "+test=gaps",
      "+test=fullscale",
      "+test=sync_held",
      "+test=hresetn_cut +then=status_busy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/duc_model.py",
  "macros": [
    "duc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sherman_duc/config.mk",
    "sdc": [
      "flow/sherman_duc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dac_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
