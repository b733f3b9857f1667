// ===========================================================================
// wdu_register_file.sv
// Core-clock configuration and status registers
// ===========================================================================

module wdu_register_file
  import wdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // ---- Access from the register port --------------------------------------
  input  logic                      access_valid,
  input  logic                      access_write,
  input  logic [15:0]               access_address,
  input  logic [31:0]               access_write_data,
  output logic [31:0]               read_data,

  // ---- Status events ------------------------------------------------------
  input  logic [7:0]                parity_error,
  input  logic [7:0]                range_error,
  input  logic [1:0]                abort_event,

  // ---- Counters -----------------------------------------------------------
  input  logic [1:0][31:0]          frames_eye,
  input  logic [7:0][31:0]          cycles,

  // ---- Frame starts -------------------------------------------------------
  input  logic                      frame_rows_lock,

  // ---- Configuration ------------------------------------------------------
  output logic [FRAME_ROW_BITS-1:0] frame_rows,
  output logic [31:0]               watchdog_limit
);

  // ---- Addresses and reset values -----------------------------------------
  localparam logic [15:0] ADDRESS_ID          = 16'h0000;
  localparam logic [15:0] ADDRESS_FRAME_ROWS  = 16'h0004;
  localparam logic [15:0] ADDRESS_WATCHDOG    = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS      = 16'h000C;
  localparam logic [15:0] ADDRESS_FRAMES_EYE0 = 16'h0010;
  localparam logic [15:0] ADDRESS_FRAMES_EYE1 = 16'h0014;
  localparam logic [15:0] ADDRESS_CYCLES      = 16'h0020;

  localparam logic [31:0]               BLOCK_ID         = 32'h5744_0101;
  localparam logic [FRAME_ROW_BITS-1:0] RESET_FRAME_ROWS = FRAME_ROW_BITS'(3840);
  localparam logic [31:0]               RESET_WATCHDOG   = 32'h0010_0000;

  logic [7:0]  parity_seen;
  logic [7:0]  range_seen;
  logic [17:0] status;
  logic [17:0] status_set;
  logic [17:0] status_clear;
  logic        write_enable;
  logic        write_frame_rows;
  logic        write_watchdog;
  logic        write_status;
  logic        cycles_address;
  logic [31:0] read_value;

  // ---- Event registers ----------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_seen <= '0;
      range_seen  <= '0;
    end else begin
      parity_seen <= parity_error;
      range_seen  <= range_error;
    end
  end

  // ---- Writes -------------------------------------------------------------
  assign write_enable     = access_valid && access_write;
  // FRAME_ROWS is locked from the first camera frame start after a core
  // reset, so that writers and readers of the rings keep one height. A
  // locked write is acknowledged and ignored.
  assign write_frame_rows = write_enable && access_address == ADDRESS_FRAME_ROWS && !frame_rows_lock;
  assign write_watchdog   = write_enable && access_address == ADDRESS_WATCHDOG;
  assign write_status     = write_enable && access_address == ADDRESS_STATUS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_rows     <= RESET_FRAME_ROWS;
      watchdog_limit <= RESET_WATCHDOG;
    end else begin
      if (write_frame_rows) begin
        frame_rows <= access_write_data[FRAME_ROW_BITS-1:0];
      end
      if (write_watchdog) begin
        watchdog_limit <= access_write_data;
      end
    end
  end

  // ---- Status, write one to clear -----------------------------------------
  // An event in the cycle of a clearing write stays set.
  assign status_set   = {abort_event, range_seen, parity_seen};
  assign status_clear = write_status ? access_write_data[17:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // ---- Reads --------------------------------------------------------------
  assign cycles_address = access_address[15:5] == ADDRESS_CYCLES[15:5]
                       && access_address[1:0] == 2'b00;

  always_comb begin
    read_value = '0;
    case (access_address)
      ADDRESS_ID:          read_value = BLOCK_ID;
      ADDRESS_FRAME_ROWS:  read_value = 32'(frame_rows);
      ADDRESS_WATCHDOG:    read_value = watchdog_limit;
      ADDRESS_STATUS:      read_value = 32'(status);
      ADDRESS_FRAMES_EYE0: read_value = frames_eye[0];
      ADDRESS_FRAMES_EYE1: read_value = frames_eye[1];
      default: begin
        if (cycles_address) begin
          read_value = cycles[access_address[4:2]];
        end
      end
    endcase
  end

  // The hold register has no reset, so that a core reset during the
  // configuration side's capture cannot tear a read.
  always_ff @(posedge clk) begin
    if (access_valid && !access_write) begin
      read_data <= read_value;
    end
  end

endmodule
