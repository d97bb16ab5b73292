# Layout tool options that OpenROAD lacks

# The tree builder spends skew on timing unless it is bounded. The bound
# holds the tree's own skew and a reserve for routing.
export CCF_TREE_OPTIONS = -max_skew 40
