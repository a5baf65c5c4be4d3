module res_route
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic accept,

  input  logic [NUM_DEC-1:0] res_valid,
  input  result_t [NUM_DEC-1:0] res_data,

  output logic [NUM_PARTS-1:0][NUM_DEC-1:0] part_res_valid,
  output part_result_t [NUM_DEC-1:0] part_res_data,
  output logic [2:0] discard_count
);

  logic [NUM_DEC-1:0] edge_valid;
  logic [NUM_DEC-1:0][2:0] edge_carrier;
  part_result_t [NUM_DEC-1:0] edge_data;
  logic [NUM_DEC-1:0] dropped;

  // east edge input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_valid <= '0;
    end else begin
      edge_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_DEC; k++) begin
      edge_carrier[k] <= res_data[k].carrier;
      edge_data[k].iterations <= res_data[k].iterations;
      edge_data[k].crc_pass <= res_data[k].crc_pass;
      edge_data[k].gen <= res_data[k].gen;
      edge_data[k].cb <= res_data[k].cb;
      edge_data[k].cbg <= res_data[k].cbg;
      edge_data[k].tb <= res_data[k].tb;
      edge_data[k].process <= res_data[k].process;
    end
  end

  // results during the drain time or bist are dropped and counted
  assign dropped = accept ? '0 : edge_valid;

  // centre stage, then four lanes along the strip
  always_ff @(posedge clk) begin
    if (rst) begin
      part_res_valid <= '0;
      discard_count <= 3'd0;
    end else begin
      for (int p = 0; p < NUM_PARTS; p++) begin
        for (int k = 0; k < NUM_DEC; k++) begin
          part_res_valid[p][k] <= accept && edge_valid[k] && edge_carrier[k] == 3'(p);
        end
      end
      discard_count <= 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]) + 3'(dropped[3]);
    end
  end

  always_ff @(posedge clk) begin
    part_res_data <= edge_data;
  end

endmodule
