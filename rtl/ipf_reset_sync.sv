module ipf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out,
  output logic rst_next
);

  logic first_q;
  logic second_q;
  logic reset_q;

  always_ff @(posedge clk) begin
    first_q <= rst_n_in;
    second_q <= first_q;
    reset_q <= ~second_q;
  end

  // port ready registers load from rst_next, so they equal the inverse of rst_out in every cycle
  assign rst_out = reset_q;
  assign rst_next = ~second_q;

endmodule
