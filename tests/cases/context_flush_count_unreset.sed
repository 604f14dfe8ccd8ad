# The flush event flag loses its reset, so a flush counted in the cycle before a core reset
# reaches the counters is counted again once the reset ends.
/count_flush <= 1'b0;/d
