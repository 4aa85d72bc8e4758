// Domain reset synchronizer

module hrc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_n;
  logic released_async;
  logic released;
  logic reset_early;

  // Clear the first stage and set the second, so each stage's QN is the
  // next stage's D and no inverter sits between them. These two are the
  // only flops with an asynchronous input and stay off the scan chains.
  DFFASRHQNx1_ASAP7_75t_R first_stage (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R second_stage (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (released_async)
  );

  // Hold released in shift mode
  assign released = released_async | scan_mode;

  // Retime into a synchronous reset
  always_ff @(posedge clk) begin
    reset_early <= ~released;
    reset       <= reset_early;
  end

endmodule
