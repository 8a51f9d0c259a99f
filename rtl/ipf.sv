module ipf
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  input  logic fetch_valid,
  output logic fetch_ready,
  input  logic [LINE_W-1:0] fetch_addr,

  input  logic miss_valid,
  output logic miss_ready,
  input  logic [LINE_W-1:0] miss_addr,

  input  logic fill_valid,
  output logic fill_ready,
  input  logic [LINE_W-1:0] fill_addr,

  output logic pf_valid,
  input  logic pf_ready,
  output logic [LINE_W-1:0] pf_addr,

  input  logic [FBUS_W-1:0] fbus_in,
  output logic [FBUS_W-1:0] fbus_out,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic reg_ack,
  output logic reg_err,
  output logic [REG_DATA_W-1:0] reg_rdata,

  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst;
  logic rst_next;
  logic reg_rst;

  ipf_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (rst),
    .rst_next (rst_next)
  );

  ipf_reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst_out  (reg_rst),
    .rst_next ()
  );

  // settings and counters
  settings_t settings;
  logic [NUM_COUNTERS-1:0] events;

  logic acc_valid;
  logic acc_write;
  logic [REG_ADDR_W-1:0] acc_addr;
  logic [REG_DATA_W-1:0] acc_wdata;
  logic acc_done;
  logic [REG_DATA_W-1:0] acc_rdata;
  logic acc_err;

  logic bist_start;
  logic bist_running;
  logic bist_done;
  logic bist_end;
  logic [MACROS-1:0] bist_fail_flags;
  logic [MACROS-1:0][SET_W-1:0] bist_fail_addr;
  logic init_busy;

  ipf_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst   (reg_rst),
    .clk       (clk),
    .rst       (rst),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata),
    .acc_err   (acc_err)
  );

  ipf_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .acc_err        (acc_err),
    .settings       (settings),
    .events         (events),
    .init_busy      (init_busy),
    .bist_start     (bist_start),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail_flags),
    .bist_fail_addr (bist_fail_addr)
  );

  // memory test
  logic bist_select;
  logic bist_ce;
  logic bist_we;
  logic [SET_W-1:0] bist_addr;
  logic [1:0] bist_code;
  logic bist_check;
  logic [MACROS-1:0] bist_mismatch;

  ipf_mbist u_mbist (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (bist_start),
    .select     (bist_select),
    .ram_ce     (bist_ce),
    .ram_we     (bist_we),
    .ram_addr   (bist_addr),
    .ram_code   (bist_code),
    .ram_check  (bist_check),
    .mismatch   (bist_mismatch),
    .running    (bist_running),
    .done       (bist_done),
    .finished   (bist_end),
    .fail       (bist_fail_flags),
    .fail_addr  (bist_fail_addr)
  );

  // fill bus
  ipf_fill_bus u_fill_bus (
    .clk      (clk),
    .fbus_in  (fbus_in),
    .fbus_out (fbus_out)
  );

  // front end
  stamp_t now;
  logic head_valid;
  line_t head_line;
  logic [SIZE_W-1:0] open_size;
  logic [HIST_W-1:0] head_index;

  ipf_access_tracker u_tracker (
    .clk         (clk),
    .rst         (rst),
    .rst_next    (rst_next),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_addr  (fetch_addr),
    .now         (now),
    .head_valid  (head_valid),
    .head_line   (head_line),
    .open_size   (open_size),
    .cnt_fetch   (events[CNT_FETCH]),
    .cnt_head    (events[CNT_HEAD])
  );

  landing_t landing;
  lookup_t lookup;
  logic [MAX_DESTS-1:0] hit_mode;
  size_req_t size_req;
  pair_req_t pair_req;

  logic find_valid;
  line_t find_line;
  line_t find_dest;
  logic search_valid;
  line_t search_dest;
  stamp_t search_stamp;
  logic [REQ_AGE_W-1:0] search_age;
  stamp_t search_limit;

  ipf_history u_history (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .now          (now),
    .learn_enable (settings.learn_enable),
    .head_valid   (head_valid),
    .head_line    (head_line),
    .head_index   (head_index),
    .open_size    (open_size),
    .lookup       (lookup),
    .landing      (landing),
    .find_valid   (find_valid),
    .find_line    (find_line),
    .find_dest    (find_dest),
    .search_valid (search_valid),
    .search_dest  (search_dest),
    .search_stamp (search_stamp),
    .search_age   (search_age),
    .search_limit (search_limit),
    .size_req     (size_req),
    .pair_req     (pair_req),
    .cnt_pair_none   (events[CNT_PAIR_NONE]),
    .cnt_delta_range (events[CNT_DELTA_RANGE]),
    .cnt_pair        (events[CNT_PAIR])
  );

  ipf_miss_tracker u_miss_tracker (
    .clk          (clk),
    .rst          (rst),
    .rst_next     (rst_next),
    .scan_en      (scan_en),
    .now          (now),
    .pf_latency   (settings.pf_latency),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_addr    (miss_addr),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_addr    (fill_addr),
    .find_valid   (find_valid),
    .find_line    (find_line),
    .find_dest    (find_dest),
    .search_valid (search_valid),
    .search_dest  (search_dest),
    .search_stamp (search_stamp),
    .search_age   (search_age),
    .search_limit (search_limit),
    .cnt_miss           (events[CNT_MISS]),
    .cnt_miss_tracked   (events[CNT_MISS_TRACKED]),
    .cnt_miss_replaced  (events[CNT_MISS_REPLACED]),
    .cnt_miss_expired   (events[CNT_MISS_EXPIRED]),
    .cnt_fill           (events[CNT_FILL]),
    .cnt_fill_unmatched (events[CNT_FILL_UNMATCHED])
  );

  logic dest_req;
  line_t dest_line;
  logic [LOOKUP_ID_W-1:0] dest_id;
  logic dest_gnt;
  logic push_valid;
  line_t push_line;

  ipf_expand u_expand (
    .clk        (clk),
    .rst        (rst),
    .pf_enable  (settings.pf_enable),
    .dest_wait  (settings.dest_wait),
    .lookup     (lookup),
    .hit_mode   (hit_mode),
    .dest_req   (dest_req),
    .dest_line  (dest_line),
    .dest_id    (dest_id),
    .dest_gnt   (dest_gnt),
    .push_valid (push_valid),
    .push_line  (push_line),
    .cnt_hit_dropped (events[CNT_HIT_DROPPED]),
    .cnt_dest_alone  (events[CNT_DEST_ALONE])
  );

  ipf_pf_queue u_pf_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_line  (push_line),
    .pf_valid   (pf_valid),
    .pf_ready   (pf_ready),
    .pf_addr    (pf_addr),
    .cnt_issued    (events[CNT_PF_ISSUED]),
    .cnt_duplicate (events[CNT_PF_DUPLICATE]),
    .cnt_full      (events[CNT_PF_FULL])
  );

  // entangled table
  logic write_req;
  logic write_urgent;
  logic [SET_W-1:0] write_set;
  logic [WAY_W-1:0] write_way;
  entry_t write_entry;
  logic [AGES_W-1:0] write_ages;
  logic write_gnt;
  logic age_req;
  logic [SET_W-1:0] age_set;
  logic [WAY_W-1:0] age_way;
  logic [AGES_W-1:0] age_ages;
  logic age_gnt;

  logic [MACROS-1:0] ram_ce;
  logic [MACROS-1:0] ram_we;
  logic [SET_W-1:0] ram_addr;
  entry_t ram_wdata;
  logic [AGES_W-1:0] ram_age_wdata;

  logic rd1_valid;
  logic [SET_W-1:0] rd1_set;
  logic rd2_valid;
  logic rd2_dest;
  logic [LOOKUP_ID_W-1:0] rd2_id;
  line_t rd2_line;
  logic [SET_W-1:0] rd2_set;
  logic [TAG_W-1:0] rd2_tag;

  ipf_table_ctrl u_table_ctrl (
    .clk           (clk),
    .rst           (rst),
    .bist_running  (bist_running),
    .bist_end      (bist_end),
    .init_busy     (init_busy),
    .head_req      (head_valid),
    .head_line     (head_line),
    .head_id       (head_index),
    .dest_req      (dest_req),
    .dest_line     (dest_line),
    .dest_id       (dest_id),
    .dest_gnt      (dest_gnt),
    .write_req     (write_req),
    .write_urgent  (write_urgent),
    .write_set     (write_set),
    .write_way     (write_way),
    .write_entry   (write_entry),
    .write_ages    (write_ages),
    .write_gnt     (write_gnt),
    .age_req       (age_req),
    .age_set       (age_set),
    .age_way       (age_way),
    .age_ages      (age_ages),
    .age_gnt       (age_gnt),
    .landing       (landing),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata),
    .ram_age_wdata (ram_age_wdata),
    .rd1_valid     (rd1_valid),
    .rd1_set       (rd1_set),
    .rd2_valid     (rd2_valid),
    .rd2_dest      (rd2_dest),
    .rd2_id        (rd2_id),
    .rd2_line      (rd2_line),
    .rd2_set       (rd2_set),
    .rd2_tag       (rd2_tag),
    .cnt_lookup_skip (events[CNT_LOOKUP_SKIP]),
    .cnt_table_write (events[CNT_TABLE_WRITE]),
    .cnt_age_write   (events[CNT_AGE_WRITE])
  );

  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_valid;
  entry_t [WAYS-1:0] way_entry;
  logic [AGES_W-1:0] read_ages;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    ipf_sram_way #(
      .WAY (way)
    ) u_way (
      .clk         (clk),
      .scan_en     (scan_en),
      .ce          (ram_ce[way]),
      .we          (ram_we[way]),
      .addr        (ram_addr),
      .wdata       (ram_wdata),
      .bist_select (bist_select),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_code   (bist_code),
      .bist_check  (bist_check),
      .bist_mismatch (bist_mismatch[way]),
      .rd1_valid   (rd1_valid),
      .rd1_set     (rd1_set),
      .rd2_valid   (rd2_valid),
      .rd2_set     (rd2_set),
      .rd2_tag     (rd2_tag),
      .landing     (landing),
      .hit         (way_hit[way]),
      .valid       (way_valid[way]),
      .entry       (way_entry[way])
    );
  end

  ipf_sram_age u_age (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (ram_ce[WAYS]),
    .we          (ram_we[WAYS]),
    .addr        (ram_addr),
    .wdata       (ram_age_wdata),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_code   (bist_code),
    .bist_check  (bist_check),
    .bist_mismatch (bist_mismatch[WAYS]),
    .rd1_valid   (rd1_valid),
    .rd1_set     (rd1_set),
    .rd2_valid   (rd2_valid),
    .rd2_set     (rd2_set),
    .landing     (landing),
    .ages        (read_ages)
  );

  logic refresh_valid;
  copy_t refresh_copy;

  ipf_lookup u_lookup (
    .clk           (clk),
    .rst           (rst),
    .age_refresh   (settings.age_refresh),
    .rd2_valid     (rd2_valid),
    .rd2_dest      (rd2_dest),
    .rd2_id        (rd2_id),
    .rd2_line      (rd2_line),
    .rd2_set       (rd2_set),
    .rd2_tag       (rd2_tag),
    .way_hit       (way_hit),
    .way_valid     (way_valid),
    .way_entry     (way_entry),
    .ages          (read_ages),
    .lookup        (lookup),
    .hit_mode      (hit_mode),
    .refresh_valid (refresh_valid),
    .refresh_copy  (refresh_copy),
    .cnt_head_hit  (events[CNT_HEAD_HIT])
  );

  ipf_update u_update (
    .clk           (clk),
    .rst           (rst),
    .update_wait   (settings.update_wait),
    .landing       (landing),
    .size_req      (size_req),
    .pair_req      (pair_req),
    .refresh_valid (refresh_valid),
    .refresh_copy  (refresh_copy),
    .write_req     (write_req),
    .write_urgent  (write_urgent),
    .write_set     (write_set),
    .write_way     (write_way),
    .write_entry   (write_entry),
    .write_ages    (write_ages),
    .write_gnt     (write_gnt),
    .age_req       (age_req),
    .age_set       (age_set),
    .age_way       (age_way),
    .age_ages      (age_ages),
    .age_gnt       (age_gnt),
    .cnt_update_full  (events[CNT_UPDATE_FULL]),
    .cnt_update_stale (events[CNT_UPDATE_STALE]),
    .cnt_dest_dropped (events[CNT_DEST_DROPPED]),
    .cnt_conf_lowered (events[CNT_CONF_LOWERED]),
    .cnt_alloc        (events[CNT_ALLOC])
  );

endmodule
