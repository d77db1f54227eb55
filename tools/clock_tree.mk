# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. Unbounded, it spread
# the checker's clk_pix registers over 789 ps, against 77 ps with the bound, which keeps the
# port registers near the mean arrival and each bank's capture flops with their macro.
# flow/cts.tcl appends these options to clock_tree_synthesis.
CLOCK_TREE_OPTIONS = -max_skew 0.15

export CLOCK_TREE_OPTIONS
