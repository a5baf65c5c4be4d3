module reg_file
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic access_valid,
  input  logic access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,
  output logic access_busy,

  output logic [NUM_PARTS-1:0] cfg_sel,
  output logic cfg_write,
  output logic [7:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [NUM_PARTS-1:0] cfg_ack,
  input  logic [NUM_PARTS-1:0][31:0] cfg_rdata,

  input  logic ready,
  input  logic idle,
  input  logic bist_busy,
  input  logic bist_refused,
  input  logic bist_done,
  input  logic [3*NUM_PARTS-1:0] bist_fail,
  input  logic [15:0] bist_cycles,
  output logic bist_ctrl_write,
  output logic bist_ctrl_start,

  output logic [15:0] tick_div,
  input  logic [15:0] now,
  output logic [15:0] drain_cycles,

  input  logic [NUM_PARTS-1:0][15:0] carrier_free,
  input  logic [15:0] global_free,
  output logic occ_wr_valid,
  output logic [3:0] occ_wr_sel,
  output logic [15:0] occ_wr_data,
  input  logic [NUM_PARTS:0] occ_error,
  output logic [NUM_PARTS:0] occ_error_clr,

  input  logic [NUM_PARTS-1:0] expired_drop,
  input  logic [2:0] discard_count
);

  localparam logic [31:0] ID_VALUE = 32'h4841_5251;
  localparam logic [15:0] TICK_DIV_RESET = 16'd799;
  localparam logic [15:0] DRAIN_RESET = 16'd1024;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_TICK_DIV = 8'h08;
  localparam logic [7:0] ADDR_NOW = 8'h0C;
  localparam logic [7:0] ADDR_DRAIN = 8'h10;
  localparam logic [7:0] ADDR_GLOBAL_FREE = 8'h14;
  localparam logic [7:0] ADDR_OCC_ERROR = 8'h18;
  localparam logic [7:0] ADDR_EXPIRED = 8'h1C;
  localparam logic [7:0] ADDR_DISCARDED = 8'h20;
  localparam logic [7:0] ADDR_BIST_CTRL = 8'h24;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h28;
  localparam logic [7:0] ADDR_BIST_CYCLES = 8'h2C;
  localparam logic [2:0] CARRIER_FREE_BLOCK = 3'b010;

  typedef enum logic [1:0] {
    FREE,
    DECODE,
    PART_WAIT
  } state_t;

  state_t state;
  logic write;
  logic [15:0] addr;
  logic [31:0] wdata;

  // access taken over from the register port crossing
  always_ff @(posedge clk) begin
    if (access_valid) begin
      write <= access_write;
      addr <= access_addr;
      wdata <= access_wdata;
    end
  end

  // decode
  logic [7:0] offset;
  logic top_hit;
  logic part_hit;
  logic [2:0] part_index;
  logic top_write;
  logic [15:0] expired_count;
  logic [15:0] discarded_count;
  logic [31:0] top_rdata;

  assign offset = {addr[7:2], 2'b00};
  assign part_index = 3'(addr[11:8] - 4'd1);
  assign top_hit = addr[15:8] == 8'd0;
  assign part_hit = addr[15:12] == 4'd0 && addr[11:8] != 4'd0 && addr[11:8] <= 4'(NUM_PARTS);
  assign top_write = state == DECODE && top_hit && write;

  always_comb begin
    top_rdata = 32'd0;
    case (offset)
      ADDR_ID: top_rdata = ID_VALUE;
      ADDR_STATUS: top_rdata = {26'd0, |occ_error, idle, bist_done, bist_refused, bist_busy, ready};
      ADDR_TICK_DIV: top_rdata = {16'd0, tick_div};
      ADDR_NOW: top_rdata = {16'd0, now};
      ADDR_DRAIN: top_rdata = {16'd0, drain_cycles};
      ADDR_GLOBAL_FREE: top_rdata = {16'd0, global_free};
      ADDR_OCC_ERROR: top_rdata = {{(31 - NUM_PARTS){1'b0}}, occ_error};
      ADDR_EXPIRED: top_rdata = {16'd0, expired_count};
      ADDR_DISCARDED: top_rdata = {16'd0, discarded_count};
      ADDR_BIST_FAIL: top_rdata = {{(32 - 3 * NUM_PARTS){1'b0}}, bist_fail};
      ADDR_BIST_CYCLES: top_rdata = {16'd0, bist_cycles};
      default: begin
        if (offset[7:5] == CARRIER_FREE_BLOCK) begin
          top_rdata = {16'd0, carrier_free[offset[4:2]]};
        end
      end
    endcase
  end

  // partition answers along the strip, west and east halves meet at the centre
  localparam int HALF = NUM_PARTS / 2;

  logic part_ack;
  logic [31:0] part_rdata;
  logic [NUM_PARTS-1:0][31:0] rdata_chain;

  always_comb begin
    for (int p = 0; p < HALF; p++) begin
      rdata_chain[p] = cfg_ack[p] ? cfg_rdata[p] : '0;
      if (p > 0) begin
        rdata_chain[p] = rdata_chain[p] | rdata_chain[p-1];
      end
    end
    for (int p = NUM_PARTS - 1; p >= HALF; p--) begin
      rdata_chain[p] = cfg_ack[p] ? cfg_rdata[p] : '0;
      if (p < NUM_PARTS - 1) begin
        rdata_chain[p] = rdata_chain[p] | rdata_chain[p+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    part_rdata <= rdata_chain[HALF-1] | rdata_chain[HALF];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_ack <= 1'b0;
    end else begin
      part_ack <= |cfg_ack;
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FREE;
      access_done <= 1'b0;
      access_rdata <= 32'd0;
      cfg_sel <= '0;
    end else begin
      access_done <= 1'b0;
      cfg_sel <= '0;
      case (state)
        FREE: begin
          if (access_valid) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (part_hit) begin
            cfg_sel[part_index] <= 1'b1;
            state <= PART_WAIT;
          end else begin
            access_done <= 1'b1;
            access_rdata <= top_hit && !write ? top_rdata : 32'd0;
            state <= FREE;
          end
        end
        default: begin
          if (part_ack) begin
            access_done <= 1'b1;
            access_rdata <= write ? 32'd0 : part_rdata;
            state <= FREE;
          end
        end
      endcase
    end
  end

  assign access_busy = state != FREE;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      cfg_write <= write;
      cfg_addr <= addr[7:0];
      cfg_wdata <= wdata;
    end
  end

  // top registers
  always_ff @(posedge clk) begin
    if (rst) begin
      tick_div <= TICK_DIV_RESET;
      drain_cycles <= DRAIN_RESET;
      occ_wr_valid <= 1'b0;
      occ_wr_sel <= 4'd0;
      occ_wr_data <= 16'd0;
      occ_error_clr <= '0;
      bist_ctrl_write <= 1'b0;
      bist_ctrl_start <= 1'b0;
    end else begin
      occ_wr_valid <= 1'b0;
      occ_error_clr <= '0;
      bist_ctrl_write <= 1'b0;
      if (top_write) begin
        case (offset)
          ADDR_TICK_DIV: tick_div <= wdata[15:0];
          ADDR_DRAIN: drain_cycles <= wdata[15:0];
          ADDR_GLOBAL_FREE: begin
            occ_wr_valid <= 1'b1;
            occ_wr_sel <= 4'(NUM_PARTS);
            occ_wr_data <= wdata[15:0];
          end
          ADDR_OCC_ERROR: occ_error_clr <= wdata[NUM_PARTS:0];
          ADDR_BIST_CTRL: begin
            bist_ctrl_write <= 1'b1;
            bist_ctrl_start <= wdata[0];
          end
          default: begin
            if (offset[7:5] == CARRIER_FREE_BLOCK) begin
              occ_wr_valid <= 1'b1;
              occ_wr_sel <= {1'b0, offset[4:2]};
              occ_wr_data <= wdata[15:0];
            end
          end
        endcase
      end
    end
  end

  // event counters, a write clears them but keeps the events of its own cycle
  logic [3:0] expired_events;
  logic [16:0] expired_sum;
  logic [16:0] discarded_sum;
  logic expired_clear;
  logic discarded_clear;

  logic [3:0] expired_now;

  always_comb begin
    expired_now = 4'd0;
    for (int p = 0; p < NUM_PARTS; p++) begin
      expired_now = expired_now + {3'd0, expired_drop[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expired_events <= 4'd0;
    end else begin
      expired_events <= expired_now;
    end
  end

  assign expired_clear = top_write && offset == ADDR_EXPIRED;
  assign discarded_clear = top_write && offset == ADDR_DISCARDED;
  assign expired_sum = (expired_clear ? 17'd0 : {1'b0, expired_count}) + {13'd0, expired_events};
  assign discarded_sum = (discarded_clear ? 17'd0 : {1'b0, discarded_count}) + {14'd0, discard_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      expired_count <= 16'd0;
      discarded_count <= 16'd0;
    end else begin
      expired_count <= expired_sum[16] ? 16'hffff : expired_sum[15:0];
      discarded_count <= discarded_sum[16] ? 16'hffff : discarded_sum[15:0];
    end
  end

endmodule
