SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS   += --no-builtin-rules

ROOT      := $(CURDIR)
BUILD     := $(ROOT)/build
# The partition's threads; the top's are TOP_CORES. The two levels run side by
# side in make signoff, on the machine's 15 cores.
NUM_CORES := 11
export TMPDIR := /tmp

.DEFAULT_GOAL := all

# CONTENT STAMPS
# The checkout is laid anew with new dates while build/ is kept, so every flow
# input is mirrored under build/ and a copy is rewritten only when its content
# differs. Stage rules depend on the copies.
mirror = $(shell mkdir -p $(2) && rsync -rc --delete --relative $(1) $(2)/ && echo $(2))

# Writes text into a file only when it differs from what is there. Temporary
# names carry the shell's process number, so that makes running side by side
# never take each other's files.
stamp_text = $(shell mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1).$$$$ && \
  { cmp -s $(1).$$$$ $(1) && rm $(1).$$$$ || mv $(1).$$$$ $(1); } && echo $(1))

# Splits a settings file at its CAPITALS section comments into one copy per
# section, so that a stage reruns only when its own settings change.
split_sections = $(shell mkdir -p $(2) && awk -v dir=$(2) -v tag=$$$$ \
  '/^\# [A-Z][A-Z ]+$$/ { name = tolower($$2) } name != "" { print > (dir "/" name ".mk." tag) }' $(1) && \
  for new in $(2)/*.mk.$$$$; do old=$${new%.*}; cmp -s $$new $$old && rm $$new || mv $$new $$old; done && echo $(2))

# ORFS
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# LEVELS
include flow/cee_part/part.mk
include flow/cee_top/top.mk
include flow/flat.mk
include flow/release.mk
include tests/xstate/xstate.mk
include tests/scan/scan.mk
include tests/formal/formal.mk

.PHONY: all ci-flow
all: part

ci-flow: part-place part-checks part-checks-fail part-check-floorplan part-check-floorplan-fails

# TESTS
.PHONY: test depth part-unit
test:
	bash tests/ci.sh

# The whole top-level bench with the partitions at each holding-queue depth from 4 to 7
depth:
	bash tests/run_depth.sh

# Every partition testbench scenario, reset_first_cycle included
part-unit:
	python3 tests/unit/part/part_check.py
