module llr_pipe
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [LLR_WIDTH-1:0] in_data,
  output logic out_valid,
  output logic [LLR_WIDTH-1:0] out_data
);

  logic west_valid;
  logic centre_valid;
  logic [LLR_WIDTH-1:0] west_data;
  logic [LLR_WIDTH-1:0] centre_data;
  logic west_clk;
  logic centre_clk;
  logic east_clk;

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      west_valid <= 1'b0;
      centre_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      west_valid <= in_valid;
      centre_valid <= west_valid;
      out_valid <= centre_valid;
    end
  end

  // each stage loads only in a cycle with valid data
  clk_gate u_west_gate (
    .clk(clk),
    .en(in_valid),
    .test_en(scan_en),
    .gclk(west_clk)
  );

  clk_gate u_centre_gate (
    .clk(clk),
    .en(west_valid),
    .test_en(scan_en),
    .gclk(centre_clk)
  );

  clk_gate u_east_gate (
    .clk(clk),
    .en(centre_valid),
    .test_en(scan_en),
    .gclk(east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= in_data;
  end

  always_ff @(posedge centre_clk) begin
    centre_data <= west_data;
  end

  always_ff @(posedge east_clk) begin
    out_data <= centre_data;
  end

endmodule
