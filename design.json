{
  "top": "chest",
  "files": [
    "rtl/gen/phase_rom.sv",
    "rtl/gen/lane_phase_table.sv",
    "rtl/prefix_adder.sv",
    "rtl/compressor_3to2.sv",
    "rtl/accumulate_pair.sv",
    "rtl/booth_product.sv",
    "rtl/rotator_digits.sv",
    "rtl/rotator_core.sv",
    "rtl/complex_rotator.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/macro_gate_check.sv",
    "rtl/ram_256x128.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/handshake_sender.sv",
    "rtl/handshake_receiver.sv",
    "rtl/apb_regs.sv",
    "rtl/core_ctrl.sv",
    "rtl/buffer.sv",
    "rtl/capture.sv",
    "rtl/phase.sv",
    "rtl/derotate.sv",
    "rtl/despread.sv",
    "rtl/dft8_combine.sv",
    "rtl/sdf_butterfly.sv",
    "rtl/dft_engine.sv",
    "rtl/twiddle_multiplier.sv",
    "rtl/transpose4.sv",
    "rtl/window_mask.sv",
    "rtl/lane_store.sv",
    "rtl/lane_ctrl.sv",
    "rtl/lane.sv",
    "rtl/readout.sv",
    "rtl/chest.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.709, "target_ns": 0.709},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "chest_full_scale_tb",
    "files": ["tb/chest_full_scale_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full_scale +seed=21",
      "+test=full_scale_resets +seed=22",
      "+test=ltf +seed=1",
      "+test=window +seed=2 +reset=both +verilator+rand+reset+2 +verilator+seed+2",
      "+test=twotap +seed=3 +reset=core +verilator+rand+reset+2 +verilator+seed+3",
      "+test=backpressure +seed=5",
      "+test=format +seed=6",
      "+test=apb +seed=7",
      "+test=resets +seed=8",
      "+test=derotation +seed=9 +reset=apb +verilator+rand+reset+2 +verilator+seed+9",
      "+test=random_start +seed=31 +reset=both +verilator+rand+reset+2 +verilator+seed+31"

    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/chest_model/block.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["flow/constraints/chest_func.sdc"]},
  "goal": {"figure": "bench_ndp_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
