# SIGN-OFF
# Both levels from RTL to GDS with their ECO and hold rounds, the partition's views
# from its base and its final database, the top's bump feed points from its
# floorplan, then the sign-off of each level, the check of the partition's
# final views and every own script. Each step after the builds runs even when one
# before it fails; the target fails if any did, and release.rpt lists each.
SIGNOFF_JOBS   := 8
SIGNOFF_REPORT := $(BUILD)/release.rpt
LEVELS_PART_LOG := $(BUILD)/cee_part/levels.log

# Name, then command. A step's status goes into the report.
release_step = { echo "== $(1)"; if $(2); then echo "PASS $(1)" >> $(SIGNOFF_REPORT); \
  else echo "FAIL $(1)" >> $(SIGNOFF_REPORT); fi; };

.PHONY: signoff levels-built
# The top is built on the partition's tree views, so once they are written the
# partition's route and the top's run side by side, on NUM_CORES and
# TOP_CORES threads. The partition's output goes to its own log. The top's
# GDS merges the partition's, so the top stops at its final database there and
# takes its GDS and rounds once the partition and its final views are built.
levels-built:
	$(MAKE) part-tree-views
	$(MAKE) part part-abstract part-final-views > $(LEVELS_PART_LOG) 2>&1 & part=$$!; \
	  $(MAKE) top-ir-sources $(TOP_RESULTS)/6_final.odb && top=0 || top=1; \
	  wait $$part && part=0 || part=1; \
	  tail -n 20 $(LEVELS_PART_LOG); test $$part = 0 -a $$top = 0
	$(MAKE) top top-eco top-hold

signoff: levels-built
	rm -f $(SIGNOFF_REPORT)
	@$(call release_step,signoff cee_part,signoff run signoff/cee_part.toml -j $(SIGNOFF_JOBS))
	@$(call release_step,views cee_part,$(MAKE) part-views-check)
	@$(call release_step,signoff cee_top,signoff run signoff/cee_top.toml -j $(SIGNOFF_JOBS))
	@$(call release_step,flat timing,$(MAKE) flat-timing)
	@$(call release_step,ir sum,$(MAKE) ir-sum)
	@$(call release_step,scan flush cee_part,$(MAKE) part-scan-flush SCAN_STAGE=6_final SCAN_PART_RESULTS=$(PART_FINAL))
	@$(call release_step,scan flush cee_top,$(MAKE) top-scan-flush SCAN_STAGE=6_final SCAN_PART_RESULTS=$(PART_FINAL) \
	  SCAN_TOP_RESULTS=$(TOP_FINAL))
	@$(call release_step,four-state reset,$(MAKE) xstate)
	@$(call release_step,targets,$(MAKE) targets)
	cat $(SIGNOFF_REPORT)
	! grep -q '^FAIL' $(SIGNOFF_REPORT)

# HAND-OFF
# The views that chip integration takes, copied from the builds and sign-off
# runs of make signoff, which runs first where its results are missing, and
# the top's abstract and Liberty views, written from its final database and
# checked against it. A missing view stops the target.
HANDOFF := $(BUILD)/handoff
HANDOFF_PART_SIGNOFF := $(BUILD)/signoff/cee_part
HANDOFF_TOP_SIGNOFF  := $(BUILD)/signoff/cee_top

# Source, then target folder.
handoff_copy = test -s $(1) || { echo "handoff: $(1) missing"; exit 1; }; mkdir -p $(2) && cp $(1) $(2)/;

.PHONY: handoff
handoff:
	test -s $(HANDOFF_TOP_SIGNOFF)/report.json -a -s $(FLAT_BUILD)/flat_timing.rpt || $(MAKE) signoff
	$(MAKE) top-abstract top-abstract-check TOP_ABSTRACT_SOURCE=$(TOP_FINAL_VARIANT)/6_final
	rm -rf $(HANDOFF)
	@$(call handoff_copy,$(PART_FINAL)/6_final.gds,$(HANDOFF)/cee_part)
	@$(call handoff_copy,$(PART_FINAL_VIEWS)/cee_part.lef,$(HANDOFF)/cee_part)
	@$(foreach corner,WC TC BC,$(call handoff_copy,$(PART_FINAL_VIEWS)/cee_part_$(corner).lib,$(HANDOFF)/cee_part))
	@$(call handoff_copy,$(HANDOFF_PART_SIGNOFF)/layout/final.v,$(HANDOFF)/cee_part)
	@$(foreach corner,SS TT FF,$(call handoff_copy,$(HANDOFF_PART_SIGNOFF)/parasitics/$(corner).spef,$(HANDOFF)/cee_part/spef))
	@$(foreach mode,func shift,$(call handoff_copy,constraints/cee_part.$(mode).sdc,$(HANDOFF)/cee_part))
	@$(call handoff_copy,$(HANDOFF_PART_SIGNOFF)/ir/VDD.voltage.csv,$(HANDOFF)/cee_part/ir)
	@$(call handoff_copy,$(HANDOFF_PART_SIGNOFF)/ir/VSS.voltage.csv,$(HANDOFF)/cee_part/ir)
	@$(call handoff_copy,$(TOP_FINAL)/6_final.gds,$(HANDOFF)/cee_top)
	@$(call handoff_copy,$(TOP_FINAL)/6_final.odb,$(HANDOFF)/cee_top)
	@$(call handoff_copy,$(HANDOFF_TOP_SIGNOFF)/layout/final.v,$(HANDOFF)/cee_top)
	@$(call handoff_copy,$(TOP_ABSTRACT)/cee_top.lef,$(HANDOFF)/cee_top)
	@$(foreach corner,WC TC BC,$(call handoff_copy,$(TOP_ABSTRACT)/cee_top_$(corner).lib,$(HANDOFF)/cee_top))
	@$(foreach corner,SS TT FF,$(call handoff_copy,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef,$(HANDOFF)/cee_top/spef))
	@$(foreach mode,func shift,$(call handoff_copy,constraints/cee_top.$(mode).sdc,$(HANDOFF)/cee_top))
	@$(call handoff_copy,$(HANDOFF_TOP_SIGNOFF)/ir/VDD.voltage.csv,$(HANDOFF)/cee_top/ir)
	@$(call handoff_copy,$(HANDOFF_TOP_SIGNOFF)/ir/VSS.voltage.csv,$(HANDOFF)/cee_top/ir)
	@$(call handoff_copy,$(FLAT_BUILD)/flat_timing.rpt,$(HANDOFF)/flat)
	@$(foreach mode,func shift,$(foreach corner,SS FF,$(call handoff_copy,$(FLAT_BUILD)/flat/$(mode)_$(corner).paths,$(HANDOFF)/flat)))
	cd $(HANDOFF) && find . -type f | sort | xargs ls -l | awk '{ print $$5, $$9 }' > contents.txt
	cat $(HANDOFF)/contents.txt
