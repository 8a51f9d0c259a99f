  localparam int LINE_W = 51;
  localparam int REG_LIMIT = 64;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_PF_LATENCY = 8'h02;
  localparam logic [7:0] REG_DEST_WAIT = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h06;
  localparam logic [7:0] CNT_FETCH = 8'h20;
  localparam logic [7:0] CNT_HEAD = 8'h21;
  localparam logic [7:0] CNT_HEAD_HIT = 8'h22;
  localparam logic [7:0] CNT_LOOKUP_SKIP = 8'h23;
  localparam logic [7:0] CNT_PF_ISSUED = 8'h24;
  localparam logic [7:0] CNT_PF_DUPLICATE = 8'h25;
  localparam logic [7:0] CNT_PF_FULL = 8'h26;
  localparam logic [7:0] CNT_HIT_DROPPED = 8'h27;
  localparam logic [7:0] CNT_DEST_ALONE = 8'h28;
  localparam logic [7:0] CNT_MISS = 8'h29;
  localparam logic [7:0] CNT_MISS_TRACKED = 8'h2A;
  localparam logic [7:0] CNT_MISS_REPLACED = 8'h2B;
  localparam logic [7:0] CNT_FILL = 8'h2D;
  localparam logic [7:0] CNT_FILL_UNMATCHED = 8'h2E;
  localparam logic [7:0] CNT_PAIR_NONE = 8'h2F;
  localparam logic [7:0] CNT_DELTA_RANGE = 8'h30;
  localparam logic [7:0] CNT_PAIR = 8'h31;
  localparam logic [7:0] CNT_UPDATE_FULL = 8'h32;
  localparam logic [7:0] CNT_UPDATE_STALE = 8'h33;
  localparam logic [7:0] CNT_DEST_DROPPED = 8'h34;
  localparam logic [7:0] CNT_CONF_LOWERED = 8'h35;
  localparam logic [7:0] CNT_ALLOC = 8'h36;
  localparam logic [7:0] CNT_TABLE_WRITE = 8'h37;
  localparam logic [7:0] CNT_AGE_WRITE = 8'h38;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic fetch_valid = 1'b0;
  logic [LINE_W-1:0] fetch_addr = '0;
  logic miss_valid = 1'b0;
  logic [LINE_W-1:0] miss_addr = '0;
  logic fill_valid = 1'b0;
  logic [LINE_W-1:0] fill_addr = '0;
  logic pf_ready = 1'b1;
  logic [599:0] fbus_in = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire fetch_ready;
  wire miss_ready;
  wire fill_ready;
  wire pf_valid;
  wire [LINE_W-1:0] pf_addr;
  wire [599:0] fbus_out;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  ipf dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_addr(fetch_addr),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_addr(miss_addr),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr),
    .pf_valid(pf_valid),
    .pf_ready(pf_ready),
    .pf_addr(pf_addr),
    .fbus_in(fbus_in),
    .fbus_out(fbus_out),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #0.5555 clk = ~clk;
  always #2.0 reg_clk = ~reg_clk;

  // clk cycles, numbered by the rising edge that ends them
  integer cycle = 0;
  integer driven = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // verdict
  integer failures = 0;
  integer case_failures = 0;
  integer cases_run = 0;
  integer lines_checked = 0;
  string first_failure = "";

  task automatic fail(input string message);
    $display("error: %0s", message);
    if (failures == 0) begin
      first_failure = message;
    end
    failures = failures + 1;
    case_failures = case_failures + 1;
  endtask

  function automatic logic [7:0] set_of(input logic [LINE_W-1:0] line);
    return line[7:0];
  endfunction

  // core-clock stimulus, changed at the falling edge
  task automatic present(input integer at, input logic fv, input logic [LINE_W-1:0] fa, input logic mv,
                         input logic [LINE_W-1:0] ma, input logic lv, input logic [LINE_W-1:0] la);
    if (at <= driven) begin
      fail($sformatf("stimulus for cycle %0d asked after cycle %0d", at, driven));
    end
    while (driven < at) begin
      @(negedge clk);
      driven = cycle;
      fetch_valid = 1'b0;
      miss_valid = 1'b0;
      fill_valid = 1'b0;
    end
    fetch_valid = fv;
    fetch_addr = fa;
    miss_valid = mv;
    miss_addr = ma;
    fill_valid = lv;
    fill_addr = la;
    if ((fv && fetch_ready !== 1'b1) || (mv && miss_ready !== 1'b1) || (lv && fill_ready !== 1'b1)) begin
      fail($sformatf("an input channel was not ready in cycle %0d", at));
    end
  endtask

  task automatic fetch_at(input integer at, input logic [LINE_W-1:0] line);
    present(at, 1'b1, line, 1'b0, '0, 1'b0, '0);
  endtask

  task automatic idle(input integer cycles);
    present(driven + cycles, 1'b0, '0, 1'b0, '0, 1'b0, '0);
  endtask

  // register port, changed at the falling edge of reg_clk
  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    integer n;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    n = 0;
    while (reg_ack !== 1'b1 && n < REG_LIMIT) begin
      @(negedge reg_clk);
      n = n + 1;
    end
    rdata = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address %h", addr));
    end else if (reg_err !== 1'b0) begin
      fail($sformatf("reg_err %b for address %h", reg_err, addr));
    end
    reg_req = 1'b0;
    n = 0;
    while (reg_ack !== 1'b0 && n < REG_LIMIT) begin
      @(negedge reg_clk);
      n = n + 1;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stayed high for address %h", addr));
    end
    @(negedge clk);
    driven = cycle;
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic expect_register(input logic [7:0] addr, input string name, input integer wanted);
    logic [31:0] data;
    reg_access(1'b0, addr, '0, data);
    if (data !== 32'(wanted)) begin
      fail($sformatf("%0s reads %0d, expected %0d", name, data, wanted));
    end
  endtask
