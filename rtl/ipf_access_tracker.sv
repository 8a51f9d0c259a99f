module ipf_access_tracker
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_next,

  input  logic fetch_valid,
  output logic fetch_ready,
  input  line_t fetch_addr,

  output stamp_t now,
  output logic head_valid,
  output line_t head_line,
  output logic [SIZE_W-1:0] open_size,

  output logic cnt_fetch,
  output logic cnt_head
);

  localparam int LOW_W = 26;

  logic ready_q;
  logic access_valid;
  line_t access_line;
  logic access_low_ones;
  logic seen;
  line_t last_line;
  stamp_t time_q;
  logic [SIZE_W-1:0] size_q;

  assign fetch_ready = ready_q;
  assign now = time_q;
  assign open_size = size_q;

  // the access is compared in cycle 1 from the input register, and the head leaves a register for the slot in
  // cycle 2
  line_t last_next;
  logic same;
  logic next;
  logic head;
  logic head_q;
  line_t head_line_q;
  logic grow_q;

  // ready follows the reset a cycle ahead, so it is low exactly while rst is high
  always_ff @(posedge clk) begin
    ready_q <= !rst_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= fetch_valid && ready_q;
    end
  end

  // the successor is formed in two halves, and the carry between them is taken from the port with the access, so
  // that no carry runs across the whole line in cycle 1
  always_ff @(posedge clk) begin
    if (fetch_valid && ready_q) begin
      access_line <= fetch_addr;
      access_low_ones <= &fetch_addr[LOW_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      last_line <= access_line;
      last_next[LOW_W-1:0] <= access_line[LOW_W-1:0] + 1'b1;
      last_next[LINE_W-1:LOW_W] <= access_line[LINE_W-1:LOW_W] + access_low_ones;
    end
  end

  // head detection
  assign same = access_line == last_line;
  assign next = access_line == last_next;
  assign head = access_valid && !(seen && (same || next));

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= 1'b0;
    end else if (access_valid) begin
      seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= 1'b0;
      grow_q <= 1'b0;
    end else begin
      head_q <= head;
      grow_q <= access_valid && seen && next;
    end
  end

  always_ff @(posedge clk) begin
    if (head) begin
      head_line_q <= access_line;
    end
  end

  assign head_valid = head_q;
  assign head_line = head_line_q;

  // open block size, one cycle behind the compare like the head
  always_ff @(posedge clk) begin
    if (rst) begin
      size_q <= '0;
    end else if (head_q) begin
      size_q <= '0;
    end else if (grow_q && size_q != '1) begin
      size_q <= size_q + 1'b1;
    end
  end

  // timestamp
  always_ff @(posedge clk) begin
    if (rst) begin
      time_q <= '0;
    end else begin
      time_q <= time_q + 1'b1;
    end
  end

  assign cnt_fetch = access_valid;
  assign cnt_head = head_valid;

endmodule
