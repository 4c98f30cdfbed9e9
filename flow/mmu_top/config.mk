# floorplan
MACRO_HALO = 1.08
FLOORPLAN_PLAN = flow/mmu_top/floorplan.py
EXTRA_LEF_FILES = $(BUILD)/link_bank/abstract/link_bank.lef $(BUILD)/victim_select/abstract/victim_select.lef

# power grid
PDN_TCL = flow/mmu_top/pdn.tcl

# routing layers: only M7 crosses the partitions
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# placement
PLACE_DENSITY = 0.70

# scan
SCAN_MAX_LENGTH = 1000
SCAN_SYNC_PATTERN = *reset_sync*stage_n*
