# Layout tool options that OpenROAD lacks

# The tree builder spends skew on timing unless it is told to build none on
# purpose, which a bound of 0 does. With a bound of 40 ps it built skew on
# purpose in some layouts, and the repair after global routing then padded
# the hold of about 1,900 endpoints against it.
export CCF_TREE_OPTIONS = -max_skew 0
