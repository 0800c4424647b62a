// Cluster testbench APB master and register checks

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    int waits;
    realtime setup_edge;
    realtime ended;
    logic [2:0] flags_start;
    logic [2:0] flags_end;
    logic [31:0] ops_start;
    logic [31:0] ops_end;
    logic [31:0] errs_start;
    logic [31:0] errs_end;
  } apb_result_t;

  // How a transfer to a core-domain register may end
  typedef enum int {
    CLASS_AUTO,
    CLASS_NORMAL,
    CLASS_IN_RESET,
    CLASS_UNSURE,
    CLASS_RESET_DURING
  } transfer_class_t;

  typedef enum int {
    REQUEST_TRANSFER,
    REQUEST_PRESETN
  } request_kind_t;

  typedef struct {
    request_kind_t kind;
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    transfer_class_t forced;
    bit check_value;
    logic [31:0] value;
    int low_cycles;
  } apb_request_t;

  apb_request_t apb_queue[$];
  int apb_requested = 0;
  int apb_done = 0;
  apb_result_t apb_last;
  bit apb_in_access = 1'b0;
  bit ctrl_model = 1'b0;
  int apb_transfers = 0;

  // Queue a request and wait for the server to finish it
  task automatic apb_call(input apb_request_t request, output apb_result_t result);
    int ticket;
    apb_queue.push_back(request);
    apb_requested++;
    ticket = apb_requested;
    wait (apb_done >= ticket);
    result = apb_last;
  endtask

  function automatic transfer_class_t reset_class(realtime started);
    if (rst_n && last_rst_rise + RESET_SETTLE_NS <= started)
      return CLASS_NORMAL;
    if (!rst_n && last_rst_fall + RESET_SEEN_NS <= started)
      return CLASS_IN_RESET;
    return CLASS_UNSURE;
  endfunction

  function automatic string transfer_text(apb_result_t r);
    return $sformatf("%s 0x%03h (data %h, pslverr %b, %0d waits)", r.write ? "write" : "read", r.address,
                     r.write ? r.wdata : r.rdata, r.error, r.waits);
  endfunction

  // Transfers that stay in the APB domain
  task automatic judge_local(apb_result_t r, bit error, logic [31:0] rdata);
    if (r.waits != 0)
      fail($sformatf("%s: expected no wait states", transfer_text(r)));
    if (r.error !== error)
      fail($sformatf("%s: expected pslverr %b", transfer_text(r), error));
    if (!r.write && r.rdata !== rdata)
      fail($sformatf("%s: expected read data %h", transfer_text(r), rdata));
  endtask

  // Read data of a core-domain register within what the model held over the transfer
  task automatic judge_core_data(apb_result_t r);
    int register;
    register = int'(r.address[11:2]);
    if (r.write)
      return;
    case (register)
      2: begin
        if (r.rdata[31:3] !== '0 || (r.flags_start & ~r.rdata[2:0]) != 0 || (r.rdata[2:0] & ~r.flags_end) != 0)
          fail($sformatf("%s: expected STATUS flags between %b and %b", transfer_text(r), r.flags_start,
                         r.flags_end));
      end
      3: begin
        if (r.rdata < r.ops_start || r.rdata > r.ops_end)
          fail($sformatf("%s: expected OP_COUNT between %0d and %0d", transfer_text(r), r.ops_start, r.ops_end));
      end
      default: begin
        if (r.rdata < r.errs_start || r.rdata > r.errs_end)
          fail($sformatf("%s: expected ERR_COUNT between %0d and %0d", transfer_text(r), r.errs_start,
                         r.errs_end));
      end
    endcase
  endtask

  // Transfers that cross into the core domain
  task automatic judge_core(apb_result_t r, transfer_class_t forced);
    transfer_class_t kind;
    bit status_read;
    status_read = !r.write && r.address[11:2] == 10'd2;
    kind = (forced == CLASS_AUTO) ? reset_class(r.setup_edge) : forced;
    if (r.waits >= MAX_WAITS)
      fail($sformatf("%s: 32 or more wait states", transfer_text(r)));
    if (r.error && r.rdata !== '0)
      fail($sformatf("%s: read data with pslverr must be zero", transfer_text(r)));
    case (kind)
      CLASS_NORMAL: begin
        if (r.error)
          fail($sformatf("%s: expected OKAY, no core reset near the transfer", transfer_text(r)));
        else if (r.waits == 0)
          fail($sformatf("%s: a core register needs wait states", transfer_text(r)));
        else begin
          judge_core_data(r);
          if (r.write)
            model_flags = model_flags & ~r.wdata[2:0];
        end
      end
      CLASS_IN_RESET: begin
        if (r.waits != 0)
          fail($sformatf("%s: expected no wait states while the core is in reset", transfer_text(r)));
        if (status_read) begin
          if (r.error || r.rdata !== CORE_RESET_BIT)
            fail($sformatf("%s: expected OKAY with CORE_RESET alone while the core is in reset", transfer_text(r)));
        end else if (!r.error) begin
          fail($sformatf("%s: expected pslverr while the core is in reset", transfer_text(r)));
        end
      end
      CLASS_RESET_DURING: begin
        if (!r.error)
          fail($sformatf("%s: expected pslverr after a core reset during the transfer", transfer_text(r)));
      end
      default: begin
        if (!r.error && r.waits == 0 && !(status_read && r.rdata === CORE_RESET_BIT))
          fail($sformatf("%s: only a STATUS read in reset completes at once", transfer_text(r)));
        if (!r.error && r.waits != 0 && r.rdata[8] !== 1'b0)
          fail($sformatf("%s: CORE_RESET set after a handshake", transfer_text(r)));
      end
    endcase
  endtask

  task automatic apb_judge(apb_result_t r, transfer_class_t forced);
    case (int'(r.address[11:2]))
      0: judge_local(r, 1'b0, ID_VALUE);
      1: begin
        judge_local(r, 1'b0, {31'b0, ctrl_model});
        if (r.write && !r.error) begin
          ctrl_model = r.wdata[0];
          override_changed(1'b1);
        end
      end
      2: judge_core(r, forced);
      3, 4: begin
        if (r.write)
          judge_local(r, 1'b0, '0);
        else
          judge_core(r, forced);
      end
      default: judge_local(r, 1'b1, '0);
    endcase
  endtask

  task automatic apb_read(input logic [11:0] address, output apb_result_t r,
                          input transfer_class_t forced = CLASS_AUTO);
    apb_request_t request;
    request = '{REQUEST_TRANSFER, 1'b0, address, '0, forced, 1'b0, '0, 0};
    apb_call(request, r);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output apb_result_t r,
                           input transfer_class_t forced = CLASS_AUTO);
    apb_request_t request;
    request = '{REQUEST_TRANSFER, 1'b1, address, wdata, forced, 1'b0, '0, 0};
    apb_call(request, r);
  endtask

  // Read and also hold the result to a value the test set up
  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value);
    apb_request_t request;
    apb_result_t r;
    request = '{REQUEST_TRANSFER, 1'b0, address, '0, CLASS_AUTO, 1'b1, value, 0};
    apb_call(request, r);
  endtask

  // APB reset for some cycles, with the next request in the first cycle after it
  task automatic presetn_pulse(int low_cycles);
    apb_request_t request;
    apb_result_t r;
    request = '{REQUEST_PRESETN, 1'b0, '0, '0, CLASS_AUTO, 1'b0, '0, low_cycles};
    apb_queue.push_back(request);
    apb_requested++;
    apb_read(ADDR_STATUS, r);
  endtask

  // Drive one transfer from this falling edge to the one that sees pready
  task automatic apb_transfer(apb_request_t request, output apb_result_t result);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = request.write;
    apb_paddr = request.address;
    apb_pwdata = request.write ? request.wdata : $urandom();
    result.write = request.write;
    result.address = request.address;
    result.wdata = request.wdata;
    result.setup_edge = $realtime + PCLK_HALF;
    result.flags_start = model_flags;
    result.ops_start = model_op_count;
    result.errs_start = model_err_count;

    @(negedge pclk);
    apb_penable = 1'b1;
    apb_in_access = 1'b1;
    result.waits = 0;
    while (apb_pready !== 1'b1 && result.waits <= MAX_WAITS + 8) begin
      @(negedge pclk);
      result.waits++;
    end
    result.rdata = apb_prdata;
    result.error = apb_pslverr;
    result.ended = $realtime;
    result.flags_end = model_flags;
    result.ops_end = model_op_count;
    result.errs_end = model_err_count;
    apb_in_access = 1'b0;
    apb_transfers++;
  endtask

  function automatic void apb_rest();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'($urandom());
    apb_pwdata = $urandom();
  endfunction

  // Serve requests back to back, and keep the bus idle between them
  initial begin : apb_server
    apb_request_t request;
    apb_result_t result;
    forever begin
      @(negedge pclk);
      if (apb_queue.size() == 0) begin
        apb_rest();
        continue;
      end
      request = apb_queue.pop_front();
      if (request.kind == REQUEST_PRESETN) begin
        apb_rest();
        presetn = 1'b0;
        override_changed(1'b0);
        repeat (request.low_cycles)
          @(negedge pclk);
        presetn = 1'b1;
        ctrl_model = 1'b0;
        override_changed(1'b1);
        apb_done++;
        wait (apb_queue.size() != 0);
        request = apb_queue.pop_front();
      end
      apb_transfer(request, result);
      apb_judge(result, request.forced);
      if (request.check_value && !result.error && result.rdata !== request.value)
        fail($sformatf("%s: expected %h", transfer_text(result), request.value));
      apb_last = result;
      apb_done++;
    end
  end
