module main_counters (
  input  logic        clk,
  input  logic        reset,

  input  logic        result_taken,
  input  logic        stall,
  input  logic        enabled,
  input  logic        busy,
  input  logic        fill_active,
  input  logic        tile_valid,
  input  logic [8:0]  beat_count,

  input  logic        snapshot_request,
  output logic        snapshot_ack,
  output logic [3:0]  snapshot_flags,
  output logic [8:0]  snapshot_beat,
  output logic [31:0] snapshot_samples,
  output logic [31:0] snapshot_stalls
);

  logic        sample_event;
  logic        stall_event;
  logic [31:0] samples;
  logic [31:0] stalls;
  logic        request_seen;

  // counters
  // the events are registered first to keep the 32-bit increments off the port input paths
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_event <= 1'b0;
      stall_event <= 1'b0;
      samples <= 32'd0;
      stalls <= 32'd0;
    end else begin
      sample_event <= result_taken;
      stall_event <= stall;
      if (sample_event) begin
        samples <= samples + 32'd1;
      end
      if (stall_event) begin
        stalls <= stalls + 32'd1;
      end
    end
  end

  // snapshot handshake
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (request_seen)
  );

  // neither the acknowledge nor the snapshot is reset, so a main reset never alters a value on its way to the fabric side
  always_ff @(posedge clk) begin
    snapshot_ack <= request_seen;
  end

  always_ff @(posedge clk) begin
    if (request_seen && !snapshot_ack) begin
      snapshot_flags <= {tile_valid, fill_active, busy, enabled};
      snapshot_beat <= beat_count;
      snapshot_samples <= samples;
      snapshot_stalls <= stalls;
    end
  end

endmodule
