// one macro port shared by the gold and the mutant copy of a miter: its read data are free and equal in both,
// and the copies' requests must be equal
module miter_macro_port #(
  parameter int ADDRESS_BITS = 9
) (
  input logic                    gold_csb,
  input logic                    gold_web,
  input logic [3:0]              gold_wmask,
  input logic [ADDRESS_BITS-1:0] gold_addr,
  input logic [31:0]             gold_din,
  input logic [31:0]             gold_dout,
  input logic                    mutant_csb,
  input logic                    mutant_web,
  input logic [3:0]              mutant_wmask,
  input logic [ADDRESS_BITS-1:0] mutant_addr,
  input logic [31:0]             mutant_din,
  input logic [31:0]             mutant_dout
);

  always_comb begin
    assume (mutant_dout == gold_dout);

    assert (mutant_csb == gold_csb);
    if (!gold_csb) begin
      assert (mutant_web == gold_web);
      assert (mutant_addr == gold_addr);
    end
    if (!gold_csb && !gold_web) begin
      assert (mutant_wmask == gold_wmask);
      assert (mutant_din == gold_din);
    end
  end

endmodule
