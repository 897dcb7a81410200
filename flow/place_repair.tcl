# setup repair once the placer has buffered the long nets
repair_timing_helper -setup
