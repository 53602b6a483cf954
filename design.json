{
  "top": "pdsch_rx",
  "files": [
    "rtl/pdsch_pkg.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/elem_fifo.sv",
    "rtl/cfg_decode.sv",
    "rtl/elem_seq.sv",
    "rtl/pilot_ref.sv",
    "rtl/pilot_ls.sv",
    "rtl/freq_interp.sv",
    "rtl/rotate_lut.sv",
    "rtl/est_track.sv",
    "rtl/drift_est.sv",
    "rtl/phase_acc.sv",
    "rtl/comb_lane.sv",
    "rtl/out_stream.sv",
    "rtl/pdsch_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_fft", "period_ns": 16.276, "target_ns": 16.276}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fft_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pdsch_rx_tb",
    "files": ["tb/pdsch_rx_tb_pkg.sv", "tb/pdsch_rx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single_beat",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=blocks",
      "+test=reset_core",
      "+test=reset_fft",
      "+test=config_inside",
      "+test=full_scale",
      "+test=config_pairs",
      "+test=cell_sequence",
      "+test=reset_fft_edges,reset_fft_states"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdsch_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_subframe_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
