module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  // bit 9 of word 77 stuck at 1 in the result bank of partition 5 alone
  localparam int STUCK_WORD = 77;
  localparam int STUCK_BIT = 9;

  reg [31:0] mem [0:255];
  bit faulty;

  initial begin
    string path;
    path = $sformatf("%m");
    faulty = 1'b0;
    for (int start = 0; start + 8 <= path.len(); start++) begin
      if (path.substr(start, start + 7) == "u_part5.")
        faulty = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (faulty && addr_in == STUCK_WORD)
        rd_out[STUCK_BIT] <= 1'b1;
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
