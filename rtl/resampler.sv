module resampler
  import resampler_pkg::*;
(
  // main clock domain
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,

  // fabric clock domain
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [11:0]  haddr,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                             main_running;
  logic                             reset;
  logic                             port_hold;
  logic                             ctrl_enable;
  logic                             enable;

  logic                             tile_valid;
  logic                             tile_done;
  logic                             result_taken;
  logic                             stall;
  logic                             busy;
  logic                             fill_active;

  logic                             weight_start;
  logic [PHASE_BITS-1:0]            phase_x;
  logic [PHASE_BITS-1:0]            phase_y;
  logic [TAPS*WEIGHT_BITS-1:0]      weight_x;
  logic [TAPS*WEIGHT_BITS-1:0]      weight_y;

  logic                             fetch_start;
  logic                             fetch_slot;
  logic [5:0]                       fetch_x;
  logic [5:0]                       fetch_y;
  logic                             read_start;
  logic                             read_slot;
  logic [17:0]                      read_rows;
  logic [17:0]                      read_columns;
  logic [TAG_BITS-1:0]              read_tag;

  logic                             fill_write;
  logic [5:0]                       fill_row;
  logic [2:0]                       fill_word;
  logic [127:0]                     fill_texels;
  logic [8:0]                       beat_count;

  logic                             sample_valid;
  logic [SAMPLE_BITS-1:0]           sample;
  logic [TAG_BITS-1:0]              sample_tag;

  logic                             snapshot_request;
  logic                             snapshot_ack;
  logic [3:0]                       snapshot_flags;
  logic [8:0]                       snapshot_beat;
  logic [31:0]                      snapshot_samples;
  logic [31:0]                      snapshot_stalls;

  logic                             unused_scan;

  // resets and enable
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .running   (main_running),
    .reset     (reset),
    .port_hold (port_hold)
  );

  sync_2ff u_enable_sync (
    .clk (clk),
    .d   (ctrl_enable),
    .q   (enable)
  );

  // flow control
  port_arbiter u_arbiter (
    .clk          (clk),
    .reset        (reset),
    .port_hold    (port_hold),
    .enable       (enable),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .tile_valid   (tile_valid),
    .tile_done    (tile_done),
    .result_taken (result_taken),
    .stall        (stall),
    .busy         (busy),
    .fill_active  (fill_active)
  );

  // request pipeline
  request_front_end u_front_end (
    .clk          (clk),
    .reset        (reset),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .weight_start (weight_start),
    .phase_x      (phase_x),
    .phase_y      (phase_y),
    .fetch_start  (fetch_start),
    .fetch_slot   (fetch_slot),
    .fetch_x      (fetch_x),
    .fetch_y      (fetch_y),
    .read_start   (read_start),
    .read_slot    (read_slot),
    .read_rows    (read_rows),
    .read_columns (read_columns),
    .read_tag     (read_tag)
  );

  weight_generator u_weights (
    .clk      (clk),
    .reset    (reset),
    .start    (weight_start),
    .phase_x  (phase_x),
    .phase_y  (phase_y),
    .weight_x (weight_x),
    .weight_y (weight_y)
  );

  // tile fill
  fill_writer u_fill_writer (
    .clk         (clk),
    .reset       (reset),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .fill_write  (fill_write),
    .fill_row    (fill_row),
    .fill_word   (fill_word),
    .fill_texels (fill_texels),
    .beat_count  (beat_count),
    .tile_done   (tile_done),
    .tile_valid  (tile_valid)
  );

  sample_datapath u_datapath (
    .clk          (clk),
    .reset        (reset),
    .fill_write   (fill_write),
    .fill_row     (fill_row),
    .fill_word    (fill_word),
    .fill_texels  (fill_texels),
    .fetch_start  (fetch_start),
    .fetch_slot   (fetch_slot),
    .fetch_x      (fetch_x),
    .fetch_y      (fetch_y),
    .read_start   (read_start),
    .read_slot    (read_slot),
    .read_rows    (read_rows),
    .read_columns (read_columns),
    .read_tag     (read_tag),
    .weight_x     (weight_x),
    .weight_y     (weight_y),
    .sample_valid (sample_valid),
    .sample       (sample),
    .sample_tag   (sample_tag)
  );

  // results
  result_fifo u_result_fifo (
    .clk          (clk),
    .reset        (reset),
    .port_hold    (port_hold),
    .push         (sample_valid),
    .push_sample  (sample),
    .push_tag     (sample_tag),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .result_taken (result_taken)
  );

  // registers
  main_counters u_counters (
    .clk              (clk),
    .reset            (reset),
    .result_taken     (result_taken),
    .stall            (stall),
    .enabled          (enable),
    .busy             (busy),
    .fill_active      (fill_active),
    .tile_valid       (tile_valid),
    .beat_count       (beat_count),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot_flags   (snapshot_flags),
    .snapshot_beat    (snapshot_beat),
    .snapshot_samples (snapshot_samples),
    .snapshot_stalls  (snapshot_stalls)
  );

  ahb_slave u_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .haddr            (haddr),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .ctrl_enable      (ctrl_enable),
    .main_running     (main_running),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot_flags   (snapshot_flags),
    .snapshot_beat    (snapshot_beat),
    .snapshot_samples (snapshot_samples),
    .snapshot_stalls  (snapshot_stalls)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;
  assign unused_scan = ^{scan_in, scan_en};

  fill_clear_of_fetch: assert property (@(posedge clk) disable iff (reset) !(fill_write && ($past(fetch_start, 1) || $past(fetch_start, 2) || $past(fetch_start, 3))));

endmodule
