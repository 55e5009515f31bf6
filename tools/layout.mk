# CLOCK TREES
# The tree builder's own options: no rule of its own on the tree nets, and a skew bound.
CTS_ARGS = -apply_ndr none -max_skew 0.3
# Added for a tree built for depth, so that the tree builder keeps it as built.
CTS_KEEP_ARGS = -keep_tree -no_gate_clones

# ECO
# Buffers go only to the ends that miss the margin.
ECO_HOLD_ARGS = -hold_missed_only

# METAL-ONLY ECO
# The router's own option that cures antenna violations with metal bridges alone and adds no cell.
METAL_ROUTE_ARGS = -bridge_antennas
