module ipf_sram_age
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  input  logic ce,
  input  logic we,
  input  logic [SET_W-1:0] addr,
  input  logic [AGES_W-1:0] wdata,

  input  logic bist_select,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [SET_W-1:0] bist_addr,
  input  logic [1:0] bist_code,
  input  logic bist_check,
  output logic bist_mismatch,

  input  logic rd1_valid,
  input  logic [SET_W-1:0] rd1_set,
  input  logic rd2_valid,
  input  logic [SET_W-1:0] rd2_set,
  /* verilator lint_off UNUSEDSIGNAL */
  input  landing_t landing,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [AGES_W-1:0] ages
);

  // low half of the way pattern, code bit 1 selects the checkerboard and bit 0 inverts
  function automatic logic [AGES_W-1:0] test_pattern(logic [1:0] code, logic odd);
    if (code[1]) begin
      return {(AGES_W/2){2'b01}} ^ {AGES_W{code[0] ^ odd}};
    end
    return {AGES_W{code[0]}};
  endfunction

  // input mux
  logic ram_ce;
  logic ram_we;
  logic [SET_W-1:0] ram_addr;
  logic [AGES_W-1:0] ram_wdata;
  logic [AGES_W-1:0] ram_rdata;

  assign ram_ce = (bist_select ? bist_ce : ce) && !scan_en;
  assign ram_we = bist_select ? bist_we : we;
  assign ram_addr = bist_select ? bist_addr : addr;
  assign ram_wdata = bist_select ? test_pattern(bist_code, bist_addr[0]) : wdata;

  fakeram7_256x32 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // read register, patched by any landing on the set one cycle after the read
  logic check_read;
  logic check_compare;
  logic [1:0] code_read;
  logic [1:0] code_compare;
  logic odd_read;
  logic odd_compare;
  logic [AGES_W-1:0] read_q;
  logic landed_read;
  logic landed_compare;

  assign landed_read = landing.valid && landing.set == rd1_set;

  always_ff @(posedge clk) begin
    if (rd1_valid || check_read) begin
      read_q <= landed_read ? landing.ages : ram_rdata;
    end
  end

  assign landed_compare = rd2_valid && landing.valid && landing.set == rd2_set;
  assign ages = landed_compare ? landing.ages : read_q;

  // memory test compare
  always_ff @(posedge clk) begin
    check_read <= bist_check;
    check_compare <= check_read;
    code_read <= bist_code;
    code_compare <= code_read;
    odd_read <= bist_addr[0];
    odd_compare <= odd_read;
    bist_mismatch <= check_compare && read_q != test_pattern(code_compare, odd_compare);
  end

endmodule
