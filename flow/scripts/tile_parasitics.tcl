# Wire RC for the tile's estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire (51 ohm/um) averages the lower layers. The tree's
# trunks route on M4 and M5 (MIN_CLK_ROUTING_LAYER), so the clock is estimated
# with M5, at 19 ohm/um.
set_wire_rc -clock -layer M5
