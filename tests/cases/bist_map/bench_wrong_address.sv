module mbist_tb;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] BIST_CTRL = 16'h0024;
  localparam logic [15:0] BIST_FAIL = 16'h0030;
  localparam logic [15:0] BIST_CYCLES = 16'h002C;

  function automatic string macro_name(int index);
    string banks [3] = '{"descriptor bank", "result bank", "job queue"};
    return $sformatf("macro %0d (partition %0d %s)", index, index / 3, banks[index % 3]);
  endfunction
endmodule
