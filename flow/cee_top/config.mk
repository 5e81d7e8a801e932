# DESIGN
export DESIGN_NAME     = cee_top
export DESIGN_NICKNAME = cee_top
export PLATFORM        = asap7

# The partition is read from its Liberty view, as a black box.
export VERILOG_FILES = $(sort $(wildcard $(TOP_SRC)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(TOP_SRC)/rtl/lib/*.sv))
export SDC_FILE     = $(TOP_SRC)/constraints/cee_top.func.sdc
export TOP_FUNC_SDC = $(TOP_SRC)/constraints/cee_top.func.sdc
export TOP_FLOW     = $(TOP_SRC)/flow/cee_top

# The partition's published abstract and its Liberty view for each corner.
SRAM_NAMES = fakeram7_64x256 fakeram_256x64 fakeram_256x128
SRAM_LEFS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TOP_PART_VIEWS)/cee_part.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TOP_PART_VIEWS)/cee_part_WC.lib
export GDS_ALLOW_EMPTY = fakeram.*

# CORNERS
# Synthesis maps at the slow corner, and every later stage repairs at both.
export CORNER       = WC
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TOP_PART_VIEWS)/cee_part_WC.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TOP_PART_VIEWS)/cee_part_BC.lib

# SYNTHESIS
export ASAP7_USE_VT           = LVT SLVT
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 840
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock.
export ADDER_MAP_FILE         =

# FLOORPLAN
# The die is the four partitions at the corners with an arm of at most 12 um
# between them in x and a spine of 60 um in y, rounded down to whole sites and
# rows so that the core is the die. At 55 um the top's cells took 61% of the
# spine's rows and left 2.4 um between the keep-out's halo and the north-east
# partition, and the detailed router was still at 111 violations after
# fourteen passes where the north arm meets the spine.
TOP_PART_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TOP_PART_VIEWS)/cee_part.lef 2>/dev/null)
TOP_DIE_SIZE  := $(shell echo $(TOP_PART_SIZE) | awk '{ printf "%.3f %.3f", int((2 * $$1 + 12.0) / 0.054) * 0.054, int((2 * $$2 + 60.0) / 0.27) * 0.27 }')
export DIE_AREA  = 0 0 $(TOP_DIE_SIZE)
export CORE_AREA = $(DIE_AREA)

export MAX_ROUTING_LAYER     = M7
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4

export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/setup.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export REMOVE_ABC_BUFFERS  = 0

# PLACEMENT
# At 0.70 the hub packed to 85 to 95% beside the north arm's mouth.
export PLACE_DENSITY          = 0.65
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/place.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW)/placed.tcl
# Scan bits above this count belong to the partitions' chains.
export TOP_SCAN_CHAINS        = 28
# The stock step bound of 1.05 diverged (GPL-0307) once the RTL of the day
# grew the decoder's region group; a smaller bound converges more slowly.
export GLOBAL_PLACEMENT_ARGS  = -max_phi_coef 1.02
# Slew repair here and at global routing aims 35% below each limit. The global
# router's parasitics read 310 ps on a scan net of 71 um that the sign-off's
# extraction read at 421 ps, 36% more, and at 20% the top of f355f1e kept
# three pins over the limit at SS, the worst at 0.332 ns.
export SLEW_MARGIN            = 35

# CLOCK TREE
# The egress FIFO's eighteen gated entries and the stations' gates hang
# 255 registers each behind an ICG, and each entry's registers spread over the
# whole FIFO. The tree builder ends each branch in a star of up to 15 leaves,
# so an entry's branch stays two levels deep only with more than 30 leaves:
# clusters of 8 within 30 um. Clusters of 20 within 20 um, or of 10 within
# 30 um, gave 22 to 28 leaves and one level, whose stars ran up to 80 um around
# the statistics SRAMs; with clock.tcl's slew target and no cluster size the
# builder clustered nothing. The gates themselves go four to a buffer within
# 30 um, where the builder's own choice put them four to a buffer over up to
# 285 um.
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 30 \
                                -macro_clustering_size 4 -macro_clustering_max_diameter 30 \
                                -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(TOP_FLOW)/clock.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Timing repair keeps every buffer, port buffers among them.
export SKIP_BUFFER_REMOVAL    = 1
# Hold repair aims 6 ps above the SDC's own 8 ps of uncertainty. At 15 ps,
# some 4,800 endpoints (scan inputs along the chains and station-to-station
# data, most of them positive) took 6,800 buffers and hit the repair's limit.
export HOLD_SLACK_MARGIN      = 6
export SETUP_SLACK_MARGIN     = 0

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# ASAP7 has no antenna rules, so the router's antenna repair has nothing to do.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# DETAILED ROUTING
# The route on the partition's tree views of d1cd492 was down to one marker by
# its 32nd pass and kept it to the 43rd, and the router writes nothing until
# it ends, so routing ends after 40.
export DETAILED_ROUTE_END_ITERATION = 40

# FINISHING
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl
# The partition's layout comes from a copy of its GDS with its via cells
# renamed (part_gds.py).
export ADDITIONAL_GDS       = $(TOP_MERGE_GDS)
