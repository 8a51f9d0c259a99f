module ipf_table_ctrl
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic bist_running,
  input  logic bist_end,
  output logic init_busy,

  input  logic head_req,
  input  line_t head_line,
  input  logic [HIST_W-1:0] head_id,

  input  logic dest_req,
  input  line_t dest_line,
  input  logic [LOOKUP_ID_W-1:0] dest_id,
  output logic dest_gnt,

  input  logic write_req,
  input  logic write_urgent,
  input  logic [SET_W-1:0] write_set,
  input  logic [WAY_W-1:0] write_way,
  input  entry_t write_entry,
  input  logic [AGES_W-1:0] write_ages,
  output logic write_gnt,

  input  logic age_req,
  input  logic [SET_W-1:0] age_set,
  input  logic [WAY_W-1:0] age_way,
  input  logic [AGES_W-1:0] age_ages,
  output logic age_gnt,

  output landing_t landing,

  output logic [MACROS-1:0] ram_ce,
  output logic [MACROS-1:0] ram_we,
  output logic [SET_W-1:0] ram_addr,
  output entry_t ram_wdata,
  output logic [AGES_W-1:0] ram_age_wdata,

  output logic rd1_valid,
  output logic [SET_W-1:0] rd1_set,
  output logic rd2_valid,
  output logic rd2_dest,
  output logic [LOOKUP_ID_W-1:0] rd2_id,
  output line_t rd2_line,
  output logic [SET_W-1:0] rd2_set,
  output logic [TAG_W-1:0] rd2_tag,

  output logic cnt_lookup_skip,
  output logic cnt_table_write,
  output logic cnt_age_write
);

  // init sequencer
  logic init_active;
  logic [SET_W-1:0] init_set;

  always_ff @(posedge clk) begin
    if (rst || bist_end) begin
      init_active <= 1'b1;
      init_set <= '0;
    end else if (init_active && !bist_running) begin
      init_set <= init_set + SET_W'(1);
      if (&init_set) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_busy = init_active;

  // slot arbiter
  logic slot_free;
  logic init_slot;
  logic head_gnt;
  logic lookup_gnt;

  assign slot_free = !rst && !bist_running && !init_active;
  assign init_slot = !rst && !bist_running && init_active;

  assign head_gnt = slot_free && head_req && !(write_req && write_urgent);
  assign write_gnt = slot_free && write_req && (write_urgent || !head_req);
  assign dest_gnt = slot_free && dest_req && !head_req && !write_req;
  assign age_gnt = slot_free && age_req && !head_req && !write_req && !dest_req;
  assign lookup_gnt = head_gnt || dest_gnt;

  // landing bus, all but valid chosen from registers
  always_comb begin
    landing.valid = init_slot || write_gnt || age_gnt;
    landing.init = init_active;
    landing.entry_write = init_active || write_req;
    landing.way = write_req ? write_way : age_way;
    if (init_active) begin
      landing.set = init_set;
      landing.entry = '0;
      landing.ages = '0;
    end else if (write_req) begin
      landing.set = write_set;
      landing.entry = write_entry;
      landing.ages = write_ages;
    end else begin
      landing.set = age_set;
      landing.entry = write_entry;
      landing.ages = age_ages;
    end
  end

  // macro function ports
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      ram_we[w] = init_slot || (write_gnt && write_way == WAY_W'(w));
      ram_ce[w] = lookup_gnt || ram_we[w];
    end
    ram_we[WAYS] = landing.valid;
    ram_ce[WAYS] = lookup_gnt || landing.valid;
  end

  line_t lookup_line;

  assign lookup_line = head_gnt ? head_line : dest_line;
  assign ram_addr = lookup_gnt ? lookup_line[SET_W-1:0] : landing.set;
  assign ram_wdata = landing.entry;
  assign ram_age_wdata = landing.ages;

  // lookup pipeline
  logic rd1_dest;
  logic [LOOKUP_ID_W-1:0] rd1_id;
  line_t rd1_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd1_valid <= 1'b0;
      rd2_valid <= 1'b0;
    end else begin
      rd1_valid <= lookup_gnt;
      rd2_valid <= rd1_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd1_dest <= !head_gnt;
    rd1_id <= head_gnt ? head_id : dest_id;
    rd1_line <= lookup_line;
    rd2_dest <= rd1_dest;
    rd2_id <= rd1_id;
    rd2_line <= rd1_line;
    rd2_tag <= tag_of(rd1_line);
  end

  assign rd1_set = rd1_line[SET_W-1:0];
  assign rd2_set = rd2_line[SET_W-1:0];

  // counters
  assign cnt_lookup_skip = head_req && !head_gnt;
  assign cnt_table_write = write_gnt;
  assign cnt_age_write = age_gnt;

endmodule
