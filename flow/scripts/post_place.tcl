# Setup repair on the legal placement
#
# The stock place stage repairs only slew and capacitance. Setup is repaired
# here so that placed timing is judged after sizing and Vt swaps, as the tree
# stage will start from it. Hold waits for the tree.

global_connect
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
global_connect
estimate_parasitics -placement
