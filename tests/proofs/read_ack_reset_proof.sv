// Proof that the acknowledge synchroniser without its second stage's reset differs only before the bus side's first edge.
module read_ack_reset_proof (
  input logic hclk,
  input logic hresetn,
  input logic read_ack
);

  (* anyconst *) logic test_mode;

  logic link_rst_n;
  logic release_n;
  logic read_ack_synced;
  logic first_stage;
  logic unreset_synced;
  logic clocked;

  rgm_reset_sync #(
    .RELEASE_CYCLES(8)
  ) u_bus_reset_sync (
    .clk(hclk),
    .arst_n(hresetn),
    .test_mode(test_mode),
    .rst_n(link_rst_n),
    .release_n(release_n),
    .first_cycle()
  );

  rgm_sync u_read_ack_sync (
    .clk(hclk),
    .rst_n(link_rst_n),
    .d(read_ack),
    .q(read_ack_synced)
  );

  // MUTANT
  // the same synchroniser with its second stage never reset
  always_ff @(posedge hclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= read_ack;
    end
  end

  always_ff @(posedge hclk) begin
    unreset_synced <= first_stage;
  end

  // BUS SIDE FIRST EDGE
  // low from the bus side's reset to its first edge out of it, while the bus state is still idle
  always_ff @(posedge hclk or negedge release_n) begin
    if (!release_n) begin
      clocked <= 1'b0;
    end else begin
      clocked <= 1'b1;
    end
  end

  // PROPERTY
  // every run starts in reset; the outputs differ only while the bus state cannot be READ_WAIT
  always @* begin
    if ($initstate) begin
      assume (!hresetn);
    end else begin
      assert (read_ack_synced == unreset_synced || !clocked);
    end
  end

endmodule
