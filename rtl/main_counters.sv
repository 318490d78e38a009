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

  input  logic        main_reset_seen,
  output logic        main_reset_flag,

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
  logic        reset_pending;
  logic        reset_answered;
  logic        hold;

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

  // main reset notice
  // The fabric side must learn of every main reset before the main side answers a snapshot request again, however
  // short the reset and whatever the ratio of the clocks. The notice is a four-phase handshake of its own: a reset
  // sets reset_pending, the flag rises once the fabric side's answer to the previous flag has fallen, and it falls
  // once the reset has ended and the fabric side answers, which it does only with its request low and held low.
  // A fabric reset holds the answer low, so at power-up, with both resets low, every flop of the notice and of the
  // snapshot handshake takes a known value.
  sync_2ff u_answer_sync (
    .clk (clk),
    .d   (main_reset_seen),
    .q   (reset_answered)
  );

  always_ff @(posedge clk) begin
    reset_pending <= (reset || reset_pending) && !main_reset_flag;
    main_reset_flag <= (reset && (main_reset_flag || !reset_answered))
                    || (!reset_answered && (main_reset_flag || reset_pending));
  end

  assign hold = reset || reset_pending || main_reset_flag;

  // snapshot handshake
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (request_seen)
  );

  // While the notice is up the main side answers no request and copies nothing. The snapshot has no reset, so a
  // main reset never alters a value on its way to the fabric side.
  always_ff @(posedge clk) begin
    snapshot_ack <= request_seen && !hold;
  end

  always_ff @(posedge clk) begin
    if (request_seen && !snapshot_ack && !hold) begin
      snapshot_flags <= {tile_valid, fill_active, busy, enabled};
      snapshot_beat <= beat_count;
      snapshot_samples <= samples;
      snapshot_stalls <= stalls;
    end
  end

  no_ack_in_notice: assert property (@(posedge clk) !(snapshot_ack && $past(hold)));
  notice_in_reset: assert property (@(posedge clk) !($past(reset) && !hold));

endmodule
