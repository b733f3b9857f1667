// ===========================================================================
// wdu_ring_request_copy.sv
// One copy of the gather request register
// ===========================================================================

module wdu_ring_request_copy
  import wdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic [ROW_BANKS-1:0]      next_read,
  input  logic [ROW_BANKS-1:0][1:0] next_slot,
  input  logic                      word_load,
  input  logic [5:0]                next_word,

  output logic [ROW_BANKS-1:0]      read,
  output logic [ROW_BANKS-1:0][1:0] slot,
  output logic [5:0]                word
);

  always_ff @(posedge clk) begin
    if (rst) begin
      read <= '0;
    end else begin
      read <= next_read;
    end
  end

  always_ff @(posedge clk) begin
    slot <= next_slot;
    if (word_load) begin
      word <= next_word;
    end
  end

endmodule
