module part_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_sel,
  input  logic        cfg_write,
  // byte offset and the upper data bits of every register are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic [23:0] sb_base,
  output logic [3:0]  cb_shift,
  output logic [15:0] cutoff_lead,

  input  logic        init_done,
  input  logic        idle,
  input  logic [4:0]  slots_used,
  input  logic [5:0]  open_cbgs,

  input  logic [2:0]  stale_add,
  input  logic        expired_add,
  input  logic [2:0]  timeout_add,
  input  logic        grant_add
);

  localparam logic [5:0] ADDR_SB_BASE = 6'h00;
  localparam logic [5:0] ADDR_CB_SHIFT = 6'h01;
  localparam logic [5:0] ADDR_CUTOFF_LEAD = 6'h02;
  localparam logic [5:0] ADDR_STATUS = 6'h03;
  localparam logic [5:0] ADDR_STALE_RESULTS = 6'h04;
  localparam logic [5:0] ADDR_EXPIRED = 6'h05;
  localparam logic [5:0] ADDR_TIMEOUTS = 6'h06;
  localparam logic [5:0] ADDR_GRANTS = 6'h07;

  logic [5:0] word;
  logic       write;

  assign word = cfg_addr[7:2];
  assign write = cfg_sel && cfg_write;

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      sb_base <= 24'd0;
      cb_shift <= 4'd0;
      cutoff_lead <= 16'd0;
    end else if (write) begin
      case (word)
        ADDR_SB_BASE: sb_base <= cfg_wdata[23:0];
        ADDR_CB_SHIFT: cb_shift <= cfg_wdata[3:0];
        ADDR_CUTOFF_LEAD: cutoff_lead <= cfg_wdata[15:0];
        default: ;
      endcase
    end
  end

  // event counters saturate at 65535; a write clears the count and the
  // events of the same cycle are added to the cleared value
  logic [15:0] stale_results;
  logic [15:0] expired;
  logic [15:0] timeouts;
  logic [15:0] grants;

  function automatic logic [15:0] count_up(input logic [15:0] count, input logic clear,
                                           input logic [2:0] add);
    logic [16:0] sum;
    sum = (clear ? 17'd0 : {1'b0, count}) + {14'd0, add};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      stale_results <= 16'd0;
      expired <= 16'd0;
      timeouts <= 16'd0;
      grants <= 16'd0;
    end else begin
      stale_results <= count_up(stale_results, write && word == ADDR_STALE_RESULTS, stale_add);
      expired <= count_up(expired, write && word == ADDR_EXPIRED, {2'd0, expired_add});
      timeouts <= count_up(timeouts, write && word == ADDR_TIMEOUTS, timeout_add);
      grants <= count_up(grants, write && word == ADDR_GRANTS, {2'd0, grant_add});
    end
  end

  // answer, one cycle after the request
  logic [31:0] read_data;

  always_comb begin
    case (word)
      ADDR_SB_BASE: read_data = {8'd0, sb_base};
      ADDR_CB_SHIFT: read_data = {28'd0, cb_shift};
      ADDR_CUTOFF_LEAD: read_data = {16'd0, cutoff_lead};
      ADDR_STATUS: read_data = {10'd0, open_cbgs, 3'd0, slots_used, 6'd0, idle, init_done};
      ADDR_STALE_RESULTS: read_data = {16'd0, stale_results};
      ADDR_EXPIRED: read_data = {16'd0, expired};
      ADDR_TIMEOUTS: read_data = {16'd0, timeouts};
      ADDR_GRANTS: read_data = {16'd0, grants};
      default: read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= cfg_sel;
      cfg_rdata <= (cfg_sel && !cfg_write) ? read_data : 32'd0;
    end
  end

endmodule
