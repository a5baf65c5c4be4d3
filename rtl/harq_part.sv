module harq_part
  import harq_pkg::*;
#(
  parameter int READY_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] now,

  input  logic        grant_valid,
  input  part_grant_t grant_data,
  output logic        grant_ready,

  output logic        job_valid,
  output part_job_t   job_data,
  input  logic        job_done,
  input  job_tag_t    job_done_tag,
  input  logic        job_done_dispatched,
  input  logic        job_evict,
  input  job_tag_t    job_evict_tag,

  input  logic [3:0]  res_valid,
  input  logic [83:0] res_data,

  output logic        fb_valid,
  output part_fb_t    fb_data,
  input  logic        fb_ready,

  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        bist_start,
  output logic        bist_done,
  output logic [2:0]  bist_fail,
  output logic        init_done,
  output logic        idle,

  // scan enable and scan inputs are used only once the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [6:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [6:0]  scan_out
);

  // input registers
  logic         rst_q;
  logic [15:0]  now_q;
  logic         job_done_q;
  job_tag_t     job_done_tag_q;
  logic         job_done_dispatched_q;
  logic         job_evict_q;
  job_tag_t     job_evict_tag_q;
  logic [3:0]   res_valid_q;
  part_result_t [NUM_DEC-1:0] res_lane_q;
  logic         fb_ready_q;
  logic         cfg_sel_q;
  logic         cfg_write_q;
  logic [7:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;
  logic         bist_start_q;

  // the reset lands in a register at the pin like every other input
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      now_q <= 16'd0;
      job_done_q <= 1'b0;
      job_evict_q <= 1'b0;
      res_valid_q <= 4'd0;
      fb_ready_q <= 1'b0;
      cfg_sel_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      now_q <= now;
      job_done_q <= job_done;
      job_evict_q <= job_evict;
      res_valid_q <= res_valid;
      fb_ready_q <= fb_ready;
      cfg_sel_q <= cfg_sel;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    job_done_tag_q <= job_done_tag;
    job_done_dispatched_q <= job_done_dispatched;
    job_evict_tag_q <= job_evict_tag;
    res_lane_q <= res_data;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // scan chains are stitched in the layout
  assign scan_out = 7'd0;

  // memory BIST and bank clear
  logic        bist_sel;
  logic        mem_clear;
  logic        d_ce;
  logic        d_we;
  logic [7:0]  d_addr;
  logic [63:0] d_wdata;
  logic [63:0] d_rdata;
  logic        r_ce;
  logic        r_we;
  logic [7:0]  r_addr;
  logic [31:0] r_wdata;
  logic [31:0] r_rdata;
  logic        q_wen;
  logic [5:0]  q_waddr;
  logic [63:0] q_wdata;
  logic        q_ren;
  logic [5:0]  q_raddr;
  logic [63:0] q_rdata;

  mbist_eng u_mbist_eng (
    .clk        (clk),
    .rst        (rst_q),
    .bist_start (bist_start_q),
    .bist_sel   (bist_sel),
    .init_done  (init_done),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .mem_clear  (mem_clear),
    .d_ce       (d_ce),
    .d_we       (d_we),
    .d_addr     (d_addr),
    .d_wdata    (d_wdata),
    .d_rdata    (d_rdata),
    .r_ce       (r_ce),
    .r_we       (r_we),
    .r_addr     (r_addr),
    .r_wdata    (r_wdata),
    .r_rdata    (r_rdata),
    .q_wen      (q_wen),
    .q_waddr    (q_waddr),
    .q_wdata    (q_wdata),
    .q_ren      (q_ren),
    .q_raddr    (q_raddr),
    .q_rdata    (q_rdata)
  );

  // registers
  logic [23:0] sb_base;
  logic [3:0]  cb_shift;
  logic [15:0] cutoff_lead;
  logic [4:0]  slots_used;
  logic [5:0]  open_cbgs;
  logic [2:0]  stale_count;
  logic        expired_drop;
  logic        start;
  logic        late_take;
  logic [2:0]  skip_closed;
  logic        rep_valid;
  logic        rep_timeout;

  part_regs u_part_regs (
    .clk         (clk),
    .rst         (rst_q),
    .cfg_sel     (cfg_sel_q),
    .cfg_write   (cfg_write_q),
    .cfg_addr    (cfg_addr_q),
    .cfg_wdata   (cfg_wdata_q),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .sb_base     (sb_base),
    .cb_shift    (cb_shift),
    .cutoff_lead (cutoff_lead),
    .init_done   (init_done),
    .idle        (idle),
    .slots_used  (slots_used),
    .open_cbgs   (open_cbgs),
    .stale_add   (stale_count),
    .expired_add (expired_drop),
    .timeout_add ({2'd0, rep_valid && rep_timeout} + skip_closed),
    .grant_add   (start || late_take)
  );

  // grant queue
  logic        head_valid;
  part_grant_t head;
  logic        queue_valid;
  part_grant_t queue_grant;
  part_grant_t in_grant;
  logic        head_late;
  logic        late_room;
  part_grant_t late_grant;
  logic        late_behind;
  logic        grant_q_empty;

  grant_q u_grant_q (
    .clk         (clk),
    .rst         (rst_q),
    .run         (init_done && !bist_sel),
    .now         (now_q),
    .cutoff_lead (cutoff_lead),
    .grant_valid (grant_valid),
    .grant_data  (grant_data),
    .head_valid  (head_valid),
    .head        (head),
    .queue_valid (queue_valid),
    .queue_grant (queue_grant),
    .in_grant    (in_grant),
    .head_late   (head_late),
    .pop         (start),
    .late_room   (late_room),
    .late_take   (late_take),
    .late_grant  (late_grant),
    .late_behind (late_behind),
    .leave       (grant_ready),
    .empty       (grant_q_empty)
  );

  // grant table
  logic [NUM_SLOTS-1:0]      slot_reached;
  logic [NUM_SLOTS-1:0][4:0] slot_pt;
  logic [3:0]  start_slot;
  logic        slot_free;
  logic [3:0]  cut_rd_slot;
  logic [15:0] cut_rd_cutoff;
  logic [3:0]  job_rd_slot;
  logic [3:0]  job_rd_process;
  logic        job_rd_tb;
  logic [1:0]  job_rd_rv;
  logic        job_rd_bg;
  logic [8:0]  job_rd_zc;
  logic [4:0]  job_rd_max_iter;
  logic [9:0]  job_rd_filler;
  logic [3:0]  fb_rd_slot;
  logic        fb_rd_ndi;
  logic [2:0]  fb_rd_cbg_count_m1;
  logic [15:0] fb_rd_deadline;

  grant_tab u_grant_tab (
    .clk                (clk),
    .rst                (rst_q),
    .now                (now_q),
    .cutoff_lead        (cutoff_lead),
    .wr_valid           (head_valid && slot_free),
    .wr_slot            (start_slot),
    .wr_grant           (head),
    .slot_reached       (slot_reached),
    .slot_pt            (slot_pt),
    .cut_rd_slot        (cut_rd_slot),
    .cut_rd_cutoff      (cut_rd_cutoff),
    .job_rd_slot        (job_rd_slot),
    .job_rd_process     (job_rd_process),
    .job_rd_tb          (job_rd_tb),
    .job_rd_rv          (job_rd_rv),
    .job_rd_bg          (job_rd_bg),
    .job_rd_zc          (job_rd_zc),
    .job_rd_max_iter    (job_rd_max_iter),
    .job_rd_filler      (job_rd_filler),
    .fb_rd_slot         (fb_rd_slot),
    .fb_rd_ndi          (fb_rd_ndi),
    .fb_rd_cbg_count_m1 (fb_rd_cbg_count_m1),
    .fb_rd_deadline     (fb_rd_deadline)
  );

  // descriptor read-modify-write
  logic [7:0]   start_work;
  logic         start_new_data;
  logic [3:0]   late_valid;
  logic [3:0][4:0] late_pt;
  logic         late_stage_valid;
  logic [4:0]   late_stage_pt;
  logic [3:0]   skip_count;
  logic         late_forget;
  logic [4:0]   late_forget_pt;
  logic         skip_valid;
  logic         skip_ready;
  logic [3:0]   skip_slot;
  logic [7:0]   skip_work;
  logic         walk_forget;
  logic [4:0]   walk_forget_pt;
  logic [NUM_SLOTS-1:0] slot_used;
  logic         room_one;
  logic         room_two;
  logic [255:0] all_passed;
  logic [255:0] held_map;
  logic [255:0] held_prior;
  logic         drain_start;
  logic         drain_end;
  logic [31:0]  seen;
  logic [31:0]  last_ndi;
  logic         desc_ce;
  logic         desc_we;
  logic [7:0]   desc_addr;
  logic [63:0]  desc_wdata;
  logic [63:0]  desc_rdata;
  logic         rd_issue;
  logic [7:0]   rd_addr;
  logic [31:0]  result_rdata;
  logic         dec_valid;
  logic         dec_ready;
  logic [3:0]   dec_slot;
  logic [2:0]   dec_cbg;
  logic [1:0]   dec_gen;
  logic         dec_combine;
  logic [31:0]  dec_work;
  logic [31:0]  dec_held;
  logic [9:0]   dec_charge_full;
  logic [9:0]   dec_charge_incr;
  logic         dec_cut;
  logic [23:0]  dec_sb_base;
  logic [3:0]   dec_cb_shift;
  logic         open_valid;
  logic [3:0]   open_slot;
  logic [2:0]   open_cbg;
  logic [1:0]   open_gen;
  logic [31:0]  open_work;
  logic [31:0]  open_keep;
  logic         expand_busy;
  logic         tok_valid;
  logic         tok_ready;
  token_t       tok;
  logic [NUM_SLOTS-1:0] slot_hold;
  logic         desc_busy;

  desc_rmw u_desc_rmw (
    .clk              (clk),
    .rst              (rst_q),
    .run              (init_done && !bist_sel),
    .mem_clear        (mem_clear),
    .head_valid       (head_valid),
    .head             (head),
    .queue_valid      (queue_valid),
    .queue_grant      (queue_grant),
    .in_grant         (in_grant),
    .head_late        (head_late),
    .late_take        (late_take),
    .late_valid       (late_valid),
    .late_pt          (late_pt),
    .late_stage_valid (late_stage_valid),
    .late_stage_pt    (late_stage_pt),
    .start            (start),
    .start_slot       (start_slot),
    .slot_free        (slot_free),
    .start_work       (start_work),
    .start_new_data   (start_new_data),
    .slot_used        (slot_used),
    .slot_pt          (slot_pt),
    .slot_reached     (slot_reached),
    .room_one         (room_one),
    .room_two         (room_two),
    .all_passed       (all_passed),
    .held_map         (held_map),
    .held_prior       (held_prior),
    .seen             (seen),
    .last_ndi         (last_ndi),
    .sb_base          (sb_base),
    .cb_shift         (cb_shift),
    .desc_ce          (desc_ce),
    .desc_we          (desc_we),
    .desc_addr        (desc_addr),
    .desc_wdata       (desc_wdata),
    .desc_rdata       (desc_rdata),
    .rd_issue         (rd_issue),
    .rd_addr          (rd_addr),
    .result_rdata     (result_rdata),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_slot         (dec_slot),
    .dec_cbg          (dec_cbg),
    .dec_gen          (dec_gen),
    .dec_combine      (dec_combine),
    .dec_work         (dec_work),
    .dec_held         (dec_held),
    .dec_charge_full  (dec_charge_full),
    .dec_charge_incr  (dec_charge_incr),
    .dec_cut          (dec_cut),
    .dec_sb_base      (dec_sb_base),
    .dec_cb_shift     (dec_cb_shift),
    .open_valid       (open_valid),
    .open_slot        (open_slot),
    .open_cbg         (open_cbg),
    .open_gen         (open_gen),
    .open_work        (open_work),
    .open_keep        (open_keep),
    .expand_busy      (expand_busy),
    .tok_valid        (tok_valid),
    .tok_slot         (tok.slot),
    .slot_hold        (slot_hold),
    .skip_valid       (skip_valid),
    .skip_ready       (skip_ready),
    .skip_slot        (skip_slot),
    .skip_work        (skip_work),
    .skip_count       (skip_count),
    .walk_forget      (walk_forget),
    .walk_forget_pt   (walk_forget_pt),
    .busy             (desc_busy)
  );

  mem_desc u_mem_desc (
    .clk        (clk),
    .test_mode  (test_mode),
    .func_ce    (desc_ce),
    .func_we    (desc_we),
    .func_addr  (desc_addr),
    .func_wdata (desc_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (d_ce),
    .bist_we    (d_we),
    .bist_addr  (d_addr),
    .bist_wdata (d_wdata),
    .rdata      (desc_rdata)
  );

  assign d_rdata = desc_rdata;

  // open-CBG table and result bank
  logic        result_ce;
  logic        result_we;
  logic [7:0]  result_addr;
  logic [31:0] result_wdata;
  logic        track_empty;
  logic [3:0]  rep_slot;
  logic [2:0]  rep_cbg;
  logic [NUM_DEC-1:0]      iter_valid;
  logic [NUM_DEC-1:0][3:0] iter_slot;
  logic [NUM_DEC-1:0][4:0] iter_value;
  logic [31:0] forget;

  // transport blocks forgotten by a late grant or a walk cut at its cut-off
  always_comb begin
    forget = '0;
    if (late_forget) begin
      forget[late_forget_pt] = 1'b1;
    end
    if (walk_forget) begin
      forget[walk_forget_pt] = 1'b1;
    end
  end

  cbg_track u_cbg_track (
    .clk              (clk),
    .rst              (rst_q),
    .mem_clear        (mem_clear),
    .open_valid       (open_valid),
    .open_slot        (open_slot),
    .open_cbg         (open_cbg),
    .open_gen         (open_gen),
    .open_work        (open_work),
    .open_keep        (open_keep),
    .open_grows       (dec_charge_incr != 10'd0 && dec_held != 32'd0),
    .cut_valid        (dec_cut),
    .cut_work         (dec_work),
    .cut_held         (dec_held),
    .slot_used        (slot_used),
    .slot_pt          (slot_pt),
    .slot_reached     (slot_reached),
    .res_valid        (res_valid_q),
    .res_lane         (res_lane_q),
    .drop_valid       (drop_valid),
    .drop_tag         (drop_tag),
    .drop_held        (drop_held),
    .rd_issue         (rd_issue),
    .rd_addr          (rd_addr),
    .result_ce        (result_ce),
    .result_we        (result_we),
    .result_addr      (result_addr),
    .result_wdata     (result_wdata),
    .tb_valid         (start),
    .tb_pt            ({head.process, head.tb}),
    .tb_ndi           (head.ndi),
    .tb_clear         (start_new_data),
    .forget           (forget),
    .all_passed       (all_passed),
    .held_map         (held_map),
    .held_prior       (held_prior),
    .seen             (seen),
    .last_ndi         (last_ndi),
    .room_one         (room_one),
    .room_two         (room_two),
    .open_count       (open_cbgs),
    .empty            (track_empty),
    .iter_valid       (iter_valid),
    .iter_slot        (iter_slot),
    .iter_value       (iter_value),
    .rep_valid        (rep_valid),
    .drain_start      (drain_start),
    .drain_end        (drain_end),
    .rep_slot         (rep_slot),
    .rep_cbg          (rep_cbg),
    .rep_timeout      (rep_timeout),
    .stale_count      (stale_count)
  );

  mem_result u_mem_result (
    .clk        (clk),
    .test_mode  (test_mode),
    .func_ce    (result_ce),
    .func_we    (result_we),
    .func_addr  (result_addr),
    .func_wdata (result_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (r_ce),
    .bist_we    (r_we),
    .bist_addr  (r_addr),
    .bist_wdata (r_wdata),
    .rdata      (result_rdata)
  );

  assign r_rdata = result_rdata;

  // expansion, pending-job queue and ready list
  logic   queue_in_ready;
  logic   queue_out_valid;
  logic   queue_out_ready;
  token_t queue_out_token;
  logic   queue_empty;
  logic   queue_back_valid;
  logic   queue_back_ready;
  token_t queue_back_token;
  logic [6:0] queue_depth;
  logic   jq_wen;
  logic [5:0]  jq_waddr;
  logic [63:0] jq_wdata;
  logic   jq_ren;
  logic [5:0]  jq_raddr;
  logic [63:0] jq_rdata;
  logic     drop_valid;
  job_tag_t drop_tag;
  logic     drop_held;
  logic   ready_empty;

  cbg_expand u_cbg_expand (
    .clk             (clk),
    .rst             (rst_q),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_slot        (dec_slot),
    .dec_cbg         (dec_cbg),
    .dec_gen         (dec_gen),
    .dec_combine     (dec_combine),
    .dec_work        (dec_work),
    .dec_held        (dec_held),
    .dec_charge_full (dec_charge_full),
    .dec_charge_incr (dec_charge_incr),
    .dec_sb_base     (dec_sb_base),
    .dec_cb_shift    (dec_cb_shift),
    .tok_valid       (tok_valid),
    .tok_ready       (tok_ready),
    .tok             (tok),
    .busy            (expand_busy)
  );

  assign tok_ready = queue_in_ready;

  job_queue u_job_queue (
    .clk       (clk),
    .rst       (rst_q),
    .mem_clear (mem_clear),
    .in_valid  (tok_valid),
    .in_ready  (queue_in_ready),
    .in_token  (tok),
    .back_valid (queue_back_valid),
    .back_ready (queue_back_ready),
    .back_token (queue_back_token),
    .depth     (queue_depth),
    .out_valid (queue_out_valid),
    .out_ready (queue_out_ready),
    .out_token (queue_out_token),
    .empty     (queue_empty),
    .wen       (jq_wen),
    .waddr     (jq_waddr),
    .wdata     (jq_wdata),
    .ren       (jq_ren),
    .raddr     (jq_raddr),
    .rdata     (jq_rdata)
  );

  mem_jobq u_mem_jobq (
    .clk        (clk),
    .test_mode  (test_mode),
    .func_wen   (jq_wen),
    .func_waddr (jq_waddr),
    .func_wdata (jq_wdata),
    .func_ren   (jq_ren),
    .func_raddr (jq_raddr),
    .bist_sel   (bist_sel),
    .bist_wen   (q_wen),
    .bist_waddr (q_waddr),
    .bist_wdata (q_wdata),
    .bist_ren   (q_ren),
    .bist_raddr (q_raddr),
    .rdata      (jq_rdata)
  );

  assign q_rdata = jq_rdata;

  ready_list #(
    .DEPTH (READY_DEPTH)
  ) u_ready_list (
    .clk             (clk),
    .rst             (rst_q),
    .now             (now_q),
    .in_valid        (queue_out_valid),
    .in_ready        (queue_out_ready),
    .in_token        (queue_out_token),
    .queue_depth     (queue_depth),
    .queue_filled    (tok_valid && tok_ready),
    .back_ready      (queue_back_ready),
    .back_valid      (queue_back_valid),
    .back_token      (queue_back_token),
    .cut_rd_slot     (cut_rd_slot),
    .cut_rd_cutoff   (cut_rd_cutoff),
    .job_rd_slot     (job_rd_slot),
    .job_rd_process  (job_rd_process),
    .job_rd_tb       (job_rd_tb),
    .job_rd_rv       (job_rd_rv),
    .job_rd_bg       (job_rd_bg),
    .job_rd_zc       (job_rd_zc),
    .job_rd_max_iter (job_rd_max_iter),
    .job_rd_filler   (job_rd_filler),
    .job_valid       (job_valid),
    .job_data        (job_data),
    .job_done        (job_done_q),
    .job_done_tag    (job_done_tag_q),
    .job_dispatched  (job_done_dispatched_q),
    .job_evict       (job_evict_q),
    .job_evict_tag   (job_evict_tag_q),
    .drop_valid      (drop_valid),
    .drop_tag        (drop_tag),
    .drop_held       (drop_held),
    .expired_drop    (expired_drop),
    .empty           (ready_empty)
  );

  // slots and feedback
  logic fb_empty;

  fb_build u_fb_build (
    .clk                (clk),
    .rst                (rst_q),
    .start              (start),
    .start_slot         (start_slot),
    .start_work         (start_work),
    .slot_used          (slot_used),
    .used_count         (slots_used),
    .rep_valid          (rep_valid),
    .rep_slot           (rep_slot),
    .rep_cbg            (rep_cbg),
    .rep_timeout        (rep_timeout),
    .skip_valid         (skip_valid),
    .skip_ready         (skip_ready),
    .skip_slot          (skip_slot),
    .skip_work          (skip_work),
    .skip_count         (skip_count),
    .skip_closed        (skip_closed),
    .late_take          (late_take),
    .late_grant         (late_grant),
    .late_behind        (late_behind),
    .late_room          (late_room),
    .late_valid         (late_valid),
    .late_pt            (late_pt),
    .late_stage_valid   (late_stage_valid),
    .late_stage_pt      (late_stage_pt),
    .late_forget        (late_forget),
    .late_forget_pt     (late_forget_pt),
    .iter_valid         (iter_valid),
    .iter_slot          (iter_slot),
    .iter_value         (iter_value),
    .slot_hold          (slot_hold),
    .drain_start        (drain_start),
    .drain_end          (drain_end),
    .slot_pt            (slot_pt),
    .fb_rd_slot         (fb_rd_slot),
    .fb_rd_ndi          (fb_rd_ndi),
    .fb_rd_cbg_count_m1 (fb_rd_cbg_count_m1),
    .fb_rd_deadline     (fb_rd_deadline),
    .all_passed         (all_passed),
    .seen               (seen),
    .last_ndi           (last_ndi),
    .fb_valid           (fb_valid),
    .fb_data            (fb_data),
    .fb_ready           (fb_ready_q),
    .empty              (fb_empty)
  );

  // idle for the BIST start
  always_ff @(posedge clk) begin
    if (rst_q) begin
      idle <= 1'b0;
    end else begin
      idle <= grant_q_empty && fb_empty && track_empty && !desc_busy
              && !expand_busy && queue_empty && ready_empty;
    end
  end

endmodule
