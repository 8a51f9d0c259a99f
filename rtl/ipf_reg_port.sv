module ipf_reg_port
  import ipf_pkg::*;
(
  input  logic reg_clk,
  input  logic reg_rst,
  input  logic clk,
  input  logic rst,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic reg_ack,
  output logic reg_err,
  output logic [REG_DATA_W-1:0] reg_rdata,

  output logic acc_valid,
  output logic acc_write,
  output logic [REG_ADDR_W-1:0] acc_addr,
  output logic [REG_DATA_W-1:0] acc_wdata,
  input  logic acc_done,
  input  logic [REG_DATA_W-1:0] acc_rdata,
  input  logic acc_err
);

  // crossing levels and words
  logic xreq_q;
  logic req_write_q;
  logic [REG_ADDR_W-1:0] req_addr_q;
  logic [REG_DATA_W-1:0] req_wdata_q;

  logic xack_q;
  logic core_ready_q;
  logic resp_err_q;
  logic [REG_DATA_W-1:0] resp_rdata_q;

  // register port side
  logic xack_seen;
  logic ready_seen;
  logic held_q;
  logic reg_ack_q;
  logic reg_err_q;
  logic [REG_DATA_W-1:0] reg_rdata_q;
  logic ack_seen;
  logic cut_off;
  logic take;
  logic resend;

  ipf_sync #(
    .WIDTH (2)
  ) u_reg_sync (
    .clk      (reg_clk),
    .data_in  ({xack_q, core_ready_q}),
    .data_out ({xack_seen, ready_seen})
  );

  // held_q marks a request owned by the current master; xreq_q without it is
  // a request left open by a register-port reset, which completes silently
  assign ack_seen = xreq_q & xack_seen;
  assign cut_off = xreq_q & ~xack_seen & ~ready_seen;
  assign take = ~reg_rst & ~xreq_q & ~held_q & reg_req & ~reg_ack_q & ~xack_seen & ready_seen;
  assign resend = ~reg_rst & ~xreq_q & held_q & ~xack_seen & ready_seen;

  // the level's reset: reg_rst while core-ready is seen low clears it. In two-valued logic
  // this is what ack_seen or cut_off do then anyway, so a register-port reset alone with the
  // core ready still keeps the level until ack is seen; it is there so that an unknown
  // power-up level resolves once both resets are asserted, and reg_ack is known after reset
  always_ff @(posedge reg_clk) begin
    if (reg_rst && !ready_seen) begin
      xreq_q <= 1'b0;
    end else if (ack_seen || cut_off) begin
      xreq_q <= 1'b0;
    end else if (take || resend) begin
      xreq_q <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      held_q <= 1'b0;
    end else if (ack_seen) begin
      held_q <= 1'b0;
    end else if (take) begin
      held_q <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (take) begin
      req_write_q <= reg_write;
      req_addr_q <= reg_addr;
      req_wdata_q <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_ack_q <= 1'b0;
      reg_err_q <= 1'b0;
      reg_rdata_q <= '0;
    end else if (ack_seen && held_q) begin
      reg_ack_q <= 1'b1;
      reg_err_q <= resp_err_q;
      reg_rdata_q <= resp_rdata_q;
    end else if (!reg_req) begin
      reg_ack_q <= 1'b0;
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_err = reg_err_q;
  assign reg_rdata = reg_rdata_q;

  // core side
  logic xreq_seen;
  logic busy_q;
  logic acc_valid_q;
  logic acc_write_q;
  logic [REG_ADDR_W-1:0] acc_addr_q;
  logic [REG_DATA_W-1:0] acc_wdata_q;
  logic core_take;
  logic respond;

  ipf_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk      (clk),
    .data_in  (xreq_q),
    .data_out (xreq_seen)
  );

  assign core_take = ~rst & core_ready_q & xreq_seen & ~xack_q & ~busy_q;
  assign respond = ~rst & busy_q & acc_done & xreq_seen;

  // after a reset the core stays not ready for 15 cycles and then until it
  // sees xreq low. The register side can still raise xreq for three reg_clk
  // periods after core_ready falls, and the wait lets such a request reach the
  // core, which then holds off until it is cut off and sent again.
  logic [3:0] recovery_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      recovery_q <= '0;
    end else if (recovery_q != '1) begin
      recovery_q <= recovery_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready_q <= 1'b0;
    end else if (!xreq_seen && (recovery_q == '1)) begin
      core_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
    end else if (core_take) begin
      busy_q <= 1'b1;
    end else if (acc_done) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    acc_valid_q <= core_take;
  end

  always_ff @(posedge clk) begin
    if (core_take) begin
      acc_write_q <= req_write_q;
      acc_addr_q <= req_addr_q;
      acc_wdata_q <= req_wdata_q;
    end
  end

  // xack holds through a reset while xreq is seen high
  always_ff @(posedge clk) begin
    if (!xreq_seen) begin
      xack_q <= 1'b0;
    end else if (respond) begin
      xack_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      resp_err_q <= acc_err;
      resp_rdata_q <= acc_rdata;
    end
  end

  assign acc_valid = acc_valid_q;
  assign acc_write = acc_write_q;
  assign acc_addr = acc_addr_q;
  assign acc_wdata = acc_wdata_q;

endmodule
