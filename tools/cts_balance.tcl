# Clock tree balance by sizing alone, sourced by flow/cts.tcl after the leaf moves
repair_clock_tree -max_slew 60 -max_skew 40 -no_timing
