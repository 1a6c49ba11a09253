DESIGN_TOP = rsm_top
DESIGN_JSON = designs/rsm_top.json
SDC_FILE = constraints/rsm_top.sdc
THREADS = 4

# DESIGN
# The slices are hardened blocks, so synthesis reads only the spine's RTL and
# takes rsm_slice from its timing view.
design_files := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_FILES = $(sort $(filter-out rtl/slice/%,$(design_files)) $(wildcard rtl/top/*.sv))
SLICE = rsm_slice
SLICE_INSTANCES = u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7

# LIBRARIES
# RVT first and LVT for late paths. The top's own cells take no SLVT.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* ICG* DHL* DLL*
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS = RVT LVT
lib_set = $(foreach vt,$(2),$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))
CELL_LIB_FILES = $(call lib_set,SS,$(VT_FLAVOURS))
CELL_FAST_LIB_FILES = $(call lib_set,FF,$(VT_FLAVOURS))
MACRO_LIB_FILES = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
RC_SCRIPT = $(PLATFORM_DIR)/setRC.tcl
TRACKS_SCRIPT = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SLICE VIEWS
# The slice's hand-off views, or else an abstract and timing views made from
# its database, are copied into SLICE_VIEWS before synthesis. Views made here
# read every flavour that the slice uses.
SLICE_VT_FLAVOURS = RVT LVT SLVT
SLICE_CELL_LIB_FILES = $(call lib_set,SS,$(SLICE_VT_FLAVOURS))
SLICE_CELL_TYPICAL_LIB_FILES = $(call lib_set,TT,$(SLICE_VT_FLAVOURS))
SLICE_CELL_FAST_LIB_FILES = $(call lib_set,FF,$(SLICE_VT_FLAVOURS))
SLICE_BUILD = build/rsm_slice
SLICE_HANDOFF = $(SLICE_BUILD)/views
SLICE_SDC = constraints/rsm_slice.sdc
SLICE_VIEWS = build/rsm_top/slice
SLICE_LEF = $(SLICE_VIEWS)/rsm_slice.lef
SLICE_LIB = $(SLICE_VIEWS)/rsm_slice_ss.lib
SLICE_FAST_LIB = $(SLICE_VIEWS)/rsm_slice_ff.lib
LIB_FILES = $(CELL_LIB_FILES) $(SLICE_LIB)
FAST_LIB_FILES = $(CELL_FAST_LIB_FILES) $(SLICE_FAST_LIB)
MACRO_LEFS = $(SLICE_LEF)

# FLOORPLAN
# Slices stand in one row over the spine. Positions are kept on a 0.432 um
# grid, which holds whole sites and the M3 and M5 tracks of the slice pins.
# The outline follows the slice's LEF. With the slice at 96.12 x 575.64 um:
#   pitch   96.12 + 8.0 rounded up to the grid = 104.544 um, channel 8.424 um
#   spine   33.0 um rounded up to 123 rows of 0.27 um = 33.21 um
#   width   7 x 104.544 + 96.12 + 2 x 8.0 = 843.93 um, on whole sites 844.13 um
#   height  1.08 + 33.21 + 575.64 + 5.0 = 614.93 um, on whole rows 615.06 um
# Nearly all east-west wiring runs in the spine. At 30.24 um, about 1,600
# nets crossed its middle, and global routing ended 1 to 2% over the adjusted
# capacity of M2, M4 and M6 there; 33 um gives that cut a tenth more tracks.
SITE = asap7sc7p5t
SLICE_CHANNEL = 8.0
SLICE_GRID = 0.432
STRIP_END_MARGIN = 8.0
SPINE_HEIGHT = 33.0
NORTH_MARGIN = 5.0
CORE_MARGIN = 1.08
SLICE_HALO = 1.0
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25
ROW_MIN_WIDTH = 2
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7
EDGE_LAYERS = M4 M6
SIDE_LAYERS = M5 M7

# POWER GRID
# Spine grid as in the slice: M1 and M2 rails, M5 and M6 straps, with M5
# at half the slice's pitch, since the spine's port buffers draw about twice
# the slice's power per area. M7 straps cover the die and land on the
# slices' M6 pins. One bump array carries both rails in a checkerboard. M8
# and M9 are covered by straps of the two rails in turn; a pad covers
# BUMP_STRAPS straps of each rail.
RAIL_WIDTH = 0.018
STRAP_M5_WIDTH = 0.12
STRAP_M5_SPACING = 0.072
STRAP_M5_PITCH = 2.7
STRAP_M5_OFFSET = 1.0
STRAP_M6_WIDTH = 0.288
STRAP_M6_SPACING = 0.096
STRAP_M6_PITCH = 5.4
STRAP_M6_OFFSET = 0.513
STRAP_M7_WIDTH = 0.544
STRAP_M7_SPACING = 0.352
STRAP_M7_PITCH = 10.8
STRAP_M7_OFFSET = 2.0
BUMP_PITCH = 50.0
BUMP_PAD = 16.0
BUMP_STRAPS = 4
BUMP_STRAP_WIDTH = 0.996
BUMP_STRAP_PITCH = 2.0
CUT_PITCH_V5 = 0.078 0.078
CUT_PITCH_V6 = 0.08 0.08
CUT_PITCH_V7 = 0.08 0.08
CUT_PITCH_V8 = 0.114 0.114
M8_RESISTANCE = 8.4e-3
M9_RESISTANCE = 8.9e-3

# The flow's own drop estimate lets each slice draw its memories' power
# under the power virus, at 1.25 times (10 x 4.0 mW + 1.2 mW), in watts.
SUPPLY_VOLTAGE = 0.63
SLICE_POWER = 0.0515

# SCAN
# Bits 4s to 4s+3 belong to slice s. The top's own clk flops make four
# chains and its pclk flops one.
SCAN_CHAINS = 37
SLICE_SCAN_CHAINS = 4
CORE_SCAN_CHAINS = 32 33 34 35
APB_SCAN_CHAIN = 36
SCAN_EXCLUDE = *reset_sync* *_sync.*

# PLACEMENT
PLACE_DENSITY = 0.6
SLICE_OUTPUT_BUFFER = BUFx4f_ASAP7_75t_R
PORT_BUFFER = BUFx4f_ASAP7_75t_R
CLOCK_PORTS = clk pclk

# CLOCK TREE
# Skew in ps, a share of the 100 ps that the flat design allows, since each
# slice's own tree spends part of it. The spine's tree is delayed by a chain
# of at most CLOCK_DELAY_LIMIT buffers to meet the slices' own trees.
CLOCK_WIRE_LAYER = M5
CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
CTS_BUFFERS = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_MAX_SKEW = 50
CLOCK_DELAY_BUFFER = BUFx12f_ASAP7_75t_L
CLOCK_DELAY_LIMIT = 16
SETUP_MARGIN = 10
HOLD_MARGIN = 10

# Slews in ps at a slice's clk pin for which the slice's own clock arrivals
# are timed. The top's tree drives those pins at about 25 to 35 ps.
SLICE_CLOCK_SLEWS = 10 20 40 80

# GLOBAL ROUTING
ROUTE_ADJUSTMENTS = M2 0.3 M3-M7 0.15

# DETAILED ROUTING
# Detailed routing alone takes eight threads. The repair on routed wires aims
# 20 ps past sign-off's setup, as in the slice.
ROUTE_THREADS = 8
ROUTE_ITERATIONS = 64
ROUTE_SEED = 0
DIODE_CELL =
ANTENNA_MARGIN = 10
ROUTED_SETUP_MARGIN = 20
FILL_CELLS = FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# GDS AND VIEWS
# The memories inside the slices have no layout in the kit.
GDS_ALLOW_EMPTY = fakeram*
LAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
PICTURE_RESOLUTION = 1.0
TYPICAL_LIB_FILES = $(call lib_set,TT,$(VT_FLAVOURS)) $(SLICE_VIEWS)/$(SLICE)_tt.lib
