module occ_route
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_next,
  input  logic accept,

  input  logic occ_valid,
  output logic occ_ready,
  // the reserved bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  occ_t occ_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic rel_valid,
  output logic [2:0] rel_carrier,
  output logic [15:0] rel_units,

  output logic empty
);

  localparam int WIDTH = $bits(occ_data.units) + $bits(occ_data.carrier);

  logic head_valid;
  logic head_pop;
  logic [WIDTH-1:0] head;
  logic skid_empty;

  // west skid buffer, reserved bits dropped
  input_skid #(
    .WIDTH(WIDTH)
  ) u_skid (
    .clk(clk),
    .rst(rst),
    .rst_next(rst_next),
    .accept(accept),
    .in_valid(occ_valid),
    .in_ready(occ_ready),
    .in_data({occ_data.units, occ_data.carrier}),
    .out_valid(head_valid),
    .out_pop(head_pop),
    .out_data(head),
    .empty(skid_empty)
  );

  assign head_pop = head_valid && accept;

  // strip stage towards the budgets
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= head_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      rel_units <= head[WIDTH-1:3];
      rel_carrier <= head[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      empty <= 1'b1;
    end else begin
      empty <= skid_empty && !rel_valid;
    end
  end

endmodule
