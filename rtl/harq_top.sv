module harq_top
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  input  logic grant_valid,
  output logic grant_ready,
  input  logic [79:0] grant_data,

  input  logic occ_valid,
  output logic occ_ready,
  input  logic [31:0] occ_data,

  input  logic llr_in_valid,
  input  logic [271:0] llr_in,
  output logic llr_out_valid,
  output logic [271:0] llr_out,

  output logic job0_valid,
  input  logic job0_ready,
  output logic [95:0] job0_data,
  output logic job1_valid,
  input  logic job1_ready,
  output logic [95:0] job1_data,
  output logic job2_valid,
  input  logic job2_ready,
  output logic [95:0] job2_data,
  output logic job3_valid,
  input  logic job3_ready,
  output logic [95:0] job3_data,

  input  logic res0_valid,
  input  logic [47:0] res0_data,
  input  logic res1_valid,
  input  logic [47:0] res1_data,
  input  logic res2_valid,
  input  logic [47:0] res2_data,
  input  logic res3_valid,
  input  logic [47:0] res3_data,

  output logic fb_valid,
  input  logic fb_ready,
  output logic [63:0] fb_data,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  input  logic test_mode,
  // scan_in[63:56] feed the top's own chains, which are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] scan_out
);

  // resets
  logic [NUM_PARTS-1:0] part_rst;
  logic rst_west;
  logic rst_west_next;
  logic rst_centre;
  logic rst_east;
  logic reg_rst;
  logic reg_rst_core;
  logic core_rst_pending;
  logic core_rst_reg;
  logic ready;
  logic [NUM_PARTS-1:0] part_init_done;
  logic [15:0] drain_cycles;

  rst_ctl u_rst_ctl (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .part_rst(part_rst),
    .rst_west(rst_west),
    .rst_west_next(rst_west_next),
    .rst_centre(rst_centre),
    .rst_east(rst_east),
    .reg_rst(reg_rst),
    .reg_rst_core(reg_rst_core),
    .core_rst_pending(core_rst_pending),
    .core_rst_reg(core_rst_reg),
    .init_done(part_init_done),
    .drain_cycles(drain_cycles),
    .ready(ready)
  );

  // ticks
  logic [15:0] tick_div;
  logic [15:0] now;

  time_base u_time_base (
    .clk(clk),
    .rst(rst_centre),
    .tick_div(tick_div),
    .now(now)
  );

  // llr pass-through
  llr_pipe u_llr_pipe (
    .clk(clk),
    .rst(rst_west),
    .scan_en(scan_en),
    .in_valid(llr_in_valid),
    .in_data(llr_in),
    .out_valid(llr_out_valid),
    .out_data(llr_out)
  );

  // grants
  logic accept;
  logic ports_open;
  logic [NUM_PARTS-1:0] part_grant_valid;
  part_grant_t part_grant_data;
  logic [NUM_PARTS-1:0] part_grant_ready;
  logic grant_empty;

  grant_route u_grant_route (
    .clk(clk),
    .rst(rst_west),
    .rst_next(rst_west_next),
    .accept(ports_open),
    .grant_valid(grant_valid),
    .grant_ready(grant_ready),
    .grant_data(grant_data),
    .part_grant_valid(part_grant_valid),
    .part_grant_data(part_grant_data),
    .part_grant_ready(part_grant_ready),
    .empty(grant_empty)
  );

  // occupancy release
  logic rel_valid;
  logic [2:0] rel_carrier;
  logic [15:0] rel_units;
  logic occ_empty;

  occ_route u_occ_route (
    .clk(clk),
    .rst(rst_west),
    .rst_next(rst_west_next),
    .accept(ports_open),
    .occ_valid(occ_valid),
    .occ_ready(occ_ready),
    .occ_data(occ_data),
    .rel_valid(rel_valid),
    .rel_carrier(rel_carrier),
    .rel_units(rel_units),
    .empty(occ_empty)
  );

  // budgets
  logic charge_valid;
  logic [2:0] charge_carrier;
  logic [9:0] charge_units;
  logic occ_wr_valid;
  logic [3:0] occ_wr_sel;
  logic [15:0] occ_wr_data;
  logic [NUM_PARTS-1:0][15:0] carrier_free;
  logic [15:0] global_free;
  logic [NUM_PARTS:0] occ_error;
  logic [NUM_PARTS:0] occ_error_clr;

  occ_budget u_occ_budget (
    .clk(clk),
    .rst(rst_centre),
    .charge_valid(charge_valid),
    .charge_carrier(charge_carrier),
    .charge_units(charge_units),
    .rel_valid(rel_valid),
    .rel_carrier(rel_carrier),
    .rel_units(rel_units),
    .wr_valid(occ_wr_valid),
    .wr_sel(occ_wr_sel),
    .wr_data(occ_wr_data),
    .carrier_free(carrier_free),
    .global_free(global_free),
    .error(occ_error),
    .error_clr(occ_error_clr)
  );

  // pick and dispatch
  logic [NUM_PARTS-1:0] part_job_valid;
  part_job_t [NUM_PARTS-1:0] part_job_data;
  logic [NUM_PARTS-1:0] part_job_done;
  job_tag_t [NUM_PARTS-1:0] part_job_done_tag;
  logic [NUM_PARTS-1:0] part_job_done_dispatched;
  logic [NUM_PARTS-1:0] part_job_evict;
  job_tag_t [NUM_PARTS-1:0] part_job_evict_tag;
  logic disp_valid;
  logic [1:0] disp_port;
  job_t disp_job;
  logic [NUM_DEC-1:0] port_credit_return;
  logic [NUM_PARTS-1:0] expired_drop;
  logic arb_empty;

  job_arb u_job_arb (
    .clk(clk),
    .rst(rst_centre),
    .now(now),
    .part_job_valid(part_job_valid),
    .part_job_data(part_job_data),
    .part_job_done(part_job_done),
    .part_job_done_tag(part_job_done_tag),
    .part_job_done_dispatched(part_job_done_dispatched),
    .part_job_evict(part_job_evict),
    .part_job_evict_tag(part_job_evict_tag),
    .carrier_free(carrier_free),
    .global_free(global_free),
    .charge_valid(charge_valid),
    .charge_carrier(charge_carrier),
    .charge_units(charge_units),
    .disp_valid(disp_valid),
    .disp_port(disp_port),
    .disp_job(disp_job),
    .port_credit_return(port_credit_return),
    .expired_drop(expired_drop),
    .empty(arb_empty)
  );

  logic [NUM_DEC-1:0] job_valid;
  logic [NUM_DEC-1:0] job_ready;
  job_t [NUM_DEC-1:0] job_data;
  logic disp_empty;

  job_disp u_job_disp (
    .clk(clk),
    .rst(rst_east),
    .disp_valid(disp_valid),
    .disp_port(disp_port),
    .disp_job(disp_job),
    .port_credit_return(port_credit_return),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .empty(disp_empty)
  );

  assign job0_valid = job_valid[0];
  assign job1_valid = job_valid[1];
  assign job2_valid = job_valid[2];
  assign job3_valid = job_valid[3];
  assign job0_data = job_data[0];
  assign job1_data = job_data[1];
  assign job2_data = job_data[2];
  assign job3_data = job_data[3];
  assign job_ready = {job3_ready, job2_ready, job1_ready, job0_ready};

  // results
  logic [NUM_PARTS-1:0][3:0] part_res_valid;
  logic [83:0] part_res_data;
  logic [2:0] discard_count;

  res_route u_res_route (
    .clk(clk),
    .rst(rst_east),
    .accept(accept),
    .res_valid({res3_valid, res2_valid, res1_valid, res0_valid}),
    .res_data({res3_data, res2_data, res1_data, res0_data}),
    .part_res_valid(part_res_valid),
    .part_res_data(part_res_data),
    .discard_count(discard_count)
  );

  // feedback
  logic [NUM_PARTS-1:0] part_fb_valid;
  part_fb_t [NUM_PARTS-1:0] part_fb_data;
  logic [NUM_PARTS-1:0] part_fb_ready;
  logic fb_empty;

  fb_merge u_fb_merge (
    .clk(clk),
    .rst(rst_centre),
    .part_fb_valid(part_fb_valid),
    .part_fb_data(part_fb_data),
    .part_fb_ready(part_fb_ready),
    .fb_valid(fb_valid),
    .fb_ready(fb_ready),
    .fb_data(fb_data),
    .empty(fb_empty)
  );

  // register port
  logic access_valid;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;
  logic access_busy;

  reg_if u_reg_if (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .core_rst_reg(core_rst_reg),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst(rst_centre),
    .core_rst_pending(core_rst_pending),
    .reg_rst_core(reg_rst_core),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_busy(access_busy)
  );

  logic [NUM_PARTS-1:0] cfg_sel;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [NUM_PARTS-1:0] cfg_ack;
  logic [NUM_PARTS-1:0][31:0] cfg_rdata;
  logic bist_ctrl_write;
  logic bist_ctrl_start;
  logic bist_busy;
  logic bist_refused;
  logic bist_done;
  logic [3*NUM_PARTS-1:0] bist_fail;
  logic [15:0] bist_cycles;
  logic idle;

  reg_file u_reg_file (
    .clk(clk),
    .rst(rst_centre),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_busy(access_busy),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .ready(ready),
    .idle(idle),
    .bist_busy(bist_busy),
    .bist_refused(bist_refused),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_cycles(bist_cycles),
    .bist_ctrl_write(bist_ctrl_write),
    .bist_ctrl_start(bist_ctrl_start),
    .tick_div(tick_div),
    .now(now),
    .drain_cycles(drain_cycles),
    .carrier_free(carrier_free),
    .global_free(global_free),
    .occ_wr_valid(occ_wr_valid),
    .occ_wr_sel(occ_wr_sel),
    .occ_wr_data(occ_wr_data),
    .occ_error(occ_error),
    .occ_error_clr(occ_error_clr),
    .expired_drop(expired_drop),
    .discard_count(discard_count)
  );

  // memory bist
  logic [NUM_PARTS-1:0] part_idle;
  logic bist_start;
  logic [NUM_PARTS-1:0] part_bist_done;
  logic [NUM_PARTS-1:0][2:0] part_bist_fail;

  mbist_ctl u_mbist_ctl (
    .clk(clk),
    .rst(rst_centre),
    .ctrl_write(bist_ctrl_write),
    .ctrl_start(bist_ctrl_start),
    .ready(ready),
    .part_idle(part_idle),
    .unit_empty({grant_empty, occ_empty, arb_empty, disp_empty, fb_empty}),
    .bist_start(bist_start),
    .part_bist_done(part_bist_done),
    .part_bist_fail(part_bist_fail),
    .busy(bist_busy),
    .refused(bist_refused),
    .done(bist_done),
    .fail(bist_fail),
    .cycles(bist_cycles),
    .idle(idle),
    .accept(accept),
    .ports_open(ports_open)
  );

  // partitions
  harq_part u_part0 (
    .clk(clk),
    .rst(part_rst[0]),
    .now(now),
    .grant_valid(part_grant_valid[0]),
    .grant_data(part_grant_data),
    .grant_ready(part_grant_ready[0]),
    .job_valid(part_job_valid[0]),
    .job_data(part_job_data[0]),
    .job_done(part_job_done[0]),
    .job_done_tag(part_job_done_tag[0]),
    .job_done_dispatched(part_job_done_dispatched[0]),
    .job_evict(part_job_evict[0]),
    .job_evict_tag(part_job_evict_tag[0]),
    .res_valid(part_res_valid[0]),
    .res_data(part_res_data),
    .fb_valid(part_fb_valid[0]),
    .fb_data(part_fb_data[0]),
    .fb_ready(part_fb_ready[0]),
    .cfg_sel(cfg_sel[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[0]),
    .bist_start(bist_start),
    .bist_done(part_bist_done[0]),
    .bist_fail(part_bist_fail[0]),
    .init_done(part_init_done[0]),
    .idle(part_idle[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[6:0]),
    .scan_out(scan_out[6:0])
  );

  harq_part u_part1 (
    .clk(clk),
    .rst(part_rst[1]),
    .now(now),
    .grant_valid(part_grant_valid[1]),
    .grant_data(part_grant_data),
    .grant_ready(part_grant_ready[1]),
    .job_valid(part_job_valid[1]),
    .job_data(part_job_data[1]),
    .job_done(part_job_done[1]),
    .job_done_tag(part_job_done_tag[1]),
    .job_done_dispatched(part_job_done_dispatched[1]),
    .job_evict(part_job_evict[1]),
    .job_evict_tag(part_job_evict_tag[1]),
    .res_valid(part_res_valid[1]),
    .res_data(part_res_data),
    .fb_valid(part_fb_valid[1]),
    .fb_data(part_fb_data[1]),
    .fb_ready(part_fb_ready[1]),
    .cfg_sel(cfg_sel[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1]),
    .bist_start(bist_start),
    .bist_done(part_bist_done[1]),
    .bist_fail(part_bist_fail[1]),
    .init_done(part_init_done[1]),
    .idle(part_idle[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[13:7]),
    .scan_out(scan_out[13:7])
  );

  harq_part u_part2 (
    .clk(clk),
    .rst(part_rst[2]),
    .now(now),
    .grant_valid(part_grant_valid[2]),
    .grant_data(part_grant_data),
    .grant_ready(part_grant_ready[2]),
    .job_valid(part_job_valid[2]),
    .job_data(part_job_data[2]),
    .job_done(part_job_done[2]),
    .job_done_tag(part_job_done_tag[2]),
    .job_done_dispatched(part_job_done_dispatched[2]),
    .job_evict(part_job_evict[2]),
    .job_evict_tag(part_job_evict_tag[2]),
    .res_valid(part_res_valid[2]),
    .res_data(part_res_data),
    .fb_valid(part_fb_valid[2]),
    .fb_data(part_fb_data[2]),
    .fb_ready(part_fb_ready[2]),
    .cfg_sel(cfg_sel[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2]),
    .bist_start(bist_start),
    .bist_done(part_bist_done[2]),
    .bist_fail(part_bist_fail[2]),
    .init_done(part_init_done[2]),
    .idle(part_idle[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[20:14]),
    .scan_out(scan_out[20:14])
  );

  harq_part u_part3 (
    .clk(clk),
    .rst(part_rst[3]),
    .now(now),
    .grant_valid(part_grant_valid[3]),
    .grant_data(part_grant_data),
    .grant_ready(part_grant_ready[3]),
    .job_valid(part_job_valid[3]),
    .job_data(part_job_data[3]),
    .job_done(part_job_done[3]),
    .job_done_tag(part_job_done_tag[3]),
    .job_done_dispatched(part_job_done_dispatched[3]),
    .job_evict(part_job_evict[3]),
    .job_evict_tag(part_job_evict_tag[3]),
    .res_valid(part_res_valid[3]),
    .res_data(part_res_data),
    .fb_valid(part_fb_valid[3]),
    .fb_data(part_fb_data[3]),
    .fb_ready(part_fb_ready[3]),
    .cfg_sel(cfg_sel[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3]),
    .bist_start(bist_start),
    .bist_done(part_bist_done[3]),
    .bist_fail(part_bist_fail[3]),
    .init_done(part_init_done[3]),
    .idle(part_idle[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[27:21]),
    .scan_out(scan_out[27:21])
  );

  harq_part u_part4 (
    .clk(clk),
    .rst(part_rst[4]),
    .now(now),
    .grant_valid(part_grant_valid[4]),
    .grant_data(part_grant_data),
    .grant_ready(part_grant_ready[4]),
    .job_valid(part_job_valid[4]),
    .job_data(part_job_data[4]),
    .job_done(part_job_done[4]),
    .job_done_tag(part_job_done_tag[4]),
    .job_done_dispatched(part_job_done_dispatched[4]),
    .job_evict(part_job_evict[4]),
    .job_evict_tag(part_job_evict_tag[4]),
    .res_valid(part_res_valid[4]),
    .res_data(part_res_data),
    .fb_valid(part_fb_valid[4]),
    .fb_data(part_fb_data[4]),
    .fb_ready(part_fb_ready[4]),
    .cfg_sel(cfg_sel[4]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[4]),
    .cfg_rdata(cfg_rdata[4]),
    .bist_start(bist_start),
    .bist_done(part_bist_done[4]),
    .bist_fail(part_bist_fail[4]),
    .init_done(part_init_done[4]),
    .idle(part_idle[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[34:28]),
    .scan_out(scan_out[34:28])
  );

  harq_part u_part5 (
    .clk(clk),
    .rst(part_rst[5]),
    .now(now),
    .grant_valid(part_grant_valid[5]),
    .grant_data(part_grant_data),
    .grant_ready(part_grant_ready[5]),
    .job_valid(part_job_valid[5]),
    .job_data(part_job_data[5]),
    .job_done(part_job_done[5]),
    .job_done_tag(part_job_done_tag[5]),
    .job_done_dispatched(part_job_done_dispatched[5]),
    .job_evict(part_job_evict[5]),
    .job_evict_tag(part_job_evict_tag[5]),
    .res_valid(part_res_valid[5]),
    .res_data(part_res_data),
    .fb_valid(part_fb_valid[5]),
    .fb_data(part_fb_data[5]),
    .fb_ready(part_fb_ready[5]),
    .cfg_sel(cfg_sel[5]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[5]),
    .cfg_rdata(cfg_rdata[5]),
    .bist_start(bist_start),
    .bist_done(part_bist_done[5]),
    .bist_fail(part_bist_fail[5]),
    .init_done(part_init_done[5]),
    .idle(part_idle[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[41:35]),
    .scan_out(scan_out[41:35])
  );

  harq_part u_part6 (
    .clk(clk),
    .rst(part_rst[6]),
    .now(now),
    .grant_valid(part_grant_valid[6]),
    .grant_data(part_grant_data),
    .grant_ready(part_grant_ready[6]),
    .job_valid(part_job_valid[6]),
    .job_data(part_job_data[6]),
    .job_done(part_job_done[6]),
    .job_done_tag(part_job_done_tag[6]),
    .job_done_dispatched(part_job_done_dispatched[6]),
    .job_evict(part_job_evict[6]),
    .job_evict_tag(part_job_evict_tag[6]),
    .res_valid(part_res_valid[6]),
    .res_data(part_res_data),
    .fb_valid(part_fb_valid[6]),
    .fb_data(part_fb_data[6]),
    .fb_ready(part_fb_ready[6]),
    .cfg_sel(cfg_sel[6]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[6]),
    .cfg_rdata(cfg_rdata[6]),
    .bist_start(bist_start),
    .bist_done(part_bist_done[6]),
    .bist_fail(part_bist_fail[6]),
    .init_done(part_init_done[6]),
    .idle(part_idle[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[48:42]),
    .scan_out(scan_out[48:42])
  );

  harq_part u_part7 (
    .clk(clk),
    .rst(part_rst[7]),
    .now(now),
    .grant_valid(part_grant_valid[7]),
    .grant_data(part_grant_data),
    .grant_ready(part_grant_ready[7]),
    .job_valid(part_job_valid[7]),
    .job_data(part_job_data[7]),
    .job_done(part_job_done[7]),
    .job_done_tag(part_job_done_tag[7]),
    .job_done_dispatched(part_job_done_dispatched[7]),
    .job_evict(part_job_evict[7]),
    .job_evict_tag(part_job_evict_tag[7]),
    .res_valid(part_res_valid[7]),
    .res_data(part_res_data),
    .fb_valid(part_fb_valid[7]),
    .fb_data(part_fb_data[7]),
    .fb_ready(part_fb_ready[7]),
    .cfg_sel(cfg_sel[7]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[7]),
    .cfg_rdata(cfg_rdata[7]),
    .bist_start(bist_start),
    .bist_done(part_bist_done[7]),
    .bist_fail(part_bist_fail[7]),
    .init_done(part_init_done[7]),
    .idle(part_idle[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[55:49]),
    .scan_out(scan_out[55:49])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[63:56] = '0;

endmodule
