package harq_pkg;

  // sizes; each level uses only some of them
  /* verilator lint_off UNUSEDPARAM */
  localparam int NUM_PARTS = 8;
  localparam int NUM_DEC = 4;
  localparam int NUM_SLOTS = 16;
  localparam int NUM_OPEN = 32;
  localparam int HEAD_DEPTH = 4;
  localparam int LLR_WIDTH = 272;
  /* verilator lint_on UNUSEDPARAM */

  // grant port word, 80 bits
  typedef struct packed {
    logic       reserved;
    logic [9:0] filler;
    logic [4:0] max_iter;
    logic [8:0] zc;
    logic       bg;
    logic [9:0] footprint;
    logic [15:0] deadline;
    logic [4:0] cb_count_m1;
    logic [2:0] cbg_count_m1;
    logic       cbgfi;
    logic [7:0] cbgti;
    logic [1:0] rv;
    logic       ndi;
    logic       tb;
    logic [3:0] process;
    logic [2:0] carrier;
  } grant_t;

  // grant as the partition sees it, carrier and reserved bit removed, 76 bits
  typedef struct packed {
    logic [9:0] filler;
    logic [4:0] max_iter;
    logic [8:0] zc;
    logic       bg;
    logic [9:0] footprint;
    logic [15:0] deadline;
    logic [4:0] cb_count_m1;
    logic [2:0] cbg_count_m1;
    logic       cbgfi;
    logic [7:0] cbgti;
    logic [1:0] rv;
    logic       ndi;
    logic       tb;
    logic [3:0] process;
  } part_grant_t;

  // decoder job port word, 96 bits
  typedef struct packed {
    logic [9:0] filler;
    logic [4:0] max_iter;
    logic [8:0] zc;
    logic       bg;
    logic [9:0] charge;
    logic [15:0] deadline;
    logic [23:0] sb_addr;
    logic [1:0] rv;
    logic       combine;
    logic [1:0] gen;
    logic [4:0] cb;
    logic [2:0] cbg;
    logic       tb;
    logic [3:0] process;
    logic [2:0] carrier;
  } job_t;

  // job as the partition offers it: grant slot above the job without its carrier, 97 bits
  typedef struct packed {
    logic [3:0] slot;
    logic [9:0] filler;
    logic [4:0] max_iter;
    logic [8:0] zc;
    logic       bg;
    logic [9:0] charge;
    logic [15:0] deadline;
    logic [23:0] sb_addr;
    logic [1:0] rv;
    logic       combine;
    logic [1:0] gen;
    logic [4:0] cb;
    logic [2:0] cbg;
    logic       tb;
    logic [3:0] process;
  } part_job_t;

  // tag that names a job between partition and top: {slot, cbg, cb}
  typedef struct packed {
    logic [3:0] slot;
    logic [2:0] cbg;
    logic [4:0] cb;
  } job_tag_t;

  // result port word, 48 bits, bits 47:24 reserved
  typedef struct packed {
    logic [23:0] reserved;
    logic [4:0] iterations;
    logic       crc_pass;
    logic [1:0] gen;
    logic [4:0] cb;
    logic [2:0] cbg;
    logic       tb;
    logic [3:0] process;
    logic [2:0] carrier;
  } result_t;

  // one result lane as the partition sees it, 21 bits
  typedef struct packed {
    logic [4:0] iterations;
    logic       crc_pass;
    logic [1:0] gen;
    logic [4:0] cb;
    logic [2:0] cbg;
    logic       tb;
    logic [3:0] process;
  } part_result_t;

  // feedback port word, 64 bits, bits 63:49 reserved and driven low
  typedef struct packed {
    logic [14:0] reserved;
    logic [4:0] max_iter;
    logic [15:0] deadline;
    logic [2:0] cbg_count_m1;
    logic [7:0] timeout;
    logic [7:0] ack;
    logic       ndi;
    logic       tb;
    logic [3:0] process;
    logic [2:0] carrier;
  } fb_t;

  // feedback as the partition sends it, 46 bits
  typedef struct packed {
    logic [4:0] max_iter;
    logic [15:0] deadline;
    logic [2:0] cbg_count_m1;
    logic [7:0] timeout;
    logic [7:0] ack;
    logic       ndi;
    logic       tb;
    logic [3:0] process;
  } part_fb_t;

  // occupancy release word, 32 bits, bits 31:19 reserved
  typedef struct packed {
    logic [12:0] reserved;
    logic [15:0] units;
    logic [2:0] carrier;
  } occ_t;

  // job token, one word of the pending-job queue (50 of 64 bits used); held
  // marks a code block whose buffer the controller held at the decision
  typedef struct packed {
    logic [23:0] sb_addr;
    logic [9:0] charge;
    logic       held;
    logic       combine;
    logic [1:0] gen;
    logic [4:0] cb;
    logic [2:0] cbg;
    logic [3:0] slot;
  } token_t;

  // CBG descriptor, one word of the descriptor bank
  typedef struct packed {
    logic       reserved;
    logic [9:0] prior;
    logic [3:0] cb_shift;
    logic [23:0] sb_base;
    logic [9:0] footprint;
    logic [4:0] cb_count_m1;
    logic [3:0] tx_count;
    logic [1:0] rv;
    logic [1:0] gen;
    logic       ndi;
    logic       valid;
  } desc_t;

  // serial-number order on 16-bit ticks: only the sign of the difference
  // is read
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] diff;
    diff = a - b;
    return diff[15];
  endfunction

  function automatic logic reached(input logic [15:0] now, input logic [15:0] deadline);
    logic [15:0] diff;
    diff = now - deadline;
    return !diff[15];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
