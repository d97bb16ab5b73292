# Layout tool options that OpenROAD lacks

# The tree builder spends skew on timing unless it is told to build none on
# purpose, which a bound of 0 does. With a bound of 40 ps it built skew on
# purpose in some layouts, and the repair after global routing then padded
# the hold of about 1,900 endpoints against it.
export CCF_TREE_OPTIONS = -max_skew 0

# A layout's setup target at placement is reached on the failing paths
# alone. Without the option the layout tool's repair resizes every cell, for
# slack and area, also on paths that met.
export CCF_PLACE_TARGET_OPTIONS = -few_cells

# The routed repair works on the failing paths alone, for the same reason
export CCF_ECO_TARGET_OPTIONS = $(CCF_PLACE_TARGET_OPTIONS)
