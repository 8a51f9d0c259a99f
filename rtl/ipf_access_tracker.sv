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

  logic ready_q;
  logic access_valid;
  line_t access_line;
  logic seen;
  line_t last_line;
  stamp_t time_q;
  logic [SIZE_W-1:0] size_q;

  assign fetch_ready = ready_q;
  assign now = time_q;
  assign open_size = size_q;

  // the new access is compared in its handshake cycle with the one before, so head_valid leaves flops through
  // two gates
  line_t previous;
  line_t previous_next;
  logic same_q;
  logic next_q;

  assign previous = access_valid ? access_line : last_line;
  assign previous_next = previous + 1'b1;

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

  always_ff @(posedge clk) begin
    if (fetch_valid && ready_q) begin
      access_line <= fetch_addr;
      same_q <= fetch_addr == previous;
      next_q <= fetch_addr == previous_next;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      last_line <= access_line;
    end
  end

  // head detection
  assign head_valid = access_valid && !(seen && (same_q || next_q));
  assign head_line = access_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= 1'b0;
    end else if (access_valid) begin
      seen <= 1'b1;
    end
  end

  // open block size
  always_ff @(posedge clk) begin
    if (rst) begin
      size_q <= '0;
    end else if (head_valid) begin
      size_q <= '0;
    end else if (access_valid && next_q && size_q != '1) begin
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
