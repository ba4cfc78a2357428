{
  "top": "echo_canceller",
  "files": [
    "rtl/ec_pkg.sv",
    "rtl/tech/sky130/ec_clock_gate.sv",
    "rtl/tech/sky130/ec_sram_512x32.sv",
    "rtl/tech/sky130/ec_sram_256x32.sv",
    "rtl/ec_sync.sv",
    "rtl/ec_reset_sync.sv",
    "rtl/ec_sine_table.sv",
    "rtl/ec_sample_in.sv",
    "rtl/ec_history.sv",
    "rtl/ec_delay_line.sv",
    "rtl/ec_coeff_bank.sv",
    "rtl/ec_fir_lane.sv",
    "rtl/ec_residual.sv",
    "rtl/ec_pilot_in.sv",
    "rtl/ec_miso_split.sv",
    "rtl/ec_spectrum.sv",
    "rtl/ec_transform.sv",
    "rtl/ec_update.sv",
    "rtl/ec_ahb_slave.sv",
    "rtl/ec_regs.sv",
    "rtl/ec_regs_sync.sv",
    "rtl/echo_canceller.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.152,
      "target_ns": 12.152
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "tb_echo_canceller",
    "files": [
      "tb/ec_model_pkg.sv",
      "tb/ec_demod_pkg.sv",
      "tb/tb_echo_canceller.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_clk +then=reset_hclk,commit_reset",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+12 +then=tx_slip",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+15 +then=tx_stall,tx_stop_wrapped",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+16 +then=tx_burst",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+22 +then=reset_pilots",
      "+test=protocol +then=miso",
      "+test=config +then=clip",
      "+test=modes +then=tx_schedule",
      "+test=swap +then=spectrum",
      "+test=rephase +then=history_stall",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ec_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
