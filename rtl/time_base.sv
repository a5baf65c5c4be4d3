module time_base (
  input  logic clk,
  input  logic rst,
  input  logic [15:0] tick_div,
  output logic [15:0] now
);

  logic [15:0] prescale;

  // a lowered divider takes effect at once
  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= 16'd0;
      now <= 16'd0;
    end else if (prescale >= tick_div) begin
      prescale <= 16'd0;
      now <= now + 16'd1;
    end else begin
      prescale <= prescale + 16'd1;
    end
  end

endmodule
