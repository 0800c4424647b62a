// Reduction and writeback smoke test

`timescale 1ns/1ps

module top_smoke_reduce_tb;

  import vmul_pkg::*;

  localparam real CLK_HALF = 0.4715;
  localparam int CYCLES = 3000;

  logic                 clk = 1'b0;
  logic                 reset_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 cg_force = 1'b0;
  logic [BUS_BITS-1:0]  tile_results = '0;
  logic                 reduce_valid = 1'b0;
  logic                 reduce_red = 1'b0;
  layout_t              reduce_layout = LAYOUT_L128;
  logic                 result_valid = 1'b0;
  logic [4:0]           result_tag = '0;
  logic                 result_err = 1'b0;
  logic                 result_red = 1'b0;
  layout_t              result_layout = LAYOUT_L128;
  logic [BUS_BITS-1:0]  reduce_lanes;
  logic [LANE_BITS-1:0] reduce_sum;
  logic                 wb_valid;
  logic [4:0]           wb_tag;
  logic                 wb_err;
  logic [BUS_BITS-1:0]  wb_data;

  always #(CLK_HALF * 1ns) clk = ~clk;

  vmul_reduce u_reduce (.*);
  vmul_writeback u_writeback (.*);

  typedef struct {
    logic                valid;
    logic [4:0]          tag;
    logic                err;
    logic [BUS_BITS-1:0] data;
  } writeback_t;

  writeback_t  in_red;
  writeback_t  in_result;
  writeback_t  due;
  int unsigned failures;
  int unsigned reductions;
  int unsigned results;

  // Sum the lanes element by element
  function automatic logic [BUS_BITS-1:0] expected_data(logic [BUS_BITS-1:0] lanes, logic red, layout_t layout);
    logic [BUS_BITS-1:0] data;
    logic [63:0]         total;
    int unsigned         width;
    if (!red)
      return lanes;
    width = 64 >> layout;
    data = '0;
    for (int e = 0; e < 64 / width; e++) begin
      total = '0;
      for (int k = 0; k < LANES; k++)
        total = total + (lanes[k*64 +: 64] >> (e * width));
      total = total & ((64'd1 << width) - 64'd1);
      data[63:0] = data[63:0] | (total << (e * width));
    end
    return data;
  endfunction

  function automatic logic [BUS_BITS-1:0] random_lanes();
    logic [BUS_BITS-1:0] bus;
    for (int i = 0; i < BUS_BITS / 32; i++) begin
      case ($urandom_range(0, 3))
        0: bus[i*32 +: 32] = '1;
        1: bus[i*32 +: 32] = 32'h8080_8080;
        default: bus[i*32 +: 32] = $urandom;
      endcase
    end
    return bus;
  endfunction

  initial begin
    logic                red;
    logic [1:0]          layout;
    logic                valid;
    in_red = '{valid: 1'b0, tag: '0, err: 1'b0, data: '0};
    in_result = in_red;
    due = in_red;

    $display("top_smoke_reduce: reset");
    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    $display("top_smoke_reduce: %0d random cycles", CYCLES);
    for (int i = 0; i < CYCLES; i++) begin
      @(negedge clk);

      // Check the writeback of the word driven two cycles ago
      due = in_result;
      if (wb_valid !== due.valid || wb_tag !== due.tag || wb_err !== due.err || wb_data !== due.data) begin
        failures++;
        if (failures <= 10)
          $display("top_smoke_reduce: cycle %0d got %b %0d %b %h, want %b %0d %b %h", i,
                   wb_valid, wb_tag, wb_err, wb_data, due.valid, due.tag, due.err, due.data);
      end

      // Move cycle 7 to cycle 8 and start a new one
      in_result = in_red;
      result_valid = in_red.valid;
      result_tag = in_red.tag;
      result_err = in_red.err;
      result_red = reduce_red;
      result_layout = reduce_layout;
      valid = $urandom_range(0, 3) != 0;
      red = $urandom_range(0, 1);
      layout = 2'($urandom);
      cg_force = (i > CYCLES / 2);
      tile_results = random_lanes();
      reduce_valid = valid;
      reduce_red = red;
      reduce_layout = layout_t'(layout);
      in_red.valid = valid;
      in_red.tag = valid ? 5'($urandom) : '0;
      in_red.err = valid & $urandom_range(0, 1);
      in_red.data = valid ? expected_data(tile_results, red, layout_t'(layout)) : '0;
      reductions += valid & red;
      results += valid;
    end

    $display("top_smoke_reduce: %0d results, %0d reductions", results, reductions);
    if (failures != 0)
      $fatal(1, "top_smoke_reduce: FAIL, %0d mismatches", failures);
    $display("top_smoke_reduce: PASS");
    $finish;
  end

  initial begin
    #(100us);
    $fatal(1, "top_smoke_reduce: FAIL, watchdog");
  end

endmodule
