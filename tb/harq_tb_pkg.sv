package harq_tb_pkg;

  import harq_pkg::*;

  // top registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_TICK_DIV = 8'h08;
  localparam logic [7:0] REG_NOW = 8'h0C;
  localparam logic [7:0] REG_DRAIN_CYCLES = 8'h10;
  localparam logic [7:0] REG_GLOBAL_FREE = 8'h14;
  localparam logic [7:0] REG_OCC_ERROR = 8'h18;
  localparam logic [7:0] REG_EXPIRED_DROPS = 8'h1C;
  localparam logic [7:0] REG_DISCARDED_RESULTS = 8'h20;
  localparam logic [7:0] REG_BIST_CTRL = 8'h24;
  localparam logic [7:0] REG_BIST_FAIL = 8'h28;
  localparam logic [7:0] REG_BIST_CYCLES = 8'h2C;
  localparam logic [7:0] REG_CARRIER_FREE = 8'h40;

  // partition registers
  localparam logic [7:0] PREG_SB_BASE = 8'h00;
  localparam logic [7:0] PREG_CB_SHIFT = 8'h04;
  localparam logic [7:0] PREG_CUTOFF_LEAD = 8'h08;
  localparam logic [7:0] PREG_STATUS = 8'h0C;
  localparam logic [7:0] PREG_STALE_RESULTS = 8'h10;
  localparam logic [7:0] PREG_EXPIRED = 8'h14;
  localparam logic [7:0] PREG_TIMEOUTS = 8'h18;
  localparam logic [7:0] PREG_GRANTS = 8'h1C;

  localparam logic [31:0] ID_VALUE = 32'h48415251;

  // top STATUS bits
  localparam int ST_READY = 0;
  localparam int ST_BIST_BUSY = 1;
  localparam int ST_BIST_REFUSED = 2;
  localparam int ST_BIST_DONE = 3;
  localparam int ST_IDLE = 4;
  localparam int ST_OCC_ERROR = 5;

  function automatic logic [15:0] top_addr(input logic [7:0] offset);
    return {8'h00, offset};
  endfunction

  function automatic logic [15:0] part_addr(input int part, input logic [7:0] offset);
    logic [3:0] block;
    block = 4'(part + 1);
    return {4'h0, block, offset};
  endfunction

  function automatic logic [31:0] xorshift32(input logic [31:0] x);
    logic [31:0] y;
    y = x;
    y = y ^ (y << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // serial-number order on 16-bit ticks
  function automatic bit tick_reached(input logic [15:0] now, input logic [15:0] deadline);
    logic [15:0] diff;
    diff = now - deadline;
    return !diff[15];
  endfunction

  function automatic bit tick_before(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] diff;
    diff = a - b;
    return diff[15];
  endfunction

  function automatic logic [79:0] make_grant(
    input logic [2:0] carrier,
    input logic [3:0] process,
    input logic tb,
    input logic ndi,
    input logic [1:0] rv,
    input logic [7:0] cbgti,
    input logic cbgfi,
    input logic [2:0] cbg_count_m1,
    input logic [4:0] cb_count_m1,
    input logic [15:0] deadline,
    input logic [9:0] footprint,
    input logic bg,
    input logic [8:0] zc,
    input logic [4:0] max_iter,
    input logic [9:0] filler);
    grant_t g;
    g = '0;
    g.carrier = carrier;
    g.process = process;
    g.tb = tb;
    g.ndi = ndi;
    g.rv = rv;
    g.cbgti = cbgti;
    g.cbgfi = cbgfi;
    g.cbg_count_m1 = cbg_count_m1;
    g.cb_count_m1 = cb_count_m1;
    g.deadline = deadline;
    g.footprint = footprint;
    g.bg = bg;
    g.zc = zc;
    g.max_iter = max_iter;
    g.filler = filler;
    return g;
  endfunction

  // job key {carrier, process, tb, cbg, cb, gen}
  function automatic int job_key(input logic [95:0] word);
    job_t j;
    j = word;
    return int'({j.carrier, j.process, j.tb, j.cbg, j.cb, j.gen});
  endfunction

  // code-block buffer key {carrier, process, tb, cbg, cb}
  function automatic int buffer_key(input logic [95:0] word);
    job_t j;
    j = word;
    return int'({j.carrier, j.process, j.tb, j.cbg, j.cb});
  endfunction

  function automatic string job_text(input logic [95:0] word);
    job_t j;
    j = word;
    return $sformatf("c%0d p%0d tb%0d cbg%0d cb%0d gen%0d comb%0d rv%0d sb%06h cut%04h chg%0d bg%0d zc%0d it%0d fill%0d",
                     j.carrier, j.process, j.tb, j.cbg, j.cb, j.gen, j.combine, j.rv, j.sb_addr,
                     j.deadline, j.charge, j.bg, j.zc, j.max_iter, j.filler);
  endfunction

  function automatic string grant_text(input logic [79:0] word);
    grant_t g;
    g = word;
    return $sformatf("c%0d p%0d tb%0d ndi%0d rv%0d cbgti%02h cbgfi%0d cbgs%0d cbs%0d dl%04h fp%0d",
                     g.carrier, g.process, g.tb, g.ndi, g.rv, g.cbgti, g.cbgfi, g.cbg_count_m1 + 1,
                     g.cb_count_m1 + 1, g.deadline, g.footprint);
  endfunction

  function automatic string fb_text(input logic [63:0] word);
    fb_t f;
    f = word;
    return $sformatf("c%0d p%0d tb%0d ndi%0d ack%02h tmo%02h cbgs%0d dl%04h it%0d rsv%0h",
                     f.carrier, f.process, f.tb, f.ndi, f.ack, f.timeout, f.cbg_count_m1 + 1,
                     f.deadline, f.max_iter, f.reserved);
  endfunction

endpackage
