{
  "top": "fec_top",
  "files": [
    "rtl/gf_pkg.sv",
    "rtl/clock_delay.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/codeword_buffer.sv",
    "rtl/config_engine.sv",
    "rtl/descriptor_queue.sv",
    "rtl/fec_port.sv",
    "rtl/fec_top.sv",
    "rtl/gf_constant_multiplier.sv",
    "rtl/gf_inverse.sv",
    "rtl/gf_multiplier.sv",
    "rtl/output_arbiter.sv",
    "rtl/packet_delineator.sv",
    "rtl/port_buffer.sv",
    "rtl/port_deinterleaver.sv",
    "rtl/rs_chien_search.sv",
    "rtl/rs_erasure_locator.sv",
    "rtl/rs_forney.sv",
    "rtl/rs_key_equation.sv",
    "rtl/rs_syndrome.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_cell.sv",
    "rtl/uplink_encoder.sv",
    "rtl/uplink_fifo.sv",
    "rtl/uplink_framer.sv",
    "rtl/uplink_router.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sym", "period_ns": 5.714, "target_ns": 5.714},
    {"port": "clk_scan", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_sym_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_half_n", "active": "low", "sync": false},
    {"port": "rst_qtr_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fec_top_tb",
    "files": [
      "tb/fec_tb_pkg.sv",
      "tb/fec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=decoder_limits",
      "+test=link_loss",
      "+test=framing",
      "+test=reset_sym",
      "+test=reset_half",
      "+test=reset_qtr",
      "+test=backpressure",
      "+test=registers",
      "+test=config_errors",
      "+test=uplink",
      "+test=latency_age"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rs.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "fec_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fec_top.mk",
    "sdc": [
      "constraints/fec_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decoded_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
