DESIGN_TOP = bromyard_tq
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# synthesis
# The first flavour gives the flops, ties and clock buffers. RVT cells are timed in every session,
# and the constraints name an RVT port driver, but only the power recovery after the route places
# them: synthesis and the repairs close timing in LVT and SLVT, and DONT_USE bars RVT until then.
VT_LIST = LVT SLVT RVT
SLVT_LIMIT_PCT = 28
ABC_DELAY_PS = 700
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH later
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* ASYNC* DFFASRHQN* *_ASAP7_75t_R

# floorplan
CORE_UTILIZATION = 54
# core width and height in um, frozen with the RTL from the synthesis of run 08
FROZEN_CORE = 248.022 176.040
OUTLINE_ASPECT = 1.4
CORE_MARGIN = 2.16
MACRO_HALO = 2
RESIDUAL_CHANNEL = 12
SPINE_CLEARANCE = 20
SPINE_GAP = 2.16
SPINE_POSITION = 0.50
JOINT_POSITION = 0.74
PIN_LAYER_HORIZONTAL = M6
PIN_LAYER_VERTICAL = M5

# power grid
# macros in the spine stand between the M5 straps, which repeat every strap pitch from the core's edge
M5_STRAP_PITCH = 5.4
M5_STRAP_OFFSET = 0.9
MACRO_STRAP_PHASE = 1.8

# placement
PLACE_DENSITY = 0.65
GPL_TIMING_DRIVEN ?= 1

# routing layers
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
TOP_SUPPLY_LAYER = M9

# scan
SCAN_CHAINS = 16

# clock tree
# Trunks are estimated on M5, and the SRAM clock pins are taken from the tree ahead of the
# registers by the SRAM inputs' hold time, at the fast corner. Each SRAM's own clock buffer may
# reach back 130 um to a trunk net: the residual banks on the west edge found no net within
# 80 um early enough to lead by more than 12 ps.
CLOCK_MIN_LAYER = M4
CLOCK_WIRE_LAYER = M5
SRAM_CLOCK_LEAD_PS = 50
SRAM_CLOCK_REACH_UM = 130

# timing repair, in ps
SETUP_MARGIN = 10
HOLD_MARGIN = 10

# routing
ROUTING_ADJUSTMENT = 0.3
ROUTING_ADJUSTMENT_LOWEST = 0.5
ROUTE_ITERATIONS = 64
# ECO route by passes: the area that the windows of one pass's nets may cover, in um2
ECO_ROUTE_AREA = 3000

# power recovery on the routed layout, flavours from fast to slow
RECOVERY_VT_ORDER = SLVT LVT RVT

# layout streaming
GDS_FILES = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
GDS_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(foreach name,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(name).lef)
