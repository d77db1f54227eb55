# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. Unbounded, it spread
# the checker's clk_pix registers over 789 ps, against 77 ps with a bound of 0.15 ns. That bound
# still let a segment bank's capture flops trail its macro's clock by up to 0.060 ns after
# routing, over the 0.05 ns that the clock check allows. At 0.10 ns the tree's own skew fell
# from 90 to 56 ps and every bank's flops lay within 0.031 ns of their macro, for 0.25 ns more
# insertion delay and fewer hold buffers. flow/cts.tcl appends these options to
# clock_tree_synthesis.
CLOCK_TREE_OPTIONS = -max_skew 0.10

export CLOCK_TREE_OPTIONS
