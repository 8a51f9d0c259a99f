module ipf_pf_queue
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic push_valid,
  input  line_t push_line,

  output logic pf_valid,
  input  logic pf_ready,
  output line_t pf_addr,

  output logic cnt_issued,
  output logic cnt_duplicate,
  output logic cnt_full
);

  // the head register holds one of the PQ_DEPTH lines
  localparam int N = PQ_DEPTH - 1;
  localparam int PTR_W = $clog2(N);
  localparam logic [PTR_W-1:0] LAST = PTR_W'(N - 1);

  logic [N-1:0] held;
  line_t [N-1:0] slot;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic head_valid;
  line_t head_line;

  assign pf_valid = head_valid;
  assign pf_addr = head_line;

  // duplicate and full checks against registers only
  logic [N-1:0] match;
  logic duplicate;
  logic empty;
  logic full;
  logic accept;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      match[i] = held[i] && slot[i] == push_line;
    end
  end

  assign duplicate = |match || (head_valid && head_line == push_line);
  assign empty = !(|held);
  assign full = &held && head_valid;
  assign accept = push_valid && !duplicate && !full;

  // a push into an empty queue passes its slot straight on to the head register
  logic advance;
  logic consume;

  assign advance = !head_valid || pf_ready;
  assign consume = advance && (!empty || accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (advance) begin
      head_valid <= !empty || accept;
    end
  end

  logic head_clk;

  ipf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // the oldest slot is read through a decoded select, which is cheaper than a multiplexer tree on the pointer
  line_t oldest_line;

  always_comb begin
    oldest_line = '0;
    for (int i = 0; i < N; i++) begin
      oldest_line = oldest_line | (read_ptr == PTR_W'(i) ? slot[i] : '0);
    end
  end

  always_ff @(posedge head_clk) begin
    head_line <= empty ? push_line : oldest_line;
  end

  // one clock gate per slot in place of a hold multiplexer on every bit
  for (genvar i = 0; i < N; i++) begin : g_slot
    logic slot_clk;

    ipf_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    line_t line;

    always_ff @(posedge slot_clk) begin
      line <= push_line;
    end

    assign slot[i] = line;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (consume && read_ptr == PTR_W'(i)) begin
          held[i] <= 1'b0;
        end else if (accept && write_ptr == PTR_W'(i)) begin
          held[i] <= 1'b1;
        end
      end
      if (consume) begin
        read_ptr <= read_ptr == LAST ? '0 : read_ptr + 1'b1;
      end
      if (accept) begin
        write_ptr <= write_ptr == LAST ? '0 : write_ptr + 1'b1;
      end
    end
  end

  assign cnt_issued = head_valid && pf_ready;
  assign cnt_duplicate = push_valid && duplicate;
  assign cnt_full = push_valid && !duplicate && full;

endmodule
