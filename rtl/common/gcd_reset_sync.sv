// Reset synchronizer: the raw active-low reset feeds two flops whose output
// is the domain's synchronous reset. No ASAP7 scan flop has an asynchronous
// reset, so assertion also takes two edges of the domain clock.
module gcd_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_raw;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule
