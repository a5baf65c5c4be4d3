[[coverage.exclude]]
module = "rst_ctl"
text = ["test_mode ?"]
reason = "test_mode is 1 only in scan test, where the pins drive the resets directly; functional operation and BIST require it at 0"

[[coverage.exclude]]
module = "mbist_ctl"
text = ["if (cycles != 16'hffff) begin"]
reason = "BIST_CYCLES would stop at 65535 only after a run that long, and the march has a fixed length of 2,560 cycles"
