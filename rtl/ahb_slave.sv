module ahb_slave
  import resampler_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [11:0] haddr,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        ctrl_enable,
  input  logic        main_running,

  output logic        snapshot_request,
  input  logic        snapshot_ack,
  input  logic [3:0]  snapshot_flags,
  input  logic [8:0]  snapshot_beat,
  input  logic [31:0] snapshot_samples,
  input  logic [31:0] snapshot_stalls
);

  localparam logic [11:0] CTRL_OFFSET = 12'h000;
  localparam logic [11:0] STATUS_OFFSET = 12'h004;
  localparam logic [11:0] SAMPLES_OFFSET = 12'h008;
  localparam logic [11:0] STALLS_OFFSET = 12'h00c;
  localparam logic [11:0] ID_OFFSET = 12'h010;

  // identification word
  localparam logic [31:0] ID_WORD = {8'd0, METAL_REVISION, 8'(REQUEST_INTERVAL), 8'(LANES)};

  localparam logic [1:0] STATUS_SELECT = 2'd1;
  localparam logic [1:0] SAMPLES_SELECT = 2'd2;

  logic        ack_seen;
  logic        running_seen;
  logic        main_in_reset;

  logic        transfer;
  logic        ctrl_access;
  logic        counter_read;
  logic        id_read;
  logic        identify;
  logic        legal;
  logic        error_first;
  logic        start_read;
  logic        instant_read;
  logic        complete;

  logic        write_ctrl;
  logic        read_ctrl;
  logic        waiting;
  logic        own_request;
  logic        raise_request;
  logic [1:0]  read_select;
  logic [31:0] read_data;
  logic [31:0] snapshot_word;

  logic        unused_bits;

  // crossings from the main clock
  sync_2ff u_ack_sync (
    .clk (hclk),
    .d   (snapshot_ack),
    .q   (ack_seen)
  );

  sync_2ff u_running_sync (
    .clk (hclk),
    .d   (main_running),
    .q   (running_seen)
  );

  assign main_in_reset = !running_seen;

  // address phase decode
  assign transfer = hsel && htrans[1] && hready;
  assign ctrl_access = haddr == CTRL_OFFSET;
  assign counter_read = !hwrite && (haddr == STATUS_OFFSET || haddr == SAMPLES_OFFSET || haddr == STALLS_OFFSET);
  assign id_read = !hwrite && haddr == ID_OFFSET;
  assign legal = hsize == 3'b010 && (ctrl_access || counter_read || id_read);

  assign start_read = transfer && legal && counter_read && !main_in_reset;
  assign instant_read = transfer && legal && counter_read && main_in_reset;
  assign identify = transfer && legal && id_read;
  assign complete = waiting && (own_request ? ack_seen : main_in_reset);
  assign error_first = hresp && !hreadyout;

  // data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_ctrl <= 1'b0;
      read_ctrl <= 1'b0;
    end else if (hready) begin
      write_ctrl <= transfer && legal && hwrite;
      read_ctrl <= transfer && legal && !hwrite && ctrl_access;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      read_select <= haddr[3:2];
    end
  end

  // control register
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_enable <= hwdata[0];
    end
  end

  assign unused_bits = ^{hwdata[31:1], htrans[0]};

  // response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (error_first) begin
      hreadyout <= 1'b1;
    end else if (waiting) begin
      hreadyout <= complete;
    end else begin
      hreadyout <= !(transfer && (!legal || start_read));
      hresp <= transfer && !legal;
    end
  end

  // four-phase snapshot handshake
  // A request stays high until its own acknowledge arrives, and the main domain answers every request, in reset too.
  // A read that has raised a request (own_request) completes on its acknowledge alone, and one that is still waiting
  // for the previous handshake to end completes at once when the main domain is seen in reset. A fabric reset abandons
  // the read but leaves its handshake to end. A read raises a request of its own only once the previous request and
  // its acknowledge have both fallen, so it takes data only from a copy made for it. The request has no reset: from
  // any start the handshake ends by itself within one round trip.
  assign raise_request = hresetn && (start_read || (waiting && !main_in_reset)) && !own_request && !snapshot_request && !ack_seen;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      waiting <= 1'b0;
      own_request <= 1'b0;
    end else begin
      if (start_read) begin
        waiting <= 1'b1;
      end else if (complete) begin
        waiting <= 1'b0;
      end
      if (complete) begin
        own_request <= 1'b0;
      end else if (raise_request) begin
        own_request <= 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    snapshot_request <= raise_request || (snapshot_request && !ack_seen);
  end

  // read data
  always_comb begin
    case (read_select)
      STATUS_SELECT: snapshot_word = {7'd0, snapshot_beat, 12'd0, snapshot_flags};
      SAMPLES_SELECT: snapshot_word = snapshot_samples;
      default: snapshot_word = snapshot_stalls;
    endcase
  end

  // ID loads in its address phase, with no wait state and no crossing. While the main domain is in reset, STATUS
  // reads only its reset bit and the counters read zero.
  always_ff @(posedge hclk) begin
    if (identify) begin
      read_data <= ID_WORD;
    end else if (instant_read) begin
      read_data <= {27'd0, haddr[3:2] == STATUS_SELECT, 4'd0};
    end else if (complete && !own_request) begin
      read_data <= {27'd0, read_select == STATUS_SELECT, 4'd0};
    end else if (complete) begin
      read_data <= snapshot_word;
    end
  end

  assign hrdata = read_ctrl ? {31'd0, ctrl_enable} : read_data;

  no_early_request: assert property (@(posedge hclk) !(snapshot_request && !$past(snapshot_request) && $past(ack_seen)));
  request_held_until_ack: assert property (@(posedge hclk) !(!snapshot_request && $past(snapshot_request) && !$past(ack_seen)));
  data_on_own_ack: assert property (@(posedge hclk) disable iff (!hresetn) !(complete && own_request && !snapshot_request));
  stretch_while_waiting: assert property (@(posedge hclk) disable iff (!hresetn) !(waiting && (hreadyout || hresp)));

endmodule
