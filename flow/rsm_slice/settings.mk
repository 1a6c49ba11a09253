DESIGN_TOP = rsm_slice
DESIGN_JSON = designs/rsm_slice.json
SDC_FILE = constraints/rsm_slice.sdc
THREADS = 4

# LIBRARIES
# Slow corner for synthesis and setup, fast corner for hold. SLVT took 10% of
# the cells in the first full synthesis, against the 28% allowed, and gained
# about 100 ps on the worst path.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS = RVT LVT SLVT
lib_set = $(foreach vt,$(VT_FLAVOURS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))
LIB_FILES = $(call lib_set,SS)
FAST_LIB_FILES = $(call lib_set,FF)
MACRO_LIB_FILES = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(patsubst %VT,%,$(VT_FLAVOURS)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
RC_SCRIPT = $(PLATFORM_DIR)/setRC.tcl
TRACKS_SCRIPT = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# DFFHQx4 and the negative-edge flops have no scan twin, and scan flops and
# clock gates are placed by the flow, so no step may choose them.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* ICG* DHL* DLL*

# FLOORPLAN
# Core 93.96 x 573.48 um (1740 sites by 2124 rows), 1:6.1. At a queue depth
# of 8 the slice routed at 28,570 um2 of macros, cells and taps on a core of
# 2088 rows (54%), so the core is 36 rows taller for 53%.
SITE = asap7sc7p5t
CORE_SITES = 1740
CORE_ROWS = 2124
CORE_MARGIN = 1.08
FLOORPLAN_PLAN = flow/rsm_slice/floorplan.tcl
UTILIZATION_TARGET = 53
UTILIZATION_TOLERANCE = 5
MACRO_GAP = 1.08
MACRO_HALO = 2.0
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25
ROW_MIN_WIDTH = 10
SIGNAL_LAYERS = M2-M5
CLOCK_LAYERS = M4-M5
PIN_LAYERS = M3 M5

# POWER GRID
# The M5 offset of 1.0 um keeps every strap pair clear of the memories' long
# edges, which sit 0.52 and 3.26 um past a strap pitch from the core edge.
RAIL_WIDTH = 0.018
STRAP_M5_WIDTH = 0.12
STRAP_M5_SPACING = 0.072
STRAP_M5_PITCH = 5.4
STRAP_M5_OFFSET = 1.0
STRAP_M6_WIDTH = 0.288
STRAP_M6_SPACING = 0.096
STRAP_M6_PITCH = 5.4
STRAP_M6_OFFSET = 0.513
CUT_PITCH_V5 = 0.078 0.078

# SCAN
SCAN_CHAINS = 4
SCAN_EXCLUDE = *u_reset_sync.* *_sync.stage*

# PLACEMENT
PLACE_DENSITY = 0.55
