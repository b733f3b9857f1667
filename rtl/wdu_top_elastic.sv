// ===========================================================================
// wdu_top_elastic.sv
// Elastic buffer with registered outputs
// ===========================================================================

module wdu_top_elastic #(
  parameter int WIDTH   = 32,
  parameter int ENTRIES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  // ---- Upstream -----------------------------------------------------------
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // ---- Downstream ---------------------------------------------------------
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic push;

  assign push = in_valid && in_ready;

  if (ENTRIES == 1) begin : g_single

    // A single entry takes a new word every other cycle at most, since
    // its ready is registered.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        in_ready  <= 1'b0;
      end else begin
        out_valid <= push || (out_valid && !out_ready);
        in_ready  <= !push && !(out_valid && !out_ready);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        out_data <= in_data;
      end
    end

  end else begin : g_double

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             main_free;

    assign main_free = !out_valid || out_ready;

    // ---- Control ----------------------------------------------------------
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid  <= 1'b0;
        skid_valid <= 1'b0;
        in_ready   <= 1'b0;
      end else if (main_free) begin
        out_valid  <= skid_valid || push;
        skid_valid <= 1'b0;
        in_ready   <= 1'b1;
      end else if (push) begin
        skid_valid <= 1'b1;
        in_ready   <= 1'b0;
      end
    end

    // ---- Payload ----------------------------------------------------------
    always_ff @(posedge clk) begin
      if (main_free) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
      if (in_ready) begin
        skid_data <= in_data;
      end
    end

  end

endmodule
