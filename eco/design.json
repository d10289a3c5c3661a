{
  "top": "chest",
  "files": [
    "build/full_scale/src/rtl/gen/phase_rom.sv",
    "build/full_scale/src/rtl/gen/lane_phase_table.sv",
    "build/full_scale/src/rtl/prefix_adder.sv",
    "build/full_scale/src/rtl/compressor_3to2.sv",
    "build/full_scale/src/rtl/accumulate_pair.sv",
    "build/full_scale/src/rtl/booth_product.sv",
    "build/full_scale/src/rtl/rotator_digits.sv",
    "build/full_scale/src/rtl/rotator_core.sv",
    "build/full_scale/src/rtl/complex_rotator.sv",
    "build/full_scale/src/rtl/sync_2ff.sv",
    "build/full_scale/src/rtl/reset_sync.sv",
    "build/full_scale/src/rtl/clock_gate.sv",
    "build/full_scale/src/rtl/ram_256x128.sv",
    "build/full_scale/src/rtl/regfile_128x64.sv",
    "build/full_scale/src/rtl/regfile_64x64.sv",
    "build/full_scale/src/rtl/handshake_sender.sv",
    "build/full_scale/src/rtl/handshake_receiver.sv",
    "build/full_scale/src/rtl/apb_regs.sv",
    "build/full_scale/src/rtl/core_ctrl.sv",
    "build/full_scale/src/rtl/buffer.sv",
    "build/full_scale/src/rtl/capture.sv",
    "build/full_scale/src/rtl/phase.sv",
    "build/full_scale/src/rtl/derotate.sv",
    "build/full_scale/src/rtl/despread.sv",
    "build/full_scale/src/rtl/dft8_combine.sv",
    "build/full_scale/src/rtl/sdf_butterfly.sv",
    "build/full_scale/src/rtl/dft_engine.sv",
    "build/full_scale/src/rtl/twiddle_multiplier.sv",
    "build/full_scale/src/rtl/transpose4.sv",
    "build/full_scale/src/rtl/window_mask.sv",
    "build/full_scale/src/rtl/lane_store.sv",
    "build/full_scale/src/rtl/lane_ctrl.sv",
    "build/full_scale/src/rtl/lane.sv",
    "build/full_scale/src/rtl/readout.sv",
    "build/full_scale/src/rtl/chest.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chest_tb",
    "files": [
      "tb/chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ltf +seed=1",
      "+test=window +seed=2 +reset=both +verilator+rand+reset+2 +verilator+seed+2",
      "+test=twotap +seed=3 +reset=core +verilator+rand+reset+2 +verilator+seed+3",
      "+test=pilots +seed=4 +reset=apb +verilator+rand+reset+2 +verilator+seed+4",
      "+test=backpressure +seed=5",
      "+test=format +seed=6",
      "+test=apb +seed=7",
      "+test=resets +seed=8",
      "+test=derotation +seed=9 +reset=apb +verilator+rand+reset+2 +verilator+seed+9",
      "+test=random_start +seed=31 +reset=both +verilator+rand+reset+2 +verilator+seed+31",
      "+test=random_start +seed=12 +reset=core +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/full_scale/src/model/chest_model/block.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/chest_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ndp_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
