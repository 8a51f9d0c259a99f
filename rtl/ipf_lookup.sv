module ipf_lookup
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [AGE_W-1:0] age_refresh,

  input  logic rd2_valid,
  input  logic rd2_dest,
  input  logic [LOOKUP_ID_W-1:0] rd2_id,
  input  line_t rd2_line,
  input  logic [SET_W-1:0] rd2_set,
  input  logic [TAG_W-1:0] rd2_tag,

  input  logic [WAYS-1:0] way_hit,
  input  logic [WAYS-1:0] way_valid,
  input  entry_t [WAYS-1:0] way_entry,
  input  logic [AGES_W-1:0] ages,

  output lookup_t lookup,
  output logic [MAX_DESTS-1:0] hit_mode,
  output logic refresh_valid,
  output copy_t refresh_copy,
  output logic cnt_head_hit
);

  localparam int PAIRS = WAYS / 2;

  // each way's mode is decoded to one-hot beside its tag compare and travels with the entry, so that the expander
  // starts its first add without a decode; modes 0 and 7 give none
  logic [WAYS-1:0][MAX_DESTS-1:0] way_mode;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int m = 1; m <= MAX_DESTS; m++) begin
        way_mode[w][m-1] = way_entry[w].mode == MODE_W'(m);
      end
    end
  end

  // pair select, one word per pair of ways
  logic [PAIRS-1:0] pair_hit;
  logic [PAIRS-1:0] pair_odd;
  entry_t [PAIRS-1:0] pair_entry;
  logic [PAIRS-1:0][MAX_DESTS-1:0] pair_mode;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_hit[p] = way_hit[2*p] || way_hit[2*p+1];
      pair_odd[p] = !way_hit[2*p];
      pair_entry[p] = way_hit[2*p] ? way_entry[2*p] : way_entry[2*p+1];
      pair_mode[p] = way_hit[2*p] ? way_mode[2*p] : way_mode[2*p+1];
    end
  end

  // way select, lowest hitting way
  logic hit;
  logic [WAY_W-1:0] hit_way;
  entry_t hit_entry;
  logic [MAX_DESTS-1:0] mode;

  always_comb begin
    hit = |pair_hit;
    hit_way = '0;
    hit_entry = pair_entry[0];
    mode = pair_mode[0];
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if (pair_hit[p]) begin
        hit_way = {2'(p), pair_odd[p]};
        hit_entry = pair_entry[p];
        mode = pair_mode[p];
      end
    end
  end

  // age refresh of a head hit in an old way
  logic [WAYS-1:0] way_old;
  logic refresh;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_old[w] = ages[w*AGE_W +: AGE_W] >= age_refresh;
    end
  end

  assign refresh = rd2_valid && !rd2_dest && age_refresh != '0 && |(way_hit & way_old);

  // lookup result register
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup.valid <= 1'b0;
      refresh_valid <= 1'b0;
    end else begin
      lookup.valid <= rd2_valid;
      refresh_valid <= refresh;
    end
  end

  always_ff @(posedge clk) begin
    lookup.dest <= rd2_dest;
    lookup.id <= rd2_id;
    lookup.line <= rd2_line;
    lookup.copy.looked_up <= 1'b1;
    lookup.copy.stale <= 1'b0;
    lookup.copy.hit <= hit;
    lookup.copy.way <= hit_way;
    lookup.copy.set <= rd2_set;
    lookup.copy.tag <= rd2_tag;
    lookup.copy.entry <= hit_entry;
    lookup.copy.valids <= way_valid;
    lookup.copy.ages <= ages;
    hit_mode <= mode;
  end

  assign refresh_copy = lookup.copy;
  assign cnt_head_hit = lookup.valid && !lookup.dest && lookup.copy.hit;

endmodule
