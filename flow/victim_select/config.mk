# floorplan: the outline of the RTL freeze, sized at 60% utilization
DIE_WIDTH = 95.04
DIE_HEIGHT = 76.14
CORE_MARGIN = 1.08
PIN_SIDE = north
PIN_LAYER = M5
FLOORPLAN_PLAN = flow/victim_select/floorplan.py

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
