# floorplan: the outline of the RTL freeze, sized at 62% utilization
DIE_WIDTH = 188.352
DIE_HEIGHT = 150.12
CORE_MARGIN = 1.08
MACRO_HALO = 1.5
MACRO_CHANNEL = 14
PIN_SIDE = north
PIN_LAYER = M5
FLOORPLAN_PLAN = flow/link_bank/floorplan.py

# power grid
PDN_TCL = flow/common/pdn_partition.tcl

# routing layers
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6

# placement
PLACE_DENSITY = 0.70

# scan
SCAN_MAX_LENGTH = 1000
SCAN_SYNC_PATTERN = *_reset/stage_n*

# repair margin after the tree, in ps: flat timing across the hierarchy read
# the bank's own paths up to 11 ps worse than the bank alone
SETUP_MARGIN = 20
