module ipf_fill_bus
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic [FBUS_W-1:0] fbus_in,
  output logic [FBUS_W-1:0] fbus_out
);

  logic [FBUS_W-1:0] stage_one_q;
  logic [FBUS_W-1:0] stage_two_q;

  always_ff @(posedge clk) begin
    stage_one_q <= fbus_in;
    stage_two_q <= stage_one_q;
  end

  assign fbus_out = stage_two_q;

endmodule
