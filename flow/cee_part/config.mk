# DESIGN
export DESIGN_NAME     = cee_part
export DESIGN_NICKNAME = cee_part
export PLATFORM        = asap7

export VERILOG_FILES = $(sort $(wildcard $(PART_RTL)/*.sv)) \
                       $(PART_SRC)/rtl/lib/cee_clock_gate.sv \
                       $(PART_SRC)/rtl/lib/cee_sram_bitmap.sv \
                       $(PART_SRC)/rtl/lib/cee_sram_counter.sv
export SDC_FILE      = $(PART_SRC)/constraints/cee_part.func.sdc
export PART_FUNC_SDC  = $(PART_SRC)/constraints/cee_part.func.sdc
export PART_SHIFT_SDC = $(PART_SRC)/constraints/cee_part.shift.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
# Synthesis maps at the slow corner, and every later stage repairs at both.
export CORNER       = WC
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export ASAP7_USE_VT           = LVT SLVT
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 840
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock.
export ADDER_MAP_FILE         =

# FLOORPLAN
# Taller than wide, so that the band north of the SRAMs, which carries every
# east-west wire of the partition, is 52 um tall. At 143.424 x 124.2 um the
# band was 36 um and global routing overflowed there and across the macros,
# and at 129.6 x 140.4 um (a band of 50 um) 2,486 edges still overflowed. The
# width is the widest multiple of 0.432 um (sites and M5 tracks) within the
# specification's 18,200 um2.
# The partition has no ring, so the core reaches to within 0.432 um of the
# die on the west and east and 0.54 um on the north, which gives the band and
# the column east of the timer wheel 780 um2 more than a margin of 2.16 um.
# The south edge stays at 2.16 um, the lowest row height at which the SRAMs'
# pins lie on M4 tracks.
export DIE_AREA  = 0 0 127.440 142.560
export CORE_AREA = 0.432 2.160 127.008 142.020

export MAX_ROUTING_LAYER     = M5
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# Fences hold each bank pair's own logic in its channel during global
# placement and keep every other cell out, so that no net of the core's logic
# has a pin between the macros and crosses them below M5.
export CHANNEL_FENCES = 1
# About 400 nets enter or leave each channel at its mouth on M3 and M5. The
# second channel's words also turn east to the scanner, and at 13 um the top
# row of its mouth was one track over its vertical capacity on seven gcells
# after the design repair at global routing (GRT-0232), so it is 16 um wide,
# taken from the column east of the timer wheel (12.9 um, now 9.9 um).
export CHANNEL_WIDTHS = 13.0 16.0

export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export POST_FLOORPLAN_TCL  = $(PART_SRC)/flow/cee_part/setup.tcl
export MACRO_PLACEMENT_TCL = $(PART_SRC)/flow/cee_part/floorplan.tcl
export PDN_TCL             = $(PART_SRC)/flow/cee_part/pdn.tcl
export REMOVE_ABC_BUFFERS  = 0

# PLACEMENT
export PLACE_DENSITY         = 0.62
export PRE_GLOBAL_PLACE_TCL  = $(PART_SRC)/flow/cee_part/mouth.tcl
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PART_SRC)/flow/cee_part/place.tcl
export POST_DETAIL_PLACE_TCL = $(PART_SRC)/flow/cee_part/placed.tcl

# CLOCK TREE
# The tree builder takes the clock gates as macro sinks and clustered them
# four at a time within 168 um, so that one leaf fed gates in both SRAM
# channels and the second got its clock 200 ps after the first. Clusters of
# gates now stay within 20 um, and gated branches are balanced with the free
# ones.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -macro_clustering_max_diameter 20 -macro_clustering_size 4 \
                                -buf_list BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(PART_SRC)/flow/cee_part/clock.tcl
export POST_CTS_TCL           = $(PART_SRC)/flow/cee_part/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Port buffers stay: buffer removal took those of four scan ports.
export SKIP_BUFFER_REMOVAL    = 1
export HOLD_SLACK_MARGIN      = 6
export SETUP_SLACK_MARGIN     = 0

# ROUTING
# Global routing repairs slew and setup on its own estimates. Without that
# repair the routed partition kept 1,219 pins over the slew limit and missed
# setup by 516 ps. Its hold pass repairs what the global routes add to the
# tree's hold: on the partition of d1cd492, routed without the pass, 96
# endpoints missed hold by up to 44 ps at global routing.
export SKIP_INCREMENTAL_REPAIR = 0
export GRT_HOLD_REPAIR         = 1
export PRE_GLOBAL_ROUTE_TCL = $(PART_SRC)/flow/cee_part/route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# DETAILED ROUTING
# Passes after the twentieth each took seven to nine minutes and left the
# markers where they were, so routing ends after 26. A marker repair on the
# saved database rerouted the whole block in its first step and was dropped.
export DETAILED_ROUTE_END_ITERATION = 26

# FINISHING
export SKIP_REPORT_METRICS = 0

# ABSTRACT VIEWS
# Sign-off times and powers the partition at the top by a typical view as well,
# so one is written at TC although the flow repairs at WC and BC only.
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
