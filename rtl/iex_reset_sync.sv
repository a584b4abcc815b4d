module iex_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic release_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_n <= meta;
    end
  end

  // scan drives every reset from its pin
  assign rst_n = test_mode ? arst_n : release_n;

endmodule
