# floorplan: the outline of the RTL freeze
DIE_WIDTH = 585.792
DIE_HEIGHT = 366.12
MACRO_HALO = 1.08
FLOORPLAN_PLAN = flow/mmu_top/floorplan.py
EXTRA_LEF_FILES = $(BUILD)/link_bank/abstract/link_bank.lef $(BUILD)/victim_select/abstract/victim_select.lef
EXTRA_GDS_FILES = $(BUILD)/link_bank/final.gds $(BUILD)/victim_select/final.gds

# power grid
PDN_TCL = flow/mmu_top/pdn.tcl

# clock tree: aclk enters on its own port, so its tree is delayed to clk's
CLOCK_FOLLOWERS = aclk:clk

# clk to aclk paths are repaired again on the routed layout, one corner a session
ECO = 1

# routing layers: only M7 crosses the partitions
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# placement: the queues' nonempty flags are registered in the hub, and flat
# timing found their 265 um run to the east edge 31 ps over the output budget,
# so their registers are placed beside the ports
PLACE_DENSITY = 0.70
PORT_REGISTERS = egr_nonempty*

# the configuration copies for the selector sit in the register file's corner
# unless held, and flat timing found alpha 11 ps over the selector's input
# budget from there
PARTITION_REGISTERS = select_alpha* select_headroom* select_pushout_enable*

# setup repair removed the buffer of rst_n, which sign-off's port buffer
# check wants at every port, so the port nets are held
KEEP_PORT_BUFFERS = 1

# scan
SCAN_MAX_LENGTH = 1000
SCAN_SYNC_PATTERN = *_reset*stage_n*

# repair margin after the tree, in ps: flat timing read the egress outputs
# 12 ps worse than the top with the partitions' views
SETUP_MARGIN = 15
