# ----------------------------------------------------------------
# config.mk
# Layout settings of the frame builder
# ----------------------------------------------------------------

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = tarvos_fb
export DESIGN_NICKNAME = tarvos_fb
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------
# Netlist, constraints and views
# ----------------------------------------------------------------

# The synthesized netlist comes from flow.mk, which also passes the
# approved-cell folder.
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE            = $(PROJECT_DIR)/constraints/func.sdc
export SCAN_CONTROLS_FREE  = 1

# Views of the kit as the flow platform holds them, which sign-off reads
# too. The platform gives the technology and cell LEF and the cell GDS.
VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM  = RM_IHPSG13_1P_1024x64_c2_bm_bist

export ADDITIONAL_LEFS = $(VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(VIEWS)/gds/$(SRAM).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

export DONT_USE_CELLS = $(shell grep -v '^\#' $(APPROVED_DIR)/dont_use.txt)

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

# Outline at RTL freeze: core at 52% utilization of the placed cells of
# run place-1 and the macros (see runs/):
#   macros   8 x 784.48 x 336.46 um          = 2,111,569 um2
#   cells    placed, scan and repairs in      =   393,977 um2
#   core     (2,111,569 + 393,977) / 0.52     = 4,818,358 um2
# Die W x 1.5 W, with 10.08 um (21 sites) at the sides, 18.90 um (5 rows)
# at the south and about 17 um at the north edge:
#   (W - 20.16) (1.5 W - 32.94) = 4,818,358  gives  W = 1813.3 um
# W = 3778 sites = 1813.44 um and height 2720.16 um (die 4,932,847 um2).
# The core is 3736 sites (1793.28 um) by 710 rows (2683.80 um),
# 4,812,808 um2. Four macro rows with their channels take 1,746 um of its
# height.
export DIE_AREA  = 0 0 1813.44 2720.16
export CORE_AREA = 10.08 18.90 1803.36 2702.70

# Macro stack (macro_rows.tcl), in um: west column, gap between the two
# macro columns, channel between facing rows, gap between the back-to-back
# rows 2 and 3. The gap runs from 842.56 to 900.00 um, its east edge on
# the global router's 7.2 um gcell grid and its west edge 0.16 um past it,
# the nearest on the site grid (plan, section 13). A row is 1,626 um
# wide, with a west column of 48 um and an east column of 119 um.
export MACRO_ROWS = 48.0 57.44 180.0 40.0

# Gcell rows above the stack kept free of cells where the gap's wires
# turn into the north band (macro_rows.tcl)
export GAP_MOUTH_ROWS = 2

# TopMetal1 strap pitch and offset from the core's west edge, in um
# (pdn.tcl)
export PDN_CORE_STRAPS = 75.6 30.0

# Signal pin positions (pins.tcl)
export PIN_POSITIONS = $(FLOW_DIR)/pin_positions.tcl

# The compares of the memory test stand in channel B beside the read
# data select of the two buffers, so that their mismatch bits, not both
# buffers' read data, cross row 4 to the north band (unit_region.tcl):
# unit, then its box in um. The placer keeps the unit's cells inside its
# box, and other cells may stand there too.
export UNIT_REGIONS = u_bist.u_compare_a 1000.0 1300.0 1060.0 1380.0 \
                      u_bist.u_compare_b 1070.0 1300.0 1130.0 1380.0

# The macro placer keeps cells this far off the fixed macros (keep-out).
export MACRO_PLACE_HALO = 5 5

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)/gap_rows.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl

# Signals route from Metal2 to Metal5. Metal1 holds the cell pins and
# rails, which the router still reaches.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

export POST_FLOORPLAN_TCL            = $(FLOW_DIR)/post_floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

export PLACE_DENSITY          = 0.60

# Tied pins share tie cells (tie_share.tcl): at most TIE_MAX_LOADS pins a
# cell, the library's default fanout limit, within a span in um (plan,
# section 13), grouped TIE_SPAN_MARGIN inside it, since the tree and the
# ECO still move cells (a logic net reached 90.86 um in trial gap-5). It
# runs on the legalized placement. The placement stage
# clears the platform's tie cell and halo settings, so they reach it
# under names of its own.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/tie_share.tcl
export TIE_MAX_LOADS         = 8
export TIE_SPAN_MACRO        = 90
export TIE_SPAN_LOGIC        = 90
export TIE_SPAN_MARGIN       = 10
export TIE_HIGH              = $(TIEHI_CELL_AND_PORT)
export TIE_LOW               = $(TIELO_CELL_AND_PORT)
export TIE_KEEP_OUT          = $(MACRO_PLACE_HALO)
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

# The tree is rooted at the clk pin. The Liberty fanout limit of 8 binds
# the leaves. CTS_ARGS replaces CTS_CLUSTER_SIZE and the other CTS_
# settings, so they are given here as options.
export CLOCK_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ARGS      = -sink_clustering_size 8 -buf_list {$(CLOCK_BUFFERS)} $(CTS_TOOL_OPTIONS)

# Edges at the registers stay within CLOCK_MAX_SLEW at the slow corner on
# estimated wires, about 0.10 ns at the typical corner. The builder sizes
# its cells for it but left sg13g2_buf_8 on nearly a third of the leaves,
# so post_cts.tcl gives each leaf buffer the smallest of CLOCK_BUFFERS that
# meets it. On a leaf of eight flops (about 35 fF) sg13g2_buf_2 gives
# 0.13 ns at a quarter of the internal power of sg13g2_buf_8.
export CLOCK_MAX_SLEW = 0.15

# The trunk of the clk tree is laid by hand before the builder runs. A
# gate farther than CLOCK_GATE_DISTANCE (um, along x and y) from the
# centre of a bank in one region moves there.
export PRE_CTS_TCL         = $(FLOW_DIR)/clock_tree.tcl
export CLOCK_GATE_DISTANCE = 100

# post_cts.tcl and eco.tcl balance the groups of sinks under each branch
# buffer and clock gate with delay cells (about 0.2 ns each at the slow
# corner) and buffers (about 0.06 ns), each where a group lies that far
# behind. The macros aim 0.35 ns ahead of the registers' aim, so that the
# SRAM read closes at 8.333 ns. With the registers' spread and the 0.06 ns
# step of the balance that keeps the skew near 0.5 ns at the slow corner.
export CLOCK_BALANCE_CELLS = sg13g2_dlygate4sd1_1 0.15 sg13g2_buf_2 0.06
export CLOCK_MACRO_ADVANCE = 0.35

# Root delays bring the port registers of each clock into the insertion
# that the neighbours' trees are built to at the slow corner, with every
# sink inside the same window: the tree stage to 0.1 ns short of its low
# end on estimated wires, and the ECO stage to its centre on extracted
# wires.
export CLOCK_PORT_WINDOW = 2.4 2.7

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_SDC        = $(SDC_FILE)

# Hold into the SRAM inputs needs margin at the fast corner. The buffers
# of this repair keep room for the final ones through global routing. The
# ECO stage takes them out once the tree is final and repairs hold again.
export HOLD_SLACK_MARGIN = 0.1

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

# Layer adjustments for global routing are set in the hook, by region.
# The repaired netlist is routed once more in full at the end.
# Diodes beside the macro pins (global_route.tcl), as release 1.0 laid
# them
export MACRO_PIN_DIODES = 1

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_final.tcl
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -verbose

# ----------------------------------------------------------------
# ECO
# ----------------------------------------------------------------

# The ECO stage and the clock check extract with the kit's rules and
# scale the capacitance per corner as sign-off does.
export EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export CAP_SCALE        = slow 1.12 typ 1.00 fast 0.88

# Hold is repaired on the final tree, in both rounds, at the fast corner
# to this margin over sign-off's zero.
export ECO_HOLD_MARGIN = 0.08

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------

# Decap cells break rule M1.b when placed after routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
