# Flow settings

# kit
export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib
export SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TIEHI = TIEHIx1_ASAP7_75t_R H
export TIELO = TIELOx1_ASAP7_75t_R L

# Flops and clock cells come from RVT, the first threshold named, because
# only its sequential library is read.
RVT_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
SLVT_LIBS = $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
export CELL_LIBS = $(RVT_LIBS) $(SLVT_LIBS)

# Each corner's timing view of a block is written with that corner alone.
CELL_LIBS_slow = $(CELL_LIBS)
CELL_LIBS_typical = $(subst _SS_,_TT_,$(CELL_LIBS))
CELL_LIBS_fast = $(subst _SS_,_FF_,$(CELL_LIBS))
ABSTRACT_CORNERS = slow typical fast

# DFFHQx4 and DFFLQx4 have no scan twin. The fractional drives are the
# kit's own bar against pin crowding. The full adder cell made ripple
# chains of the top's occupancy counters, 123 ps over the period at
# placement; without it the adders are built from faster gates.
export DONT_USE = DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* FAx1_*

# runs
export THREADS = 4

# synthesis
RTL_FILES ?= rtl/qm_pkg.sv $(sort $(filter-out rtl/qm_pkg.sv,$(wildcard rtl/*.sv)))
qm_slice_SDC ?= constraints/qm_slice.flow.sdc
ashland_qm_SDC ?= constraints/ashland_qm.flow.sdc
qm_slice_BLACKBOXES =
ashland_qm_BLACKBOXES = qm_slice
export SDC_DIR = /opt/signoff

# floorplan, both levels
# The margin between die and core. The slice's is one row: the top keeps
# a halo of TOP_SLICE_HALO round each slice, so the slice's own margin only
# holds its edge pins clear of the rows.
qm_slice_CORE_MARGIN = 0.27
ashland_qm_CORE_MARGIN = 1.08
export TAP_DISTANCE = 25
export ROW_MIN_WIDTH = 14
export MACRO_HALO = 1.08

# floorplan, slice
export SLICE_UTILIZATION = 0.52
export SLICE_ROUTED_GROWTH = 1.05
# The outline of release 1.1, kept fixed when the netlist changes after it.
# The slice keeps the width of release 1.0.2, so the top keeps its die and
# its spine of 49.8 um: at 45.1 um the gated top's ingress queues did not
# route. The core fills the die (120.42 x 105.84 um) but for the slice's
# margin, which holds 52% routed with five request places per engine and
# the dequeue engines' count of the cells they hold.
export SLICE_CORE_SIZE = 119.880 105.300
export MACRO_CHANNEL = 8.0
export MACRO_MIN_GAP = 2.0
export SLICE_PIN_LAYER = M5

# floorplan, top
# The slice is shaped for a spine of TOP_SPINE. The slice outline is rounded
# up to sites and rows, so the die leaves the spine 0.4 um less.
export TOP_ASPECT = 2.0
export TOP_CHANNEL = 10.0
export TOP_SPINE = 45.68
export TOP_SPINE_MIN = 40.0
export TOP_MARGIN = 10.0
export TOP_EDGE_MARGIN = 2.16
export TOP_PIN_LAYER_H = M4
export TOP_PIN_LAYER_V = M5
export TOP_SLICE_HALO = 1.08

# power grid
# Rails follow the cells. M5 straps come every 90 tracks over the rows and
# every 22.5 over the macros, which draw most of the slice current through
# their M4 bars. M6 runs every 20 rows and forms the slice's supply pins.
# At the top, M7 crosses the slices' M6 every 2.268 um, and the M8 and M9
# mesh follows the 50 um bump grid.
export RAIL_WIDTH = 0.018
export M5_STRAP_WIDTH = 0.12
export M5_STRAP_SPACING = 0.096
export M5_STRAP_PITCH = 4.32
export MACRO_M5_STRAP_PITCH = 1.08
export M6_STRAP_WIDTH = 0.288
export M6_STRAP_SPACING = 0.096
export M6_STRAP_PITCH = 5.4
export M7_STRAP_WIDTH = 0.544
export M7_STRAP_PITCH = 10.8
export M7_SLICE_STRAP_PITCH = 2.268
export M6_M7_CUT_PITCH = 0.078
export M8_STRAP_WIDTH = 2.0
export M8_STRAP_SPACING = 1.0
export M8_PAIRS_PER_BUMP = 8
export M9_STRAP_WIDTH = 2.0
export M9_STRAP_SPACING = 1.0
export M9_PAIRS_PER_BUMP = 8
export M8_M9_CUT_PITCH = 0.114
export BUMP_PITCH = 50.0
export BUMP_OFFSET = 25.0

# scan
export SCAN_CHAINS_qm_slice = 8
export SCAN_CHAINS_ashland_qm = 64
export SCAN_EXCLUDE_qm_slice =
export SCAN_EXCLUDE_ashland_qm = u_tap.state_q* u_tap.instruction_q*
export SCAN_MAX_HOP = 40.0
export LOCKUP_CELL = DLLx1_ASAP7_75t_R
export LOCKUP_CELL_HIGH = DHLx1_ASAP7_75t_R

# placement
qm_slice_PLACE_DENSITY = 0.60
# At 0.60 the ingress queues piled up in the spine above the second slice
# column once a new slice netlist changed the top's synthesis, and global
# routing overflowed there horizontally. 0.55 spreads them along the spine.
ashland_qm_PLACE_DENSITY = 0.55
# Sites kept free on each side of every top cell. The top's clock gates and
# their trees raised the pin density of the ingress queues until the router
# left 114 spacing faults beside an M5 strap. Two sites beside the gates
# alone left 1,667 beside the clock root.
qm_slice_CELL_PAD = 0
ashland_qm_CELL_PAD = 1
export qm_slice_ROUTING_LAYERS = M2-M6
export ashland_qm_ROUTING_LAYERS = M2-M7

# clock tree
# Leaf clusters of about 30 flops keep a BUFx12 leaf inside the clock slew
# limit. The tree is built of SLVT buffers to keep its insertion delay
# short, because the 5% derate on that delay comes out of the 80 ps that
# the request lane has in the slice, for setup and hold alike.
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 25
# A clock gate whose flops span more than this is split by place, into
# parts of at least GATE_PART_FLOPS flops.
export GATE_SPAN = 40
export GATE_PART_FLOPS = 8
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export WRITE_CLOCK_INVERTER = CKINVDCx8_ASAP7_75t_SL
# A hardened block's clock branch has a repeater every BLOCK_CLOCK_SPACING
# um and is balanced to within BLOCK_CLOCK_TOLERANCE ps of the registers,
# about half a repeater's delay.
export BLOCK_CLOCK_SPACING = 60
export BLOCK_CLOCK_TOLERANCE = 8
export BLOCK_CLOCK_ROUNDS = 12
# The ring and TAP trees end within CLOCK_ALIGN_TOLERANCE ps of the core
# clock's mean register arrival.
export CLOCK_ALIGN_TOLERANCE = 8
# The slice's request registers stand PORT_REGISTER_LATE ps after the mean
# arrival, within the same tolerance.
export PORT_REGISTER_INPUTS_qm_slice = sched_req_valid sched_req_port* sched_req_class*
export PORT_REGISTER_LATE = 12

# timing repair
# Hold keeps 10 ps in hand, because flat timing reads hold inside a block
# 4 to 6 ps worse than the block alone.
export SETUP_MARGIN = 5
export HOLD_MARGIN = 10

# routing
# Detailed routing starts only from a global route without overflow whose
# worst slack is no lower than the floor. Global-route estimates read 20 to
# 45 ps worse than extracted wires; the gated top's request lanes across
# the spine read -50 ps there.
export ROUTE_SLACK_FLOOR = -60
# Nets longer than LATE_NET_SPAN um on paths with less than LATE_NET_SLACK
# ps of slack at the clock tree are routed on the two highest signal layers.
export LATE_NET_SLACK = 30
export LATE_NET_SPAN = 20
export ROUTE_ITERATIONS = 40
# A gap beside SLVT cells takes an SLVT filler, so both kinds are given.
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
