module reg_if (
  input  logic reg_clk,
  input  logic reg_rst,
  input  logic core_rst_reg,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic clk,
  input  logic rst,
  input  logic core_rst_pending,
  input  logic reg_rst_core,
  output logic access_valid,
  output logic access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata,
  input  logic access_busy
);

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_ARM,
    PORT_WAIT,
    PORT_GUARD,
    PORT_ACK
  } port_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_SETTLE,
    CORE_ACK
  } core_state_t;

  logic cross_req;
  logic cross_ack;
  logic core_idle;
  logic [31:0] core_rdata;

  // register port side

  port_state_t port_state;
  logic req_in;
  logic ack_seen;
  logic core_idle_seen;

  sync_2ff u_ack_sync (
    .clk(reg_clk),
    .d(cross_ack),
    .q(ack_seen)
  );

  sync_2ff u_idle_sync (
    .clk(reg_clk),
    .d(core_idle),
    .q(core_idle_seen)
  );

  // A core reset seen on this side holds back the acknowledge until any
  // acknowledge raised just before the reset has been cleared and has passed
  // the synchronizer. The core side then performs the access again.
  localparam int CUT_HOLD = 6;

  logic [2:0] cut_hold;

  // The core's acknowledge is held for GUARD cycles before reg_ack rises, so
  // that a core reset asserted while the acknowledge crossed, which clears
  // the register just written, is seen here first and the access waits for
  // the core to perform it again.
  localparam int GUARD = 4;

  logic [2:0] guard;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      cut_hold <= 3'd0;
    end else if (core_rst_reg) begin
      cut_hold <= 3'(CUT_HOLD);
    end else if (cut_hold != 3'd0) begin
      cut_hold <= cut_hold - 3'd1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      port_state <= PORT_IDLE;
      req_in <= 1'b0;
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      req_in <= reg_req;
      case (port_state)
        PORT_IDLE: begin
          if (req_in && !ack_seen && core_idle_seen) begin
            port_state <= PORT_ARM;
          end
        end
        PORT_ARM: begin
          cross_req <= 1'b1;
          port_state <= PORT_WAIT;
        end
        PORT_WAIT: begin
          if (ack_seen && !core_rst_reg && cut_hold == 3'd0) begin
            guard <= 3'd1;
            port_state <= PORT_GUARD;
          end
        end
        PORT_GUARD: begin
          if (core_rst_reg || !ack_seen) begin
            port_state <= PORT_WAIT;
          end else if (guard != 3'(GUARD)) begin
            guard <= guard + 3'd1;
          end else begin
            cross_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= core_rdata;
            port_state <= PORT_ACK;
          end
        end
        default: begin
          if (!req_in) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // The request is held steady by the requester, so the fields are taken
  // from the pins one cycle after the request is seen and stay put until the
  // core has acknowledged.
  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_IDLE && req_in && !ack_seen && core_idle_seen) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // core side

  core_state_t core_state;
  logic req_seen;

  sync_2ff u_req_sync (
    .clk(clk),
    .d(cross_req),
    .q(req_seen)
  );

  // A core reset can cut off an acknowledge that the port side has already
  // seen, and that side takes up to three of its cycles to drop the request.
  // The core side waits out that time before it serves a request, so that it
  // never changes the read data while the port side is taking it.
  localparam int HOLD_OFF = 31;

  logic [4:0] hold_off;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_off <= 5'd0;
    end else if (hold_off != 5'(HOLD_OFF)) begin
      hold_off <= hold_off + 5'd1;
    end
  end

  // A write lands at the edge that raises access_done. A reset asserted at
  // the pin before that edge shows in core_rst_pending one or two edges
  // later and stays there until it resets this side, so the acknowledge
  // waits two edges and then for core_rst_pending to be low.
  localparam int SETTLE = 2;

  logic [1:0] settle;

  // a register port reset drops the access without an acknowledge
  always_ff @(posedge clk) begin
    if (rst || reg_rst_core) begin
      core_state <= CORE_IDLE;
      access_valid <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (req_seen && !access_busy && hold_off == 5'(HOLD_OFF)) begin
            access_valid <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (access_done) begin
            settle <= 2'd1;
            core_state <= CORE_SETTLE;
          end
        end
        CORE_SETTLE: begin
          if (settle != 2'(SETTLE)) begin
            settle <= settle + 2'd1;
          end else if (!core_rst_pending) begin
            cross_ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!req_seen) begin
            cross_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // read data changes only while the acknowledge is low
  always_ff @(posedge clk) begin
    if (core_state == CORE_BUSY && access_done) begin
      core_rdata <= access_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= core_state == CORE_IDLE && !cross_ack && !access_busy && !reg_rst_core && !req_seen && hold_off == 5'(HOLD_OFF);
    end
  end

endmodule
