// ===========================================================================
// wdu_register_port.sv
// Register handshake and its crossing into the core clock
// ===========================================================================

module wdu_register_port (
  // ---- Configuration clock side -------------------------------------------
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // ---- Core clock side ----------------------------------------------------
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT,
    CHECK,
    ACKNOWLEDGE
  } state_t;

  state_t     state;
  logic       request_pin;
  logic       link_request;
  logic       link_up;
  logic [2:0] link_timer;
  logic       link_acknowledge;
  logic       acknowledge_seen;
  logic       link_live;
  logic       request_toggle;
  logic       done_toggle;
  logic       done_sync;
  logic       done_seen;
  logic       core_running;
  logic [1:0] down_count;

  logic       link_seen;
  logic       request_sync;
  logic       request_late;
  logic       request_seen;
  logic [1:0] settle;
  logic       settled;
  logic       seen_low;
  logic       issue;

  // =========================================================================
  // Configuration clock side
  // =========================================================================

  // ---- Synchronizers ------------------------------------------------------
  wdu_sync u_acknowledge_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (link_acknowledge),
    .q     (acknowledge_seen)
  );

  wdu_sync u_done_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (done_toggle),
    .q     (done_sync)
  );

  wdu_sync u_core_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (rst_n),
    .q     (core_running)
  );

  // ---- Link ---------------------------------------------------------------
  // The link is a level handshake that each side drops when it sees the
  // other side down, so that a reset of either side, however short, clears
  // the toggles on both sides before the next access. A raise that is not
  // answered within eight cycles is retried, because the core may have
  // missed the low phase while it was itself in reset.
  assign link_live = link_up && acknowledge_seen;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      link_request <= 1'b0;
      link_up      <= 1'b0;
      link_timer   <= '0;
    end else if (link_up) begin
      if (!acknowledge_seen) begin
        link_request <= 1'b0;
        link_up      <= 1'b0;
      end
    end else if (link_request) begin
      link_timer <= link_timer + 1'b1;
      if (acknowledge_seen) begin
        link_up <= 1'b1;
      end else if (link_timer == '1) begin
        link_request <= 1'b0;
      end
    end else if (!acknowledge_seen && !request_toggle && !done_seen) begin
      link_request <= 1'b1;
      link_timer   <= '0;
    end
  end

  // ---- Access -------------------------------------------------------------
  // An access that finds the core in reset for four cycles is answered
  // with zero. The wait lets an access just after the core reset is
  // released see the release and be served.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_pin    <= 1'b0;
      state          <= IDLE;
      request_toggle <= 1'b0;
      done_seen      <= 1'b0;
      down_count     <= '0;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      request_pin <= reg_req;

      if (!link_up) begin
        request_toggle <= 1'b0;
        done_seen      <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (request_pin) begin
            state      <= START;
            down_count <= '0;
          end
        end

        START: begin
          if (link_live) begin
            request_toggle <= !request_toggle;
            state          <= WAIT;
          end else if (core_running) begin
            down_count <= '0;
          end else if (down_count == '1) begin
            reg_rdata <= '0;
            reg_ack   <= 1'b1;
            state     <= ACKNOWLEDGE;
          end else begin
            down_count <= down_count + 1'b1;
          end
        end

        WAIT: begin
          if (!link_live) begin
            reg_rdata <= '0;
            reg_ack   <= 1'b1;
            state     <= ACKNOWLEDGE;
          end else if (done_sync != done_seen) begin
            done_seen <= done_sync;
            state     <= CHECK;
          end
        end

        // A core reset drops the acknowledge and the done toggle together.
        // The extra cycle lets the acknowledge be seen before the read data
        // is taken, so that a done toggle cleared by reset returns zero.
        CHECK: begin
          reg_rdata <= (link_live && !access_write) ? read_data : '0;
          reg_ack   <= 1'b1;
          state     <= ACKNOWLEDGE;
        end

        ACKNOWLEDGE: begin
          if (!request_pin) begin
            reg_ack <= 1'b0;
            state   <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---- Command ------------------------------------------------------------
  // The command is held from the start of an access until its toggle has
  // been answered, so the core samples it without a synchronizer.
  always_ff @(posedge cfg_clk) begin
    if (state == IDLE && request_pin) begin
      access_write      <= reg_we;
      access_address    <= reg_addr;
      access_write_data <= reg_wdata;
    end
  end

  // =========================================================================
  // Core clock side
  // =========================================================================

  // ---- Synchronizers ------------------------------------------------------
  wdu_sync u_link_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_request),
    .q     (link_seen)
  );

  wdu_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // ---- Link and request ---------------------------------------------------
  // The request toggle passes one more flop than the link level. A reset of
  // the configuration side changes both at one edge, and the link is then
  // seen low no later than the toggle, so the change is never taken for a
  // request. The synchronizers are trusted only after they have settled.
  assign settled = settle == '1;
  assign issue   = link_acknowledge && link_seen && request_late != request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle           <= '0;
      seen_low         <= 1'b0;
      link_acknowledge <= 1'b0;
      request_late     <= 1'b0;
      request_seen     <= 1'b0;
      done_toggle      <= 1'b0;
      access_valid     <= 1'b0;
    end else begin
      request_late <= request_sync;
      access_valid <= issue;

      if (!settled) begin
        settle <= settle + 1'b1;
      end

      if (!link_acknowledge) begin
        request_seen <= 1'b0;
        done_toggle  <= 1'b0;
        if (settled && !link_seen) begin
          seen_low <= 1'b1;
        end
        if (settled && seen_low && link_seen && !request_late) begin
          link_acknowledge <= 1'b1;
          seen_low         <= 1'b0;
        end
      end else begin
        if (!link_seen) begin
          link_acknowledge <= 1'b0;
        end
        if (issue) begin
          request_seen <= request_late;
        end
        if (access_valid) begin
          done_toggle <= !done_toggle;
        end
      end
    end
  end

endmodule
