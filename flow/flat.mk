FLAT_BUILD   := $(BUILD)/flat_targets
FLAT_THREADS := 3
FLAT_SIGNOFF ?= $(BUILD)/signoff

# INPUTS
# Each level's final netlist and its parasitics from its whole sign-off run.
FLAT_TOP_NETLIST  ?= $(FLAT_SIGNOFF)/cee_top/layout/final.v
FLAT_PART_NETLIST ?= $(FLAT_SIGNOFF)/cee_part/layout/final.v
FLAT_TOP_SPEF_SS  ?= $(FLAT_SIGNOFF)/cee_top/parasitics/SS.spef
FLAT_TOP_SPEF_FF  ?= $(FLAT_SIGNOFF)/cee_top/parasitics/FF.spef
FLAT_PART_SPEF_SS ?= $(FLAT_SIGNOFF)/cee_part/parasitics/SS.spef
FLAT_PART_SPEF_FF ?= $(FLAT_SIGNOFF)/cee_part/parasitics/FF.spef
FLAT_SDC_func     ?= constraints/cee_top.func.sdc
FLAT_SDC_shift    ?= constraints/cee_top.shift.sdc
FLAT_MODES        := func shift
FLAT_CORNERS      := SS FF

# LIBRARIES
# The kit's NLDM views of one corner in every threshold flavour, and the
# SRAMs' single view, which the SDC derates.
FLAT_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_SRAM_LIBS := $(foreach name,fakeram7_64x256 fakeram_256x64 fakeram_256x128,$(FLAT_LIB_DIR)/$(name).lib)
# The families carry the platform's release dates.
FLAT_LIB_FAMILIES := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
flat_libs = $(foreach vt,LVT SLVT RVT,$(foreach family,$(FLAT_LIB_FAMILIES), \
  $(FLAT_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(family)))) $(FLAT_SRAM_LIBS)

# SESSIONS
# One sta session for each mode and corner: mode, corner, SDC, output folder,
# top SPEF, partition SPEF. A session that stops leaves no result, which the
# summary fails.
flat_session = echo "flat timing $(1) $(2)"; rm -f $(4)/$(1)_$(2).result; \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_LIBS='$(call flat_libs,$(2))' \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
  FLAT_TOP_SPEF=$(5) FLAT_PART_SPEF=$(6) \
  FLAT_RESULT=$(4)/$(1)_$(2).result FLAT_PATHS=$(4)/$(1)_$(2).paths \
  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(ROOT)/flow/flat_timing.tcl > $(4)/$(1)_$(2).log 2>&1 || \
  { echo "flat timing $(1) $(2) stopped:"; grep -m 5 -E 'FLAT-ERROR|^Error' $(4)/$(1)_$(2).log || tail -n 3 $(4)/$(1)_$(2).log; };

.PHONY: flat-timing flat-timing-fails
flat-timing:
	mkdir -p $(FLAT_BUILD)/flat
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  $(call flat_session,$(mode),$(corner),$(FLAT_SDC_$(mode)),$(FLAT_BUILD)/flat,$(FLAT_TOP_SPEF_$(corner)),$(FLAT_PART_SPEF_$(corner)))))
	tclsh flow/flat_summary.tcl $(FLAT_BUILD)/flat_timing.rpt \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/flat/$(mode)_$(corner).result))

# The summary must fail a clock that no path meets, a SPEF that is not there,
# and partitions whose SPEF holds one net of thousands.
flat-timing-fails:
	mkdir -p $(FLAT_BUILD)/fails
	@$(call flat_session,func,SS,tests/cases/flat_tight_clock.sdc,$(FLAT_BUILD)/fails,$(FLAT_TOP_SPEF_SS),$(FLAT_PART_SPEF_SS))
	if tclsh flow/flat_summary.tcl $(FLAT_BUILD)/fails/tight_clock.rpt $(FLAT_BUILD)/fails/func_SS.result; then \
	  echo "flat_summary passed a 40 ps setup window"; exit 1; fi
	grep -q '^FAIL func_SS: setup WNS' $(FLAT_BUILD)/fails/tight_clock.rpt
	@$(call flat_session,shift,SS,$(FLAT_SDC_shift),$(FLAT_BUILD)/fails,$(FLAT_BUILD)/fails/no_such.spef,$(FLAT_PART_SPEF_SS))
	if tclsh flow/flat_summary.tcl $(FLAT_BUILD)/fails/missing_spef.rpt $(FLAT_BUILD)/fails/shift_SS.result; then \
	  echo "flat_summary passed a missing SPEF"; exit 1; fi
	grep -q '^FAIL shift_SS: no result' $(FLAT_BUILD)/fails/missing_spef.rpt
	@$(call flat_session,func,FF,$(FLAT_SDC_func),$(FLAT_BUILD)/fails,$(FLAT_TOP_SPEF_FF),tests/cases/flat_one_net_part.spef)
	if tclsh flow/flat_summary.tcl $(FLAT_BUILD)/fails/one_net_spef.rpt $(FLAT_BUILD)/fails/func_FF.result; then \
	  echo "flat_summary passed partitions without parasitics"; exit 1; fi
	grep -q '^FAIL func_FF: [0-9]* drivers without parasitics' $(FLAT_BUILD)/fails/one_net_spef.rpt
	@echo "flat-timing-fails: all three bad inputs failed"

# IR DROP ACROSS BOTH LEVELS
IR_PART_REPORT ?= $(FLAT_SIGNOFF)/cee_part/report.json
IR_TOP_REPORT  ?= $(FLAT_SIGNOFF)/cee_top/report.json

.PHONY: ir-sum ir-sum-fails
ir-sum:
	mkdir -p $(FLAT_BUILD)
	tclsh flow/ir_sum.tcl $(IR_PART_REPORT) $(IR_TOP_REPORT) > $(FLAT_BUILD)/ir_sum.rpt || status=$$?; \
	  cat $(FLAT_BUILD)/ir_sum.rpt; exit $${status:-0}

# The sum must fail two levels whose drops add to 2.6%.
ir-sum-fails:
	mkdir -p $(FLAT_BUILD)
	if tclsh flow/ir_sum.tcl tests/cases/ir_over/cee_part/report.json tests/cases/ir_over/cee_top/report.json \
	  > $(FLAT_BUILD)/ir_over.rpt; then echo "ir_sum passed a drop of 2.6%"; exit 1; fi
	grep '^FAIL VDD' $(FLAT_BUILD)/ir_over.rpt

# TARGETS
# The floorplan checks and cell counts run in the flow's environment on each
# level's final database. Clock arrivals per level come from the same
# database with that level's parasitics at the slow corner.
TARGETS_BUILD        := $(FLAT_BUILD)/targets
TARGETS_STAGE        ?= 6_final.odb
TARGETS_PART_RESULTS ?= $(PART_FINAL)
TARGETS_TOP_RESULTS  ?= $(TOP_FINAL)
TARGETS_PART_SPEF    ?= $(FLAT_PART_SPEF_SS)
TARGETS_TOP_SPEF     ?= $(FLAT_TOP_SPEF_SS)
TARGETS_PART_LIB     ?= $(PART_FINAL_VIEWS)/cee_part_WC.lib
TARGETS_BENCH_LOG    ?= $(FLAT_SIGNOFF)/cee_top/bench/run.test=latency.log
TARGETS_FLAT_REPORT  ?= $(FLAT_BUILD)/flat_timing.rpt

targets_flow = RESULTS_DIR=$(1) LOG_DIR=$(TARGETS_BUILD)/logs NUM_CORES=$(FLAT_THREADS)

# Database, SDC, SPEF, libraries, result.
level_session = echo "clock arrivals of $(1)"; LEVEL_ODB=$(1) LEVEL_SDC=$(2) LEVEL_SPEF=$(3) LEVEL_LIBS='$(4)' LEVEL_RESULT=$(5) \
  openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit $(ROOT)/flow/level_clocks.tcl > $(basename $(5)).log 2>&1 || \
  { echo "level clocks stopped:"; grep -m 5 -E 'LEVEL-ERROR|ERROR' $(basename $(5)).log || tail -n 3 $(basename $(5)).log; }

targets_inputs = report=$(1) bench=$(2) flat=$(TARGETS_FLAT_REPORT) \
  part_floorplan=$(TARGETS_BUILD)/part_floorplan.log top_floorplan=$(TARGETS_BUILD)/top_floorplan.log \
  part_cells=$(TARGETS_BUILD)/part_cells.rpt top_cells=$(TARGETS_BUILD)/top_cells.rpt \
  part_clocks=$(TARGETS_BUILD)/part_clocks.result top_clocks=$(TARGETS_BUILD)/top_clocks.result

.PHONY: targets targets-fails
targets:
	mkdir -p $(TARGETS_BUILD)/logs
	rm -f $(TARGETS_BUILD)/*.log $(TARGETS_BUILD)/*.rpt $(TARGETS_BUILD)/*.result
	$(call part_run,$(ROOT)/flow/check_floorplan.tcl,part_floorplan,STAGE_ODB=$(TARGETS_STAGE) \
	  CHECK_SETTINGS=$(ROOT)/flow/cee_part/config.mk $(call targets_flow,$(TARGETS_PART_RESULTS))) \
	  > $(TARGETS_BUILD)/part_floorplan.log 2>&1 || echo "partition floorplan check failed"
	$(call top_run,$(TF)/cee_top/check_floorplan.tcl,top_floorplan,STAGE_ODB=$(TARGETS_STAGE) \
	  CHECK_SETTINGS=$(TF)/cee_top/config.mk $(call targets_flow,$(TARGETS_TOP_RESULTS))) \
	  > $(TARGETS_BUILD)/top_floorplan.log 2>&1 || echo "top floorplan check failed"
	$(call part_run,$(F)/lib/report_cells.tcl,part_cells,STAGE_ODB=$(TARGETS_STAGE) \
	  REPORT=$(TARGETS_BUILD)/part_cells.rpt $(call targets_flow,$(TARGETS_PART_RESULTS))) \
	  > $(TARGETS_BUILD)/logs/part_cells.out 2>&1 || echo "partition cell count failed"
	$(call top_run,$(TF)/lib/report_cells.tcl,top_cells,STAGE_ODB=$(TARGETS_STAGE) \
	  REPORT=$(TARGETS_BUILD)/top_cells.rpt $(call targets_flow,$(TARGETS_TOP_RESULTS))) \
	  > $(TARGETS_BUILD)/logs/top_cells.out 2>&1 || echo "top cell count failed"
	@$(call level_session,$(TARGETS_PART_RESULTS)/$(TARGETS_STAGE),constraints/cee_part.func.sdc,$(TARGETS_PART_SPEF), \
	  $(call flat_libs,SS),$(TARGETS_BUILD)/part_clocks.result)
	@$(call level_session,$(TARGETS_TOP_RESULTS)/$(TARGETS_STAGE),constraints/cee_top.func.sdc,$(TARGETS_TOP_SPEF), \
	  $(call flat_libs,SS) $(TARGETS_PART_LIB),$(TARGETS_BUILD)/top_clocks.result)
	tclsh flow/targets.tcl $(call targets_inputs,$(TARGETS_BUILD)/targets.rpt,$(TARGETS_BENCH_LOG))

# The table must fail a bench whose north-east partition answers two cycles
# late.
targets-fails:
	mkdir -p $(TARGETS_BUILD)
	if tclsh flow/targets.tcl $(call targets_inputs,$(TARGETS_BUILD)/uneven.rpt,tests/cases/latency_uneven.log) \
	  > /dev/null; then echo "targets passed an uneven reply latency"; exit 1; fi
	grep -E '^reply latency (u_part_ne|spread) .*FAIL$$' $(TARGETS_BUILD)/uneven.rpt
