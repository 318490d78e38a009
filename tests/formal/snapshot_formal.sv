// Formal harness of the snapshot handshake on the block's own RTL: the reset synchroniser, the main counters with
// the main side of the handshake, and the AHB slave with the fabric side. Both clocks, both resets and every input
// are free, so the clocks take any ratio and phase, stop and restart, and either reset comes at any time and for any
// length. Every flop starts at zero: the results hold from that start, not from every start.
//
// Ghost counters number the main side's copies and the clk edges. A read that returns a copy must return the one
// copy made after it raised its request, taken no earlier than the third clk edge after that request.
module snapshot_formal (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [11:0] haddr,
  input  logic [31:0] hwdata,
  input  logic        result_taken,
  input  logic        stall,
  input  logic        enabled,
  input  logic        busy,
  input  logic        fill_active,
  input  logic        tile_valid,
  input  logic [8:0]  beat_count
);

  logic        reset;
  logic        main_running;
  logic        snapshot_request;
  logic        snapshot_ack;
  logic [3:0]  snapshot_flags;
  logic [8:0]  snapshot_beat;
  logic [31:0] snapshot_samples;
  logic [31:0] snapshot_stalls;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        ctrl_enable;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .running   (main_running),
    .reset     (reset),
    .port_hold ()
  );

  main_counters u_counters (
    .clk              (clk),
    .reset            (reset),
    .result_taken     (result_taken),
    .stall            (stall),
    .enabled          (enabled),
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

  // one slave on the bus, so hready is its own hreadyout
  ahb_slave u_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .haddr            (haddr),
    .hwdata           (hwdata),
    .hready           (hreadyout),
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

  // ghosts
  logic       copy_edge;
  logic [7:0] copies = 8'd0;
  logic [7:0] clk_edges = 8'd0;
  logic [7:0] copy_stamp = 8'd0;
  logic [7:0] raise_copies = 8'd0;
  logic [7:0] raise_stamp = 8'd0;
  logic       copy_read;
  logic [7:0] copy_age;
  logic       main_reset_done = 1'b0;
  logic       abandoned = 1'b0;

  assign copy_edge = u_counters.request_seen && !snapshot_ack;
  // edges from the raise to the copy, modulo 256 as the ghost counters wrap
  assign copy_age = copy_stamp - raise_stamp;
  assign copy_read = hresetn && u_ahb.complete && u_ahb.own_request && u_ahb.ack_seen;

  always_ff @(posedge clk) begin
    clk_edges <= clk_edges + 8'd1;
    if (copy_edge) begin
      copies <= copies + 8'd1;
      copy_stamp <= clk_edges + 8'd1;
    end
    if (reset && u_counters.request_seen)
      main_reset_done <= 1'b1;
  end

  always_ff @(posedge hclk) begin
    if (u_ahb.raise_request) begin
      raise_copies <= copies;
      raise_stamp <= clk_edges;
    end
    if (!hresetn && u_ahb.waiting)
      abandoned <= 1'b1;
  end

  // the copy that a read returns is the one made for its own request
  always_ff @(posedge hclk) begin
    if (copy_read) begin
      own_copy: assert (copies == raise_copies + 8'd1);
      copy_late_enough: assert (copy_age >= 8'd3 && copy_age < 8'd128);
    end
  end

  // the runs reach what they are meant to: a copy read after a main reset met a request, and after an abandoned read
  always_ff @(posedge hclk) begin
    read_after_main_reset: cover (copy_read && main_reset_done);
    read_after_abandoned: cover (copy_read && abandoned);
  end

endmodule
