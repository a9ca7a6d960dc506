{
  "top": "egs_top",
  "files": [
    "rtl/egs_pkg.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/increment_multiplier.sv",
    "rtl/partition_adder.sv",
    "rtl/quarter_wave_table.sv",
    "rtl/rcs_scaler.sv",
    "rtl/sine_cosine.sv",
    "rtl/table_port.sv",
    "rtl/target_channel.sv",
    "rtl/trajectory_ram.sv",
    "rtl/egs_partition.sv",
    "rtl/access_handshake.sv",
    "rtl/ahb_slave.sv",
    "rtl/cordic_iteration.sv",
    "rtl/echo_mixer.sv",
    "rtl/frequency_estimator.sv",
    "rtl/profile_ram.sv",
    "rtl/ramp_detector.sv",
    "rtl/ramp_tracker.sv",
    "rtl/register_file.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/rx_capture.sv",
    "rtl/segment_sequencer.sv",
    "rtl/slope_fitter.sv",
    "rtl/sum_combiner.sv",
    "rtl/synchronizer.sv",
    "rtl/egs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "egs_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/ahb_master.sv",
      "tb/egs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phase",
      "+test=tables +hclk_locked=1",
      "+test=enables",
      "+test=segments",
      "+test=long_ramp",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=gaps",
      "+test=ahb",
      "+test=chirp_wrap",
      "+test=fraction"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/egs_model.py",
  "macros": [
    "egs_partition",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/constraints/egs_top.func.sdc"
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
