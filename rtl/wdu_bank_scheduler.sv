// ===========================================================================
// wdu_bank_scheduler.sv
// Gathers and writes onto the eight raw macros
// ===========================================================================

module wdu_bank_scheduler
  import wdu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,

  // ---- Gather request -------------------------------------------------------
  input  logic                                     gather_start,
  input  logic [ROW_BANKS-1:0]                     first_read,
  input  logic [ROW_BANKS-1:0][1:0]                first_slot,
  input  logic [ROW_BANKS-1:0]                     second_read,
  input  logic [ROW_BANKS-1:0][1:0]                second_slot,
  input  logic [5:0]                               even_word,
  input  logic [5:0]                               odd_word,
  output logic                                     gather_busy,

  // ---- Write from the packer ------------------------------------------------
  input  logic                                     write_valid,
  input  logic [WORD_BITS-1:0]                     write_data,
  input  logic [1:0]                               write_slot,
  input  logic [1:0]                               write_bank,
  input  logic [6:0]                               write_word,
  output logic                                     write_pop,

  // ---- Read words and their addresses ---------------------------------------
  output logic [ROW_BANKS-1:0][1:0][WORD_BITS-1:0] read_data,
  output logic [ROW_BANKS-1:0]                     read_valid,
  output logic [ROW_BANKS-1:0][1:0]                read_slot,
  output logic [5:0]                               read_even_word,
  output logic [5:0]                               read_odd_word
);

  // ---- Second macro cycle of a gather ---------------------------------------
  logic                      second_pending;
  logic [ROW_BANKS-1:0]      second_read_held;
  logic [ROW_BANKS-1:0][1:0] second_slot_held;
  logic [ROW_BANKS-1:0]      next_read;
  logic [ROW_BANKS-1:0][1:0] next_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= gather_start;
    end
  end

  always_ff @(posedge clk) begin
    if (gather_start) begin
      second_read_held <= second_read;
      second_slot_held <= second_slot;
    end
  end

  assign gather_busy = second_pending;
  assign next_read   = gather_start ? first_read : (second_pending ? second_read_held : '0);
  assign next_slot   = gather_start ? first_slot : second_slot_held;

  // ---- Request register, one copy at each end of the macro columns ----------
  // The even macros take their pins from one copy and the odd macros from
  // the other.
  logic [1:0][ROW_BANKS-1:0]      request_read;
  logic [1:0][ROW_BANKS-1:0][1:0] request_slot;
  logic [1:0][5:0]                request_word;

  wdu_ring_request_copy u_request_even (
    .clk       (clk),
    .rst       (rst),
    .next_read (next_read),
    .next_slot (next_slot),
    .word_load (gather_start),
    .next_word (even_word),
    .read      (request_read[0]),
    .slot      (request_slot[0]),
    .word      (request_word[0])
  );

  wdu_ring_request_copy u_request_odd (
    .clk       (clk),
    .rst       (rst),
    .next_read (next_read),
    .next_slot (next_slot),
    .word_load (gather_start),
    .next_word (odd_word),
    .read      (request_read[1]),
    .slot      (request_slot[1]),
    .word      (request_word[1])
  );

  // ---- Macro pins -----------------------------------------------------------
  logic [ROW_BANKS-1:0][1:0]                     macro_enable;
  logic [ROW_BANKS-1:0][1:0]                     macro_write;
  logic [ROW_BANKS-1:0][1:0][RING_ADDR_BITS-1:0] macro_address;

  always_comb begin
    for (int b = 0; b < ROW_BANKS; b++) begin
      for (int e = 0; e < 2; e++) begin
        macro_write[b][e]   = write_valid && !request_read[e][b]
                              && (write_bank == 2'(b)) && (write_word[0] == 1'(e));
        macro_enable[b][e]  = request_read[e][b] || macro_write[b][e];
        macro_address[b][e] = request_read[e][b] ? {request_slot[e][b], request_word[e]}
                                                 : {write_slot, write_word[6:1]};
      end
    end
  end

  assign write_pop = |macro_write;

  // ---- Macros ---------------------------------------------------------------
  wdu_sram_256x128 u_ring_bank0_even (
    .clk        (clk),
    .enable     (macro_enable[0][0]),
    .write      (macro_write[0][0]),
    .address    (macro_address[0][0]),
    .write_data (write_data),
    .read_data  (read_data[0][0])
  );

  wdu_sram_256x128 u_ring_bank0_odd (
    .clk        (clk),
    .enable     (macro_enable[0][1]),
    .write      (macro_write[0][1]),
    .address    (macro_address[0][1]),
    .write_data (write_data),
    .read_data  (read_data[0][1])
  );

  wdu_sram_256x128 u_ring_bank1_even (
    .clk        (clk),
    .enable     (macro_enable[1][0]),
    .write      (macro_write[1][0]),
    .address    (macro_address[1][0]),
    .write_data (write_data),
    .read_data  (read_data[1][0])
  );

  wdu_sram_256x128 u_ring_bank1_odd (
    .clk        (clk),
    .enable     (macro_enable[1][1]),
    .write      (macro_write[1][1]),
    .address    (macro_address[1][1]),
    .write_data (write_data),
    .read_data  (read_data[1][1])
  );

  wdu_sram_256x128 u_ring_bank2_even (
    .clk        (clk),
    .enable     (macro_enable[2][0]),
    .write      (macro_write[2][0]),
    .address    (macro_address[2][0]),
    .write_data (write_data),
    .read_data  (read_data[2][0])
  );

  wdu_sram_256x128 u_ring_bank2_odd (
    .clk        (clk),
    .enable     (macro_enable[2][1]),
    .write      (macro_write[2][1]),
    .address    (macro_address[2][1]),
    .write_data (write_data),
    .read_data  (read_data[2][1])
  );

  wdu_sram_256x128 u_ring_bank3_even (
    .clk        (clk),
    .enable     (macro_enable[3][0]),
    .write      (macro_write[3][0]),
    .address    (macro_address[3][0]),
    .write_data (write_data),
    .read_data  (read_data[3][0])
  );

  wdu_sram_256x128 u_ring_bank3_odd (
    .clk        (clk),
    .enable     (macro_enable[3][1]),
    .write      (macro_write[3][1]),
    .address    (macro_address[3][1]),
    .write_data (write_data),
    .read_data  (read_data[3][1])
  );

  // ---- Address of the words on the macro outputs ----------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= request_read[0];
    end
  end

  always_ff @(posedge clk) begin
    read_slot      <= request_slot[0];
    read_even_word <= request_word[0];
    read_odd_word  <= request_word[1];
  end

endmodule
