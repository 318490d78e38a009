module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic running,
  output logic reset,
  output logic port_hold
);

  logic stage_first;
  logic stage_second;
  logic stage_third;
  logic stage_fourth;

  // rst_n is synchronised for assertion as well as release, because no flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stage_first <= rst_n;
    stage_second <= stage_first;
    stage_third <= stage_second;
    stage_fourth <= stage_third;
  end

  assign running = stage_third;

  assign reset = !stage_third && !scan_mode;

  // the ports close one edge before the logic resets and reopen one edge after it runs
  assign port_hold = !(stage_second && stage_third && stage_fourth) && !scan_mode;

endmodule
