[[coverage.exclude]]
module = "mbist_ctl"
text = ["if (cycles != 16'hffff) begin"]
reason = "BIST_CYCLES would stop at 65535 only after a run that long, and the march has a fixed length of 2,560 cycles"
