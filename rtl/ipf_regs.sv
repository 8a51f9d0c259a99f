module ipf_regs
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic acc_valid,
  input  logic acc_write,
  input  logic [REG_ADDR_W-1:0] acc_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REG_DATA_W-1:0] acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic acc_done,
  output logic [REG_DATA_W-1:0] acc_rdata,
  output logic acc_err,

  output settings_t settings,
  input  logic [NUM_COUNTERS-1:0] events,

  input  logic init_busy,
  output logic bist_start,
  input  logic bist_running,
  input  logic bist_done,
  input  logic [MACROS-1:0] bist_fail,
  input  logic [MACROS-1:0][SET_W-1:0] bist_fail_addr
);

  localparam int COUNTER_W = 32;

  // address decode
  logic write;
  logic is_counter;
  logic is_fail_addr;
  logic [4:0] counter_index;
  logic [3:0] fail_index;

  assign write = acc_valid & acc_write;
  assign counter_index = acc_addr[4:0];
  assign is_counter = (acc_addr[7:5] == REG_COUNTER[7:5]) && (counter_index < 5'(NUM_COUNTERS));
  assign fail_index = acc_addr[3:0] - REG_BIST_FAIL_ADDR[3:0];
  assign is_fail_addr = (acc_addr >= REG_BIST_FAIL_ADDR) && (acc_addr < REG_BIST_FAIL_ADDR + 8'(MACROS));

  // settings, clocked only on reset and on a write to them
  settings_t settings_q;
  logic settings_write;
  logic settings_enable;
  logic settings_clk;

  assign settings_write = write && (acc_addr >= REG_CONTROL) && (acc_addr <= REG_AGE_REFRESH);
  assign settings_enable = rst | settings_write;

  ipf_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_enable),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      settings_q.pf_enable <= 1'b1;
      settings_q.learn_enable <= 1'b1;
      settings_q.pf_latency <= DEFAULT_PF_LATENCY;
      settings_q.dest_wait <= DEFAULT_DEST_WAIT;
      settings_q.update_wait <= DEFAULT_UPDATE_WAIT;
      settings_q.age_refresh <= DEFAULT_AGE_REFRESH;
    end else if (settings_write) begin
      if (acc_addr == REG_CONTROL) begin
        settings_q.pf_enable <= acc_wdata[0];
        settings_q.learn_enable <= acc_wdata[1];
      end
      if (acc_addr == REG_PF_LATENCY) begin
        settings_q.pf_latency <= acc_wdata[7:0];
      end
      if (acc_addr == REG_DEST_WAIT) begin
        settings_q.dest_wait <= acc_wdata[7:0];
      end
      if (acc_addr == REG_UPDATE_WAIT) begin
        settings_q.update_wait <= acc_wdata[7:0];
      end
      if (acc_addr == REG_AGE_REFRESH) begin
        settings_q.age_refresh <= acc_wdata[AGE_W-1:0];
      end
    end
  end

  assign settings = settings_q;

  // events are registered first, since most of them are decided late in the
  // cycle across the block; a counter then runs one cycle behind its unit.
  // The registered event is applied after the carry prefix, so its wire from
  // across the block does not also pass through the carry chain.
  logic [NUM_COUNTERS-1:0] events_q;
  logic [NUM_COUNTERS-1:0][COUNTER_W-1:0] counter_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  // each counter is two halves, and the upper half steps on a registered flag that the lower half is all ones, so
  // no carry runs through all 32 bits in one cycle
  localparam int HALF_W = COUNTER_W / 2;

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic clear;
    logic [HALF_W-1:0] low;
    logic [HALF_W-1:0] high;
    logic [HALF_W-1:0] low_below;
    logic [HALF_W-1:0] high_below;
    logic low_full;

    assign clear = write && is_counter && (counter_index == 5'(i));
    assign low = counter_q[i][HALF_W-1:0];
    assign high = counter_q[i][COUNTER_W-1:HALF_W];

    // prefix and of the lower bits: a bit toggles on a step when every bit below it is one
    always_comb begin
      low_below = {low[HALF_W-2:0], 1'b1};
      high_below = {high[HALF_W-2:0], 1'b1};
      for (int s = 1; s < HALF_W; s = s * 2) begin
        low_below = low_below & ((low_below << s) | HALF_W'((32'd1 << s) - 1));
        high_below = high_below & ((high_below << s) | HALF_W'((32'd1 << s) - 1));
      end
    end

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        counter_q[i] <= '0;
        low_full <= 1'b0;
      end else begin
        counter_q[i][HALF_W-1:0] <= low ^ (low_below & {HALF_W{events_q[i]}});
        counter_q[i][COUNTER_W-1:HALF_W] <= high ^ (high_below & {HALF_W{events_q[i] && low_full}});
        low_full <= events_q[i] ? &low[HALF_W-1:1] && !low[0] : &low;
      end
    end
  end

  // memory test start
  logic bist_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= write && (acc_addr == REG_BIST_CONTROL) && acc_wdata[0] && !bist_running && !init_busy && !bist_start_q;
    end
  end

  assign bist_start = bist_start_q;

  // read data and errors
  logic [REG_DATA_W-1:0] read_data;
  logic mapped;
  logic read_only;

  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    read_only = 1'b0;
    if (is_counter) begin
      read_data = counter_q[counter_index];
    end else if (is_fail_addr) begin
      read_only = 1'b1;
      for (int i = 0; i < MACROS; i++) begin
        if (fail_index == 4'(i)) begin
          read_data[SET_W-1:0] = bist_fail_addr[i];
        end
      end
    end else begin
      case (acc_addr)
        REG_ID: begin
          read_data = ID_VALUE;
          read_only = 1'b1;
        end
        REG_CONTROL: begin
          read_data[0] = settings_q.pf_enable;
          read_data[1] = settings_q.learn_enable;
        end
        REG_PF_LATENCY: begin
          read_data[7:0] = settings_q.pf_latency;
        end
        REG_DEST_WAIT: begin
          read_data[7:0] = settings_q.dest_wait;
        end
        REG_UPDATE_WAIT: begin
          read_data[7:0] = settings_q.update_wait;
        end
        REG_AGE_REFRESH: begin
          read_data[AGE_W-1:0] = settings_q.age_refresh;
        end
        REG_STATUS: begin
          read_data[0] = init_busy;
          read_data[1] = bist_running;
          read_data[2] = bist_done;
          read_data[3 +: MACROS] = bist_fail;
          read_only = 1'b1;
        end
        REG_BIST_CONTROL: begin
          read_data = '0;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
  end

  logic acc_done_q;
  logic acc_err_q;
  logic [REG_DATA_W-1:0] acc_rdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done_q <= 1'b0;
    end else begin
      acc_done_q <= acc_valid;
    end
  end

  logic refused;

  assign refused = !mapped || (acc_write && read_only);

  // writes and refused accesses answer with zero data
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      acc_rdata_q <= (acc_write || refused) ? '0 : read_data;
      acc_err_q <= refused;
    end
  end

  assign acc_done = acc_done_q;
  assign acc_rdata = acc_rdata_q;
  assign acc_err = acc_err_q;

endmodule
