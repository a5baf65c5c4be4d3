module grant_tab
  import harq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [15:0]                now,
  input  logic [15:0]                cutoff_lead,

  input  logic                       wr_valid,
  input  logic [3:0]                 wr_slot,
  // the descriptor fields of the grant stay with the walker in desc_rmw
  /* verilator lint_off UNUSEDSIGNAL */
  input  part_grant_t                wr_grant,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [NUM_SLOTS-1:0]       slot_reached,
  output logic [NUM_SLOTS-1:0][4:0]  slot_pt,

  input  logic [3:0]                 cut_rd_slot,
  output logic [15:0]                cut_rd_cutoff,

  input  logic [3:0]                 job_rd_slot,
  output logic [3:0]                 job_rd_process,
  output logic                       job_rd_tb,
  output logic [1:0]                 job_rd_rv,
  output logic                       job_rd_bg,
  output logic [8:0]                 job_rd_zc,
  output logic [4:0]                 job_rd_max_iter,
  output logic [9:0]                 job_rd_filler,

  input  logic [3:0]                 fb_rd_slot,
  output logic                       fb_rd_ndi,
  output logic [2:0]                 fb_rd_cbg_count_m1,
  output logic [15:0]                fb_rd_deadline
);

  typedef struct packed {
    logic [3:0]  process;
    logic        tb;
    logic        ndi;
    logic [1:0]  rv;
    logic [2:0]  cbg_count_m1;
    logic [15:0] cutoff;
    logic        bg;
    logic [8:0]  zc;
    logic [4:0]  max_iter;
    logic [9:0]  filler;
  } slot_fields_t;

  slot_fields_t [NUM_SLOTS-1:0] slot;

  // fields shared by every job of the grant; the head is written into the
  // first free slot in every cycle, so the write does not wait for the start
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      slot[wr_slot].process <= wr_grant.process;
      slot[wr_slot].tb <= wr_grant.tb;
      slot[wr_slot].ndi <= wr_grant.ndi;
      slot[wr_slot].rv <= wr_grant.rv;
      slot[wr_slot].cbg_count_m1 <= wr_grant.cbg_count_m1;
      slot[wr_slot].cutoff <= wr_grant.deadline - cutoff_lead;
      slot[wr_slot].bg <= wr_grant.bg;
      slot[wr_slot].zc <= wr_grant.zc;
      slot[wr_slot].max_iter <= wr_grant.max_iter;
      slot[wr_slot].filler <= wr_grant.filler;
    end
  end

  // cut-off reached, one cycle behind now
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_reached <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        slot_reached[s] <= reached(now, slot[s].cutoff);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_pt[s] = {slot[s].process, slot[s].tb};
    end
  end

  // lookups
  assign cut_rd_cutoff = slot[cut_rd_slot].cutoff;

  assign job_rd_process = slot[job_rd_slot].process;
  assign job_rd_tb = slot[job_rd_slot].tb;
  assign job_rd_rv = slot[job_rd_slot].rv;
  assign job_rd_bg = slot[job_rd_slot].bg;
  assign job_rd_zc = slot[job_rd_slot].zc;
  assign job_rd_max_iter = slot[job_rd_slot].max_iter;
  assign job_rd_filler = slot[job_rd_slot].filler;

  assign fb_rd_ndi = slot[fb_rd_slot].ndi;
  assign fb_rd_cbg_count_m1 = slot[fb_rd_slot].cbg_count_m1;
  // the feedback deadline is rebuilt from the cut-off, so CUTOFF_LEAD must
  // not change while a grant is held
  assign fb_rd_deadline = slot[fb_rd_slot].cutoff + cutoff_lead;

endmodule
