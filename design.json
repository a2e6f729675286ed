{
  "top": "tfe",
  "files": [
    "rtl/tfe_pkg.sv",
    "rtl/kernel_table_pkg.sv",
    "rtl/axi_slave.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/compressor_4to2.sv",
    "rtl/config_crossing.sv",
    "rtl/config_registers.sv",
    "rtl/context_bank.sv",
    "rtl/context_store.sv",
    "rtl/divide_sqrt.sv",
    "rtl/field_axis.sv",
    "rtl/field_bank.sv",
    "rtl/field_interpolator.sv",
    "rtl/field_products.sv",
    "rtl/field_weights.sv",
    "rtl/kernel_rom.sv",
    "rtl/leading_zero_count.sv",
    "rtl/mac_lane.sv",
    "rtl/operand_network.sv",
    "rtl/prefix_adder.sv",
    "rtl/register_file.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/result_output.sv",
    "rtl/sequencer.sv",
    "rtl/srt_digit_select.sv",
    "rtl/synchronizer.sv",
    "rtl/tfe.sv",
    "rtl/track_input.sv",
    "rtl/weight_multiplier.sv",
    "rtl/weight_round.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfe_tb",
    "files": [
      "tb/tfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=tracks",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=axi",
      "+test=parity",
      "+test=saturation",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=chi2_cut",
      "+test=batch_fill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fit.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_track",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}