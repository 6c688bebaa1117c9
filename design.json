{
  "top": "jasmine_csid",
  "files": [
    "rtl/csid_sync.v",
    "rtl/csid_reset_sync.v",
    "rtl/csid_clock_gate.v",
    "rtl/csid_sram_256x34.v",
    "rtl/csid_sram_64x28.v",
    "rtl/csid_ingress.v",
    "rtl/csid_part1_parser.v",
    "rtl/csid_desc_pipe.v",
    "rtl/csid_payload_store.v",
    "rtl/csid_walker.v",
    "rtl/csid_coef_decode.v",
    "rtl/csid_remap_xbar.v",
    "rtl/csid_beam_banks.v",
    "rtl/csid_vector_sched.v",
    "rtl/csid_basis_gen.v",
    "rtl/csid_mac_lane.v",
    "rtl/csid_egress.v",
    "rtl/csid_ahb_regs.v",
    "rtl/csid_cfg_cdc.v",
    "rtl/csid_status_cdc.v",
    "rtl/jasmine_csid.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "jasmine_csid_tb",
    "files": ["tb/jasmine_csid_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=omission",
      "+test=dense",
      "+test=framing",
      "+test=backpressure +seed=3",
      "+test=parity",
      "+test=profile",
      "+test=ahb",
      "+test=reset_clk,reset_hclk +seed=5,7",
      "+test=reset_both +seed=11",
      "+test=flush,flush_stall +seed=13",
      "+test=rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csid_model.py",
  "macros": ["fakeram7_256x34", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/jasmine_csid_func.sdc"]
  },
  "goal": {"figure": "vector_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
