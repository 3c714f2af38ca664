# ------------------------------------------------------------------
# Makefile : otc flow, checks and sign-off
# ------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/common.mk
include flow/pnr.mk
include flow/own_checks.mk
include flow/backend.mk
include flow/eco.mk
include flow/record.mk

.PHONY: synth synth-units ci check-bench cases cases-check early designs-check check-bench-fast signoff FORCE

FORCE:

LOGS := $(BUILD)/logs

RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files read from $(DESIGN_JSON))
endif

# signoff exits 0 on an open verdict too, so its last line decides
define signoff_partial
mkdir -p $(LOGS)
signoff run $(or $(3),signoff/otc.toml) $(1) --out $(BUILD)/signoff/$(2) 2>&1 | tee $(LOGS)/$(2).log
tail -n 1 $(LOGS)/$(2).log | grep -q '^SIGNOFF PARTIAL '
endef

# ==================================================================
# Synthesis
# ==================================================================

SYNTH_ENV := SYNTH_LIBS MACRO_LIBS DFF_LIB DONT_USE_CELLS ABC_DRIVER \
             ABC_LOAD_FF TIEHI_CELL TIELO_CELL FEED_BUFFER
export $(SYNTH_ENV)

YOSYS_VERSION := $(shell yosys -V)
SYNTH_SCRIPT  ?= flow/synth.tcl
SYNTH_INPUTS  := $(RTL_FILES) $(SYNTH_SCRIPT)

# Only the design's top and sources count, so bench edits keep the netlist
SYNTH_DESIGN  := $(shell jq -c '{top, files, inc}' $(DESIGN_JSON))
SYNTH_KEYS     = $(foreach name,$(SYNTH_ENV),"$(name)=$($(name))") "$(YOSYS_VERSION)" '$(SYNTH_DESIGN)'

synth: $(SYNTH_NETLIST)

$(BUILD)/synth/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(SYNTH_INPUTS) -- $(SYNTH_KEYS) flatten

$(SYNTH_NETLIST): $(BUILD)/synth/synth.stamp
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) SYNTH_FLATTEN=1 yosys -q -l $(@D)/synth.log -c $(SYNTH_SCRIPT)
	@grep -E 'cells$$|Chip area' $(@D)/stat.txt

# Cells per unit, from a run that keeps the hierarchy
synth-units: $(BUILD)/synth_units/$(DESIGN).v

$(BUILD)/synth_units/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(SYNTH_INPUTS) -- $(SYNTH_KEYS) hierarchy

$(BUILD)/synth_units/$(DESIGN).v: $(BUILD)/synth_units/synth.stamp
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) SYNTH_FLATTEN=0 yosys -q -l $(@D)/synth.log -c $(SYNTH_SCRIPT)

# ==================================================================
# Checks
# ==================================================================

BENCH_GROUPS := lock,design,bench,coverage,mutants

check-bench:
	$(call signoff_partial,--only $(BENCH_GROUPS),check-bench)

# The bench at the 1.0 GHz grade's period
check-bench-fast:
	$(call signoff_partial,--only bench,check-bench-fast,$(GRADE_CONFIG_1000))

cases:
	python3 tests/cases/gen_cases.py

cases-check:
	python3 tests/cases/gen_cases.py --check

early: $(PLACE_ODB)
	$(call signoff_partial,--early $(PLACE_ODB) -D func_sdc=$(FUNC_SDC),early_900,$(GRADE_CONFIG_900))
	$(call signoff_partial,--early $(PLACE_ODB) -D func_sdc=$(FUNC_SDC),early_1000,$(GRADE_CONFIG_1000))

# The 1.0 GHz design description is current
designs-check:
	python3 scripts/grade_design.py --check

# ==================================================================
# CI and sign-off
# ==================================================================

ci: designs-check check-bench check-bench-fast early check-floorplan

# The design is built to GDS and views, then judged at both grades side
# by side, and every own check runs meanwhile: once where the period
# does not matter, at each grade where it does (clock report, idle
# power). The target fails if any of them failed. SIGNOFF OPEN passes,
# since each of its misses stands in signoff/pending.
OWN_CHECKS   := check-floorplan check-reset4 check-scan check-vt check-retiming
GRADE_CHECKS := check-clocks check-idle
SIGNOFF_JOBS := 6

# Extra arguments of both sign-off runs, such as --record for a release
# run, which writes its figures to runs/signoff.csv
SIGNOFF_ARGS ?=

grade_check_vars = GRADE=$(1) DESIGN_JSON=$(GRADE_DESIGN_$(1)) OWN_DIR=$(OWN_DIR)/grade_$(1)

signoff: $(FINAL_GDS) $(PLACE_ODB) $(VIEWS)
	mkdir -p $(LOGS)
	status=0; runs=""; \
	$(foreach grade,$(GRADES),signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(GRADE_CONFIG_$(grade)) \
	  > $(LOGS)/signoff_$(grade).log 2>&1 & runs="$$runs $$!"; ) \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(LOGS)/$$check.log 2>&1 \
	    || { echo "FAIL $$check"; status=1; }; \
	  tail -n 1 $(LOGS)/$$check.log; \
	done; \
	$(foreach grade,$(GRADES),for check in $(GRADE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(call grade_check_vars,$(grade)) > $(LOGS)/$${check}_$(grade).log 2>&1 \
	    || { echo "FAIL $$check at $(grade) MHz"; status=1; }; \
	  tail -n 1 $(LOGS)/$${check}_$(grade).log; \
	done; ) \
	for run in $$runs; do wait $$run || status=1; done; \
	for grade in $(GRADES); do \
	  cat $(LOGS)/signoff_$$grade.log; \
	  tail -n 1 $(LOGS)/signoff_$$grade.log | grep -Eq '^SIGNOFF (PASS|OPEN)' || status=1; \
	done; \
	exit $$status
