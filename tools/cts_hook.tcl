# Clock tree options

# Bound the skew
# Without a bound the tree builder spends skew on data paths, which the port budgets and
# the sign-off skew check at port registers do not allow.
set tree_options {-max_skew 30}
