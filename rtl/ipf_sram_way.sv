module ipf_sram_way
  import ipf_pkg::*;
#(
  parameter int WAY = 0
) (
  input  logic clk,
  input  logic scan_en,

  input  logic ce,
  input  logic we,
  input  logic [SET_W-1:0] addr,
  input  entry_t wdata,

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
  input  logic [TAG_W-1:0] rd2_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  landing_t landing,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic hit,
  output logic valid,
  output entry_t entry
);

  // code bit 1 selects the checkerboard, bit 0 inverts
  function automatic logic [ENTRY_W-1:0] test_pattern(logic [1:0] code, logic odd);
    if (code[1]) begin
      return {(ENTRY_W/2){2'b01}} ^ {ENTRY_W{code[0] ^ odd}};
    end
    return {ENTRY_W{code[0]}};
  endfunction

  // input mux
  logic ram_ce;
  logic ram_we;
  logic [SET_W-1:0] ram_addr;
  logic [ENTRY_W-1:0] ram_wdata;
  logic [ENTRY_W-1:0] ram_rdata;

  assign ram_ce = (bist_select ? bist_ce : ce) && !scan_en;
  assign ram_we = bist_select ? bist_we : we;
  assign ram_addr = bist_select ? bist_addr : addr;
  assign ram_wdata = bist_select ? test_pattern(bist_code, bist_addr[0]) : wdata;

  fakeram_256x64 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // read register, patched by a write landing one cycle after the read
  logic check_read;
  logic check_compare;
  logic [1:0] code_read;
  logic [1:0] code_compare;
  logic odd_read;
  logic odd_compare;
  entry_t read_q;
  logic landed_read;

  assign landed_read = landing.valid && landing.entry_write && (landing.init || landing.way == WAY_W'(WAY)) && landing.set == rd1_set;

  always_ff @(posedge clk) begin
    if (rd1_valid || check_read) begin
      read_q <= landed_read ? landing.entry : entry_t'(ram_rdata);
    end
  end

  // read output, patched by a write landing before the tag compare
  logic landed_compare;
  logic read_hit;
  logic landing_hit;

  assign landed_compare = rd2_valid && landing.valid && landing.entry_write && (landing.init || landing.way == WAY_W'(WAY)) && landing.set == rd2_set;
  assign read_hit = read_q.valid && read_q.tag == rd2_tag;
  assign landing_hit = landing.entry.valid && landing.entry.tag == rd2_tag;

  assign entry = landed_compare ? landing.entry : read_q;
  assign valid = entry.valid;
  assign hit = landed_compare ? landing_hit : read_hit;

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
