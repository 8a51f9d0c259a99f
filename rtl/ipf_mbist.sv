module ipf_mbist
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic start,

  output logic select,
  output logic ram_ce,
  output logic ram_we,
  output logic [SET_W-1:0] ram_addr,
  output logic [1:0] ram_code,
  output logic ram_check,
  input  logic [MACROS-1:0] mismatch,

  output logic running,
  output logic done,
  output logic finished,
  output logic [MACROS-1:0] fail,
  output logic [MACROS-1:0][SET_W-1:0] fail_addr
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    GUARD_IN,
    MARCH,
    GUARD_OUT,
    DRAIN,
    LAST
  } state_t;

  // the engine is clocked only around a run
  logic launch;
  logic running_q;
  logic engine_enable;
  logic engine_clk;

  assign launch = start & ~running_q;
  assign engine_enable = rst | start | running_q;

  ipf_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // march position: ram_code_q[1] is the background, element 0 to 5 runs
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  state_t state_q;
  (* keep *) logic select_q;
  logic ram_ce_q;
  logic ram_we_q;
  logic [SET_W-1:0] ram_addr_q;
  logic [1:0] ram_code_q;
  logic ram_check_q;
  logic [2:0] element_q;
  logic second_q;

  logic single;
  logic down;
  logic at_end;
  logic last_op;
  logic next_background;
  logic [2:0] next_element;
  logic next_second;
  logic [SET_W-1:0] next_addr;
  logic next_we;
  logic next_invert;

  assign single = (element_q == 3'd0) || (element_q == 3'd5);
  assign down = (element_q == 3'd3) || (element_q == 3'd4);
  assign at_end = down ? (ram_addr_q == '0) : (ram_addr_q == '1);
  assign last_op = ram_code_q[1] && (element_q == 3'd5) && (ram_addr_q == '1);

  always_comb begin
    next_background = ram_code_q[1];
    next_element = element_q;
    next_second = 1'b0;
    next_addr = ram_addr_q;
    if (!single && !second_q) begin
      next_second = 1'b1;
    end else if (!at_end) begin
      next_addr = down ? ram_addr_q - 1'b1 : ram_addr_q + 1'b1;
    end else if (element_q == 3'd5) begin
      next_background = 1'b1;
      next_element = 3'd0;
      next_addr = '0;
    end else begin
      next_element = element_q + 3'd1;
      next_addr = ((element_q == 3'd2) || (element_q == 3'd3)) ? '1 : '0;
    end
  end

  // reads come first in an element, and r1 follows w1
  always_comb begin
    next_we = (next_element == 3'd0) || next_second;
    case (next_element)
      3'd1, 3'd3: next_invert = next_second;
      3'd2, 3'd4: next_invert = ~next_second;
      default: next_invert = 1'b0;
    endcase
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      state_q <= IDLE;
      running_q <= 1'b0;
      select_q <= 1'b0;
      ram_ce_q <= 1'b0;
      ram_check_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (launch) begin
            state_q <= ENTER;
            running_q <= 1'b1;
            ram_we_q <= 1'b1;
            ram_addr_q <= '0;
            ram_code_q <= 2'b00;
            ram_check_q <= 1'b0;
            element_q <= 3'd0;
            second_q <= 1'b0;
          end
        end
        ENTER: begin
          state_q <= GUARD_IN;
          select_q <= 1'b1;
        end
        GUARD_IN: begin
          state_q <= MARCH;
          ram_ce_q <= 1'b1;
        end
        MARCH: begin
          if (last_op) begin
            state_q <= GUARD_OUT;
            ram_ce_q <= 1'b0;
            ram_we_q <= 1'b0;
            ram_check_q <= 1'b0;
          end else begin
            ram_we_q <= next_we;
            ram_addr_q <= next_addr;
            ram_code_q <= {next_background, next_invert};
            ram_check_q <= ~next_we;
            element_q <= next_element;
            second_q <= next_second;
          end
        end
        GUARD_OUT: begin
          state_q <= DRAIN;
          select_q <= 1'b0;
        end
        DRAIN: begin
          state_q <= LAST;
        end
        default: begin
          state_q <= IDLE;
          running_q <= 1'b0;
        end
      endcase
    end
  end

  // finished is high in the last running cycle, so initialization follows
  // the test with no free slot in between
  logic finished_q;
  logic done_q;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      finished_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      finished_q <= (state_q == DRAIN);
      if (launch) begin
        done_q <= 1'b0;
      end else if (state_q == LAST) begin
        done_q <= 1'b1;
      end
    end
  end

  // fail capture, mismatches return three cycles after their slot
  logic [2:0][SET_W-1:0] addr_pipe_q;
  logic [MACROS-1:0] fail_q;
  logic [MACROS-1:0][SET_W-1:0] fail_addr_q;

  always_ff @(posedge engine_clk) begin
    addr_pipe_q[0] <= ram_addr_q;
    addr_pipe_q[1] <= addr_pipe_q[0];
    addr_pipe_q[2] <= addr_pipe_q[1];
  end

  for (genvar i = 0; i < MACROS; i++) begin : g_fail
    always_ff @(posedge engine_clk) begin
      if (rst || launch) begin
        fail_q[i] <= 1'b0;
        fail_addr_q[i] <= '0;
      end else if (running_q && mismatch[i] && !fail_q[i]) begin
        fail_q[i] <= 1'b1;
        fail_addr_q[i] <= addr_pipe_q[2];
      end
    end
  end

  assign select = select_q;
  assign ram_ce = ram_ce_q;
  assign ram_we = ram_we_q;
  assign ram_addr = ram_addr_q;
  assign ram_code = ram_code_q;
  assign ram_check = ram_check_q;
  assign running = running_q;
  assign done = done_q;
  assign finished = finished_q;
  assign fail = fail_q;
  assign fail_addr = fail_addr_q;

endmodule
