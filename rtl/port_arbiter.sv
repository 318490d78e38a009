module port_arbiter
  import resampler_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic port_hold,
  input  logic enable,

  input  logic req_valid,
  output logic req_ready,
  input  logic fill_valid,
  output logic fill_ready,

  input  logic tile_valid,
  input  logic tile_done,
  input  logic result_taken,

  output logic stall,
  output logic busy,
  output logic fill_active
);

  // a beat accepted in cycle b writes its banks in b + 1, after the last fetch of a request accepted at b - 12
  localparam logic [4:0] FILL_WAIT = 5'(FETCH_CYCLE + 2);
  localparam logic [4:0] INTERVAL = 5'(REQUEST_INTERVAL);
  localparam logic [4:0] CREDITS = 5'(FIFO_DEPTH);

  logic       accept;
  logic [4:0] since_accept;
  logic [4:0] since_next;
  logic [4:0] claimed;
  logic [4:0] claimed_next;
  logic       fill_mode;
  logic       fill_mode_next;
  logic       request_open;
  logic       fill_open;

  assign accept = req_valid && req_ready;

  // gather slot cadence
  always_comb begin
    if (accept) begin
      since_next = 5'd1;
    end else if (since_accept == FILL_WAIT) begin
      since_next = since_accept;
    end else begin
      since_next = since_accept + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      since_accept <= FILL_WAIT;
    end else begin
      since_accept <= since_next;
    end
  end

  // result credits
  assign claimed_next = claimed + {4'd0, accept} - {4'd0, result_taken};

  always_ff @(posedge clk) begin
    if (reset) begin
      claimed <= 5'd0;
    end else begin
      claimed <= claimed_next;
    end
  end

  // fill grant, held until the last beat of the tile
  assign fill_mode_next = fill_mode ? !tile_done : fill_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_mode <= 1'b0;
    end else begin
      fill_mode <= fill_mode_next;
    end
  end

  // port readies
  // the tile counts as valid from the edge that takes its beat 511, so a waiting request can be taken in the next cycle
  assign request_open = enable && (tile_valid || tile_done) && !fill_mode_next && since_next >= INTERVAL && claimed_next < CREDITS;
  assign fill_open = enable && fill_mode_next && since_next == FILL_WAIT;

  always_ff @(posedge clk) begin
    req_ready <= request_open && !port_hold;
    fill_ready <= fill_open && !port_hold;
  end

  // status
  assign stall = since_accept >= INTERVAL && req_valid && !req_ready;
  assign busy = claimed != 5'd0;
  assign fill_active = fill_mode;

  grant_one_hot: assert property (@(posedge clk) disable iff (reset) !(req_ready && fill_ready));
  fill_after_gathers: assert property (@(posedge clk) disable iff (reset) !(fill_ready && since_accept != FILL_WAIT));
  credits_bounded: assert property (@(posedge clk) disable iff (reset) claimed <= CREDITS);

endmodule
