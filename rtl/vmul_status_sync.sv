// Core side of the status registers

module vmul_status_sync
  import vmul_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        op_event,
  input  logic        err_event,
  input  logic        hazard_event,
  input  logic        layout_event,
  input  logic        illegal_event,
  input  logic        request,
  input  logic        request_access,
  input  logic        request_write,
  input  logic [2:0]  request_word,
  input  logic [2:0]  request_clear,
  input  logic        ctrl_cg_force,
  output logic        ack,
  output logic [31:0] return_data,
  output logic        return_flag,
  output logic        cg_force
);

  logic        request_seen;
  logic        cg_force_seen;
  logic        take;
  logic        take_clear;
  logic        take_access;
  logic        reset_flag;
  logic [2:0]  status_flags;
  logic [2:0]  status_clear;
  logic [31:0] op_count;
  logic [31:0] err_count;
  logic [31:0] read_value;

  // Synchronize the pclk side
  vmul_sync u_request_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_seen)
  );

  vmul_sync u_cg_force_sync (
    .clk     (clk),
    .async_in(ctrl_cg_force),
    .sync_out(cg_force_seen)
  );

  // Register the clock-gate override
  always_ff @(posedge clk) begin
    if (!reset_n)
      cg_force <= 1'b0;
    else
      cg_force <= cg_force_seen;
  end

  // Follow the request
  // The acknowledge is left out of the core reset, so that a short reset
  // in mid-handshake neither repeats the flag clear nor drops the handshake.
  always_ff @(posedge clk) begin
    ack <= request_seen;
  end

  assign take = request_seen & ~ack;
  assign take_clear = take & ~request_access;
  assign take_access = take & request_access;

  // Record any core reset
  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_flag <= 1'b1;
    else if (take_clear)
      reset_flag <= 1'b0;
  end

  // Keep the sticky flags, a set winning over its clear
  assign status_clear = (take_access && request_write && request_word == ADDR_STATUS[4:2] && !reset_flag)
                      ? request_clear : '0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      status_flags <= '0;
    else
      status_flags <= (status_flags & ~status_clear) | {illegal_event, layout_event, hazard_event};
  end

  // Count operations and errors
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_count <= '0;
      err_count <= '0;
    end else begin
      op_count <= op_count + 32'(op_event);
      err_count <= err_count + 32'(err_event);
    end
  end

  // Capture the answer with the flag
  always_comb begin
    case (request_word)
      ADDR_STATUS[4:2]: read_value = {29'b0, status_flags};
      ADDR_OP_COUNT[4:2]: read_value = op_count;
      ADDR_ERR_COUNT[4:2]: read_value = err_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (take_access) begin
      return_flag <= reset_flag;
      return_data <= read_value;
    end
  end

endmodule
