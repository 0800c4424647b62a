// Cluster under test

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  `include "vmul_issue_ports.svh"
  logic                   wb_valid;
  logic [4:0]             wb_tag;
  logic                   wb_err;
  logic [BUS_BITS-1:0]    wb_data;
  `include "vmul_apb_ports.svh"
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  vmul_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .iss_valid(iss_valid),
    .iss_op(iss_op),
    .iss_fwd_en(iss_fwd_en),
    .opnd_a(opnd_a),
    .opnd_b(opnd_b),
    .opnd_c(opnd_c),
    .wb_valid(wb_valid),
    .wb_tag(wb_tag),
    .wb_err(wb_err),
    .wb_data(wb_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
