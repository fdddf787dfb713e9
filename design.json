{
  "top": "fec_decoder",
  "files": [
    "rtl/fec_code_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/metal_bit.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x256.sv",
    "rtl/regfile_64x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/gf64_mul.sv",
    "rtl/gf64_scale.sv",
    "rtl/gf256_mul.sv",
    "rtl/gf256_inverse.sv",
    "rtl/cyclic_shifter.sv",
    "rtl/rx_packer.sv",
    "rtl/flip_lane.sv",
    "rtl/syndrome_row.sv",
    "rtl/ldpc_ctrl.sv",
    "rtl/sector_writer.sv",
    "rtl/rs_accumulator.sv",
    "rtl/rs_solver.sv",
    "rtl/sector_buffer_mux.sv",
    "rtl/sector_drain.sv",
    "rtl/write_passthrough.sv",
    "rtl/settings_copy.sv",
    "rtl/counter_bank.sv",
    "rtl/config_regs.sv",
    "rtl/fec_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fec_decoder_tb",
    "files": [
      "tb/fec_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=framing",
      "+test=single_errors",
      "+test=overflow",
      "+test=fail_then_clean",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=stream",
      "+test=last_pass"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fec_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fec_decoder_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
