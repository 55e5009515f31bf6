# CLOCK TREES
# The tree builder's own options: a skew bound, and copies of clock gates near their registers.
CTS_ARGS = -apply_ndr none -max_skew 0.3 -clone_clock_gates

# ECO
# Buffers go only to the ends that miss the margin.
ECO_HOLD_ARGS = -hold_missed_only
