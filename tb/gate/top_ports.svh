  logic [63:0] scan_in = '0;
  logic [63:0] scan_out;

  // functional inputs idle, with every sink ready
  logic grant_valid = 1'b0;
  logic [79:0] grant_data = '0;
  logic occ_valid = 1'b0;
  logic [31:0] occ_data = '0;
  logic llr_in_valid = 1'b0;
  logic [271:0] llr_in = '0;
  logic job0_ready = 1'b1;
  logic job1_ready = 1'b1;
  logic job2_ready = 1'b1;
  logic job3_ready = 1'b1;
  logic res0_valid = 1'b0;
  logic res1_valid = 1'b0;
  logic res2_valid = 1'b0;
  logic res3_valid = 1'b0;
  logic [47:0] res0_data = '0;
  logic [47:0] res1_data = '0;
  logic [47:0] res2_data = '0;
  logic [47:0] res3_data = '0;
  logic fb_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  logic grant_ready;
  logic occ_ready;
  logic llr_out_valid;
  logic [271:0] llr_out;
  logic job0_valid;
  logic job1_valid;
  logic job2_valid;
  logic job3_valid;
  logic [95:0] job0_data;
  logic [95:0] job1_data;
  logic [95:0] job2_data;
  logic [95:0] job3_data;
  logic fb_valid;
  logic [63:0] fb_data;
  logic reg_ack;
  logic [31:0] reg_rdata;

  harq_top dut (.*);
