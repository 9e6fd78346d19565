// Reset synchroniser: asynchronous assertion, two-flop release, bypassed in test mode.
module rgm_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // scan controls the reset pin directly
  assign rst_n = test_mode ? arst_n : held;

endmodule
