{
  "top": "resampler",
  "files": [
    "rtl/resampler_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/tile_buffer.sv",
    "rtl/gather_sequencer.sv",
    "rtl/crossbar.sv",
    "rtl/window_regfile.sv",
    "rtl/booth_encoder.sv",
    "rtl/carry_save_tree.sv",
    "rtl/booth_multiplier.sv",
    "rtl/mac_lane.sv",
    "rtl/vertical_pass.sv",
    "rtl/mac_array.sv",
    "rtl/sample_datapath.sv",
    "rtl/sine_table.sv",
    "rtl/sine_interpolator.sv",
    "rtl/reciprocal_table.sv",
    "rtl/reciprocal_interpolator.sv",
    "rtl/sine_product.sv",
    "rtl/tap_weight.sv",
    "rtl/weight_generator.sv",
    "rtl/port_arbiter.sv",
    "rtl/request_front_end.sv",
    "rtl/fill_writer.sv",
    "rtl/result_fifo.sv",
    "rtl/ahb_slave.sv",
    "rtl/main_counters.sv",
    "rtl/resampler.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "resampler_tb",
    "files": ["tb/resampler_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=backpressure", "+test=edges", "+test=phases", "+test=rounding", "+test=fills",
                 "+test=enable", "+test=registers", "+test=main_reset", "+test=fabric_reset", "+test=clamp_bottom",
                 "+test=snapshots"]
  },
  "spec": "doc/plan.rst",
  "model": "model/resampler_model.py",
  "macros": ["fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_sample", "claimed": 6.0},
  "lineage": {"kind": "own", "documents": []}
}
