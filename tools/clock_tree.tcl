# The layout tool's builder spends skew on setup and may copy clock gates
# unless told otherwise: the tree is built for skew alone and keeps its gates.
# -max_skew also bounds what later timing repair may change in the tree.
clock_tree_synthesis -max_skew 60 -no_gate_clones -no_timing
