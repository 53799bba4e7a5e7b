# Supply pins of cells added since the grid was built
#
# Port and repair buffers come after pdngen's global_connect, and ORFS connects
# them only at a later stage, so the rules stored in the database are applied
# again here.

global_connect
