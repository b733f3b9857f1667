// ===========================================================================
// wdu_reset_sync.sv
// Reset synchronizer, asynchronous assertion
// ===========================================================================

module wdu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic first;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first      <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      first      <= 1'b1;
      rst_sync_n <= first;
    end
  end

endmodule
