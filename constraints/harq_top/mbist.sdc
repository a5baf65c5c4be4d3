# The BIST collars sit inside the partitions, whose views already carry
# their paths, so the top is timed in BIST exactly as in functional mode.
source [file join [file dirname [info script]] func.sdc]
