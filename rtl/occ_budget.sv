module occ_budget
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic charge_valid,
  input  logic [2:0] charge_carrier,
  input  logic [9:0] charge_units,

  input  logic rel_valid,
  input  logic [2:0] rel_carrier,
  input  logic [15:0] rel_units,

  input  logic wr_valid,
  input  logic [3:0] wr_sel,
  input  logic [15:0] wr_data,

  output logic [NUM_PARTS-1:0][15:0] carrier_free,
  output logic [15:0] global_free,
  output logic [NUM_PARTS:0] error,
  input  logic [NUM_PARTS:0] error_clr
);

  // counters 0 to 7 are the carriers, counter 8 is global
  localparam int GLOBAL = NUM_PARTS;

  logic [NUM_PARTS:0][15:0] free;
  logic [NUM_PARTS:0][15:0] start;
  logic [NUM_PARTS:0][15:0] released;
  logic [NUM_PARTS:0][16:0] base;
  logic [NUM_PARTS:0][17:0] remain;
  logic [NUM_PARTS:0] charged;
  logic [NUM_PARTS:0][15:0] free_next;
  logic [NUM_PARTS:0] saturate;

  // write and release, ahead of the charge
  always_comb begin
    for (int c = 0; c <= NUM_PARTS; c++) begin
      if (wr_valid && wr_sel == 4'(c)) begin
        start[c] = wr_data;
      end else begin
        start[c] = free[c];
      end

      if (rel_valid && (c == GLOBAL || rel_carrier == 3'(c))) begin
        released[c] = rel_units;
      end else begin
        released[c] = 16'd0;
      end

      base[c] = {1'b0, start[c]} + {1'b0, released[c]};
    end
  end

  // charge and saturation
  always_comb begin
    for (int c = 0; c <= NUM_PARTS; c++) begin
      charged[c] = charge_valid && (c == GLOBAL || charge_carrier == 3'(c));
      remain[c] = {1'b0, base[c]} - {8'd0, charge_units};

      if (!charged[c]) begin
        free_next[c] = base[c][16] ? 16'hffff : base[c][15:0];
        saturate[c] = base[c][16];
      end else if (remain[c][17]) begin
        free_next[c] = 16'd0;
        saturate[c] = 1'b1;
      end else begin
        free_next[c] = remain[c][16] ? 16'hffff : remain[c][15:0];
        saturate[c] = remain[c][16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '0;
      error <= '0;
    end else begin
      free <= free_next;
      error <= (error & ~error_clr) | saturate;
    end
  end

  assign carrier_free = free[NUM_PARTS-1:0];
  assign global_free = free[GLOBAL];

endmodule
