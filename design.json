{
  "top": "bottrop_vre",
  "files": [
    "rtl/bottrop_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x8.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_align.sv",
    "rtl/surface_detect.sv",
    "rtl/flatten_shift.sv",
    "rtl/volume_write.sv",
    "rtl/volume_store.sv",
    "rtl/slice_read.sv",
    "rtl/packet_port.sv",
    "rtl/bottrop_vre.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "lane_clk[0]", "period_ns": 13.889, "target_ns": 13.889},
    {"port": "lane_clk[1]", "period_ns": 13.889, "target_ns": 13.889},
    {"port": "lane_clk[2]", "period_ns": 13.889, "target_ns": 13.889},
    {"port": "lane_clk[3]", "period_ns": 13.889, "target_ns": 13.889}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bottrop_vre_tb",
    "files": ["tb/bottrop_model_pkg.sv", "tb/bottrop_vre_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=skew +seed=2",
      "+test=errors",
      "+test=errors +seed=2",
      "+test=arm_collide",
      "+test=lane_resets",
      "+test=lane_resets +seed=2 +lost_marker_span=8",
      "+test=resets +then=lanes",
      "+test=quiet",
      "+test=frame_restart +then=write_sequence",
      "+test=stalls +then=align_markers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bottrop_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_enface_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
