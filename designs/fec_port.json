{
  "top": "fec_port",
  "files": [
    "rtl/gf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/codeword_buffer.sv",
    "rtl/fec_port.sv",
    "rtl/gf_constant_multiplier.sv",
    "rtl/gf_inverse.sv",
    "rtl/gf_multiplier.sv",
    "rtl/packet_delineator.sv",
    "rtl/port_deinterleaver.sv",
    "rtl/rs_chien_search.sv",
    "rtl/rs_erasure_locator.sv",
    "rtl/rs_forney.sv",
    "rtl/rs_key_equation.sv",
    "rtl/rs_syndrome.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/uplink_encoder.sv",
    "rtl/uplink_fifo.sv",
    "rtl/uplink_framer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sym", "period_ns": 5.714, "target_ns": 5.714},
    {"port": "clk_half", "period_ns": 11.428, "target_ns": 11.428},
    {"port": "clk_qtr", "period_ns": 22.856, "target_ns": 22.856}
  ],
  "reset": {"port": "rst_sym_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_half_n", "active": "low", "sync": false},
    {"port": "rst_qtr_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fec_port_tb",
    "files": [
      "tb/fec_tb_pkg.sv",
      "tb/fec_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=decoder_limits",
      "+test=resync",
      "+test=framing",
      "+test=uplink",
      "+test=resets",
      "+test=reset_after_edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rs.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fec_port.mk",
    "sdc": [
      "constraints/fec_port.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
