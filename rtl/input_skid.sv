module input_skid #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_next,
  input  logic accept,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_pop,
  output logic [WIDTH-1:0] out_data,
  output logic empty
);

  logic [1:0] count;
  logic [1:0] count_next;
  logic [WIDTH-1:0] spare;
  logic push;
  logic pop;

  assign push = in_valid && in_ready;
  assign pop = out_pop && out_valid;
  assign out_valid = count != 2'd0;
  assign empty = count == 2'd0;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // Ready is registered, so it looks one entry ahead. It also falls one
  // cycle before a reset, so that no transfer lands at the reset edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= accept && !rst_next && count_next != 2'd2;
    end
  end

  // Data registers load whether or not in_valid is high, so that the input
  // pin reaches only the count and the ready flop.
  always_ff @(posedge clk) begin
    if (count == 2'd2) begin
      if (pop) begin
        out_data <= spare;
      end
    end else if (count == 2'd0 || pop) begin
      out_data <= in_data;
    end

    if (count != 2'd2) begin
      spare <= in_data;
    end
  end

  // Assertions start after a reset of eight cycles. The reset arrives through
  // registers that power up undefined, and a shorter pulse from them leaves
  // the neighbouring level unreset.
  logic [3:0] reset_run = 4'd0;

  always_ff @(posedge clk) begin
    if (reset_run != 4'd8) begin
      reset_run <= rst ? reset_run + 4'd1 : 4'd0;
    end
  end

  // the registered ready never lets a third entry in
  always_ff @(posedge clk) begin
    if (reset_run == 4'd8 && !rst) begin
      assert (!(push && count == 2'd2));
    end
  end

endmodule
