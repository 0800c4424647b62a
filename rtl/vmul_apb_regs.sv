// APB register block

module vmul_apb_regs
  import vmul_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_reset_n,
  input  logic        ack,
  input  logic [31:0] return_data,
  input  logic        return_flag,
  output logic        request,
  output logic        request_access,
  output logic        request_write,
  output logic [2:0]  request_word,
  output logic [2:0]  request_clear,
  output logic        ctrl_cg_force
);

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_CLEAR,
    HS_SETTLE,
    HS_ACCESS
  } handshake_t;

  localparam logic [31:0] ID_VALUE = {ID_CODE, ID_REVISION, 8'(ACC_ENTRIES)};
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0100;

  handshake_t  state;
  logic        ack_seen;
  logic        core_reset_seen_n;
  logic        core_in_reset;
  logic        setup;
  logic        finish;
  logic [9:0]  word;
  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_op_count;
  logic        is_err_count;
  logic        mapped;
  logic        needs_core;
  logic        raise_clear;
  logic        raise_access;
  logic        cleared;
  logic        waiting;
  logic        pending_write;
  logic [2:0]  pending_word;
  logic [2:0]  pending_clear;
  logic [31:0] immediate_data;

  // Synchronize the core side
  vmul_sync u_ack_sync (
    .clk     (pclk),
    .async_in(ack),
    .sync_out(ack_seen)
  );

  vmul_sync u_core_reset_sync (
    .clk     (pclk),
    .async_in(core_reset_n),
    .sync_out(core_reset_seen_n)
  );

  assign core_in_reset = ~core_reset_seen_n;

  // Decode the transfer
  assign setup = apb_psel & ~apb_penable;
  assign finish = apb_psel & apb_penable & apb_pready;
  assign word = apb_paddr[11:2];
  assign is_id = word == ADDR_ID[11:2];
  assign is_ctrl = word == ADDR_CTRL[11:2];
  assign is_status = word == ADDR_STATUS[11:2];
  assign is_op_count = word == ADDR_OP_COUNT[11:2];
  assign is_err_count = word == ADDR_ERR_COUNT[11:2];
  assign mapped = is_id | is_ctrl | is_status | is_op_count | is_err_count;
  assign needs_core = is_status | ((is_op_count | is_err_count) & ~apb_pwrite);

  // Start a handshake once the last acknowledge has fallen
  assign raise_clear = state == HS_IDLE && waiting && !core_in_reset && !ack_seen;
  assign raise_access = state == HS_SETTLE && waiting && cleared && !core_in_reset && !ack_seen;

  always_comb begin
    immediate_data = '0;
    if (!apb_pwrite && is_id)
      immediate_data = ID_VALUE;
    else if (!apb_pwrite && is_ctrl)
      immediate_data = {31'b0, ctrl_cg_force};
  end

  // Answer transfers and run the handshakes
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      waiting <= 1'b0;
      cleared <= 1'b0;
      state <= HS_IDLE;
      request <= 1'b0;
      ctrl_cg_force <= 1'b0;
    end else begin
      // Drop the answer after its access cycle
      if (finish) begin
        apb_prdata <= '0;
        apb_pready <= 1'b0;
        apb_pslverr <= 1'b0;
      end

      // Answer at once, or wait for the core domain
      if (setup) begin
        if (!mapped) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (!needs_core) begin
          apb_pready <= 1'b1;
          apb_prdata <= immediate_data;
        end else if (core_in_reset) begin
          apb_pready <= 1'b1;
          if (is_status && !apb_pwrite)
            apb_prdata <= STATUS_IN_RESET;
          else
            apb_pslverr <= 1'b1;
        end else begin
          waiting <= 1'b1;
        end
      end

      // Finish a waiting transfer
      if (waiting && core_in_reset) begin
        waiting <= 1'b0;
        cleared <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (waiting && state == HS_ACCESS && ack_seen) begin
        waiting <= 1'b0;
        cleared <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= return_flag;
        apb_prdata <= return_flag ? '0 : return_data;
      end

      // Write CTRL as the transfer completes
      if (finish && apb_pwrite && is_ctrl)
        ctrl_cg_force <= apb_pwdata[0];

      // Step the handshakes
      // A handshake that loses its transfer to a core reset still runs to
      // the end, so that a late acknowledge is never taken for a new one.
      // The next transfer then starts again with its own clear.
      case (state)
        HS_IDLE: begin
          if (raise_clear) begin
            request <= 1'b1;
            cleared <= 1'b1;
            state <= HS_CLEAR;
          end
        end
        HS_CLEAR: begin
          if (ack_seen) begin
            request <= 1'b0;
            state <= HS_SETTLE;
          end
        end
        HS_SETTLE: begin
          if (raise_access) begin
            request <= 1'b1;
            state <= HS_ACCESS;
          end else if (!ack_seen) begin
            state <= HS_IDLE;
          end
        end
        default: begin
          if (ack_seen) begin
            request <= 1'b0;
            state <= HS_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the transfer for the core domain
  always_ff @(posedge pclk) begin
    if (setup) begin
      pending_write <= apb_pwrite;
      pending_word <= apb_paddr[4:2];
      pending_clear <= apb_pwdata[2:0];
    end
  end

  // Change the request fields only while the request is low
  always_ff @(posedge pclk) begin
    if (raise_clear) begin
      request_access <= 1'b0;
    end else if (raise_access) begin
      request_access <= 1'b1;
      request_write <= pending_write;
      request_word <= pending_word;
      request_clear <= pending_clear;
    end
  end

endmodule
