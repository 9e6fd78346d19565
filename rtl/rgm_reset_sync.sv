// Reset synchroniser: asynchronous assertion, two-flop release and a release count, bypassed in test mode.
module rgm_reset_sync #(
  parameter int RELEASE_CYCLES = 8
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n,
  output logic release_n,
  output logic first_cycle
);

  localparam int COUNT_BITS = $clog2(RELEASE_CYCLES);

  logic                  meta;
  logic                  held;
  logic                  count_rst_n;
  logic [COUNT_BITS-1:0] count;
  logic                  done;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // RELEASE COUNT
  // held falls with any pulse on arst_n and rises only after a clock edge, so the count restarts cleanly
  // from a pulse of any length and the domain stays in reset for RELEASE_CYCLES cycles after held rises.
  assign count_rst_n = test_mode ? arst_n : held;

  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      count <= '0;
      done <= 1'b0;
    end else if (!done) begin
      count <= count + 1'b1;
      done <= count == COUNT_BITS'(RELEASE_CYCLES - 1);
    end
  end

  // scan controls the reset pin directly
  assign rst_n = test_mode ? arst_n : done;

  // TWO-FLOP RELEASE
  // for logic that may leave reset before the count ends; first_cycle is high in the one cycle after held rises
  assign release_n = test_mode ? arst_n : held;
  assign first_cycle = held & ~done & (count == '0);

endmodule
