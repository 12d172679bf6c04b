# TREE LIMITS
# Without a skew limit the tree builder spends skew on timing. The slew aim is the clock limit of
# the space-grade view.
set ::clock_tree_options [list -max_skew $::clock_skew_target -max_slew $::clock_slew_target \
  -max_sink_slew $::clock_sink_slew_target]
