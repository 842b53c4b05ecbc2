{
  "top": "orontes_tm",
  "files": [
    "rtl/tm_sram_512x32.sv",
    "rtl/tm_sram_256x32.sv",
    "rtl/tm_sram_clocks.sv",
    "rtl/tm_clock_gate.sv",
    "rtl/tm_sync.sv",
    "rtl/tm_reset_sync.sv",
    "rtl/tm_timebase.sv",
    "rtl/tm_table_clear.sv",
    "rtl/tm_ingress_fifo.sv",
    "rtl/tm_ingress_merge.sv",
    "rtl/tm_refill.sv",
    "rtl/tm_bucket_update.sv",
    "rtl/tm_policer.sv",
    "rtl/tm_token_bank.sv",
    "rtl/tm_queue_manager.sv",
    "rtl/tm_departure.sv",
    "rtl/tm_calendar.sv",
    "rtl/tm_release.sv",
    "rtl/tm_shaper.sv",
    "rtl/tm_reg_port.sv",
    "rtl/tm_reg_core.sv",
    "rtl/orontes_tm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.121, "target_ns": 12.121},
    {"port": "cfg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "orontes_tm_tb",
    "files": ["tb/orontes_tm_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=smoke", "+test=policer", "+test=lending", "+test=shaper", "+test=workload", "+test=reset_core", "+test=reset_cfg", "+test=idle_wrap", "+test=policer_state", "+test=time_wrap"]
  },
  "spec": "doc/specification.rst",
  "model": "model/orontes_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_accept_mdps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
