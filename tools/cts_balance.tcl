# Clock tree balance by sizing alone, sourced by flow/cts.tcl once the channel drivers are legalized
repair_clock_tree -max_slew 60 -max_skew 40 -no_timing
