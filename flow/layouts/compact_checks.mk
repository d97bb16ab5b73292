# Limits of the floorplan check for the compact layout
# The check takes the outline from the layout's figures (compact.mk) and
# these limits: the die's largest area and its ratio, the utilization of the
# synthesized cells, spares and macros in the core, the row fill of the final
# standard cells, and the width of each pin channel.
export CCF_CHECK_DIE_AREA_MAX = 27150
export CCF_CHECK_RATIO = 1.6
export CCF_CHECK_UTILIZATION_MAX = 71
export CCF_CHECK_ROW_FILL_MAX = 72
export CCF_CHECK_CHANNEL_MIN = 4.5
export CCF_CHECK_CHANNEL_MAX = 14
