SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TMPDIR ?= /tmp
export PYTHON_EXE ?= python3

BUILD := build/dtc
export BUILD_DIR := $(abspath $(BUILD))
LOGS := $(BUILD)/logs

OPENROAD ?= openroad
YOSYS ?= yosys
# Every OpenROAD session of the flow runs with FLOW_THREADS threads, which
# no command line changes: the layout repeats exactly only at one thread
# count, and the recorded runs were made at 12. THREADS sets the jobs of the
# sign-off run and of the floorplan check.
override FLOW_THREADS := 12
THREADS ?= 12
export THREADS

# SOURCES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/dtc_pkg.sv $(filter-out rtl/dtc_pkg.sv,$(wildcard rtl/*.sv))
endif
export DTC_FILES := $(abspath $(RTL_FILES))

COMMON := flow/common.tcl
SDC := constraints/dtc_ports.sdc constraints/dtc_func.sdc constraints/dtc_shift.sdc

# CONTENT STAMPS
# Every stage depends on a stamp that holds the checksums of its inputs. The
# stamp is written again only when a checksum changes, so a stage is redone
# when the content of an input changes and not when only its date does.
STAMPS := $(BUILD)/stamps
.PHONY: FORCE
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each OpenROAD stage runs in its own session with FLOW_THREADS threads, logs to
# build/dtc/logs and records its run time.
define openroad_stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	THREADS=$(FLOW_THREADS) $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt; exit $$status
endef

.PHONY: all flow-ci synth floorplan macros pins pdn scan_swap global_place scan_stitch detail_place \
	check-floorplan check-floorplan-bad early clean-flow

all: detail_place

# What CI runs of the flow: placement with every stage's own checks, the
# floorplan check and its failure test, and the early sign-off run.
flow-ci: detail_place check-floorplan check-floorplan-bad early

# SYNTHESIS
synth: $(BUILD)/1_synth.v
synth_inputs := $(RTL_FILES) design.json flow/synth.tcl flow/abc_delay.script
$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log > /dev/null; status=$$?; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt; exit $$status
	@grep -E '^ +[0-9]+ +[-0-9.E+]+ +cells$$|Chip area' $(BUILD)/synth_stat.txt

# FLOORPLAN, MACROS, PINS, GRID
floorplan: $(BUILD)/2_1_floorplan.odb
floorplan_inputs := $(BUILD)/1_synth.v flow/floorplan.tcl $(COMMON) $(SDC)
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call openroad_stage,floorplan)

macros: $(BUILD)/2_2_macros.odb
macros_inputs := $(BUILD)/2_1_floorplan.odb flow/macros.tcl $(COMMON)
$(BUILD)/2_2_macros.odb: $(STAMPS)/macros.sum
	$(call openroad_stage,macros)

pins: $(BUILD)/2_3_pins.odb
pins_inputs := $(BUILD)/2_2_macros.odb flow/pins.tcl flow/crossings.tcl $(COMMON)
$(BUILD)/2_3_pins.odb: $(STAMPS)/pins.sum
	$(call openroad_stage,pins)

pdn: $(BUILD)/2_4_pdn.odb
pdn_inputs := $(BUILD)/2_3_pins.odb flow/pdn.tcl $(COMMON)
$(BUILD)/2_4_pdn.odb: $(STAMPS)/pdn.sum
	$(call openroad_stage,pdn)

# SCAN AND PLACEMENT
scan_swap: $(BUILD)/3_1_scan_swap.odb
scan_swap_inputs := $(BUILD)/2_4_pdn.odb flow/scan_swap.tcl $(COMMON)
$(BUILD)/3_1_scan_swap.odb: $(STAMPS)/scan_swap.sum
	$(call openroad_stage,scan_swap)

global_place: $(BUILD)/3_2_global_place.odb
global_place_inputs := $(BUILD)/3_1_scan_swap.odb flow/global_place.tcl $(COMMON) $(SDC)
$(BUILD)/3_2_global_place.odb: $(STAMPS)/global_place.sum
	$(call openroad_stage,global_place)

scan_stitch: $(BUILD)/3_3_scan_stitch.odb
scan_stitch_inputs := $(BUILD)/3_2_global_place.odb flow/scan_stitch.tcl $(COMMON) $(SDC)
$(BUILD)/3_3_scan_stitch.odb: $(STAMPS)/scan_stitch.sum
	$(call openroad_stage,scan_stitch)

detail_place: $(BUILD)/3_4_detail_place.odb
detail_place_inputs := $(BUILD)/3_3_scan_stitch.odb flow/detail_place.tcl $(COMMON) $(SDC)
$(BUILD)/3_4_detail_place.odb: $(STAMPS)/detail_place.sum
	$(call openroad_stage,detail_place)

# CHECKS
check-floorplan: $(BUILD)/3_4_detail_place.odb scripts/check_floorplan.tcl flow/crossings.tcl $(COMMON)
	@mkdir -p $(LOGS)
	CHECK_DB=$(BUILD_DIR)/3_4_detail_place.odb $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must reject a copy of the placed design with one dc_ pin moved
# from the west edge to the north edge.
check-floorplan-bad: $(BUILD)/3_4_detail_place.odb scripts/check_floorplan.tcl scripts/break_floorplan.tcl
	@mkdir -p $(LOGS) $(BUILD)/broken
	cp $(BUILD)/floorplan_plan.txt $(BUILD)/broken/
	CHECK_DB=$(BUILD_DIR)/3_4_detail_place.odb BROKEN_DB=$(BUILD_DIR)/broken/3_4_detail_place.odb \
	  $(OPENROAD) -no_init -exit scripts/break_floorplan.tcl 2>&1 | tee $(LOGS)/break_floorplan.log
	@if CHECK_DB=$(BUILD_DIR)/broken/3_4_detail_place.odb $(OPENROAD) -no_init -exit -threads $(THREADS) \
	    scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a broken floorplan"; exit 1; \
	fi
	@grep -q '^FAIL pin_sides' $(LOGS)/check_floorplan_bad.log || { echo "check_floorplan failed, but not on the moved pin"; exit 1; }
	@grep '^FAIL' $(LOGS)/check_floorplan_bad.log
	@echo "check_floorplan rejected the broken copy as expected"

early: $(BUILD)/3_4_detail_place.odb
	signoff run signoff/dtc.toml --early $(BUILD)/3_4_detail_place.odb

clean-flow:
	rm -rf $(BUILD)

# BACK END
include flow/backend.mk
include scripts/checks.mk

# Inputs that are built are made before their checksums are taken.
STAGES := synth floorplan macros pins pdn scan_swap global_place scan_stitch detail_place \
	cts repair global_route detail_route eco_clock eco eco_trim fill final gds timing liberty abstract
$(foreach stage,$(STAGES),$(eval $(STAMPS)/$(stage).sum: | $(filter $(BUILD)/% $(VIEWS)/%,$($(stage)_inputs))))

# MODELS AND TESTS
# The Murphi models take about three minutes on four threads, so they stay
# out of CI.
.PHONY: model test test-model test-function test-lanes64
model:
	bash model/murphi/run.sh

test-model:
	python3 model/test_model.py

test-function:
	signoff run signoff/dtc.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# BENCH AT 64 LANES
# The bench sets no parameters, so it is built against a copy of the RTL whose
# package gives LANES = 64. The build follows sign-off's bench build: Verilator
# --binary --timing at 1ns/1ps, unknowns initialised as unique values, the
# clock gate cell and the corrected macro models that the checks write.
# Verilator inlines the bench's tasks into one process that g++ takes minutes
# to optimise, so the copy is compiled at -O0, as sign-off compiles that process.
# The metadata run is here too, since only at 64 lanes does it hold one-plane
# tiles to 8 cycles.
LANES64 := build/lanes64
LANES64_RUNS := workload metadata
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
MACRO_NAMES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))' 2>/dev/null)

test-lanes64:
	@command -v verilator > /dev/null || { echo "test-lanes64: verilator is not installed"; exit 1; }
	@test -n "$(BENCH_FILES)" -a -n "$(MACRO_NAMES)" || { echo "test-lanes64: no bench files or macros in design.json"; exit 1; }
	rm -rf $(LANES64)
	mkdir -p $(LANES64)/rtl $(LANES64)/models $(LANES64)/logs
	cp $(RTL_FILES) $(LANES64)/rtl/
	sed -i -E 's/^( *localparam +int +LANES *= *)[0-9]+;/\164;/' $(LANES64)/rtl/dtc_pkg.sv
	@test "$$(grep -cE '^ *localparam +int +LANES *= *64;' $(LANES64)/rtl/dtc_pkg.sv)" = 1 || \
	  { echo "test-lanes64: LANES is not set to 64 in the copy of dtc_pkg.sv"; exit 1; }
	$(PYTHON_EXE) -c 'import sys; sys.path.insert(0, "scripts"); import netlist as nl; \
	  nl.write_cell_models({"ICGx2_ASAP7_75t_L"}, {}, sys.argv[1] + "/icg.v"); \
	  print(" ".join([sys.argv[1] + "/icg.v"] + nl.write_macro_models(set(sys.argv[2:]), sys.argv[1])))' \
	  $(LANES64)/models $(MACRO_NAMES) > $(LANES64)/models/files.txt
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique --top-module dtc_tb -Mdir $(LANES64)/obj -o bench -j 4 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" $$(cat $(LANES64)/models/files.txt) \
	  $(addprefix $(LANES64)/rtl/,$(notdir $(RTL_FILES))) $(BENCH_FILES) > $(LANES64)/logs/build.log 2>&1 || \
	  { tail -n 30 $(LANES64)/logs/build.log; echo "test-lanes64: the Verilator build failed"; exit 1; }
	@failed=0; \
	for run in $(LANES64_RUNS); do \
	  log=$(LANES64)/logs/$$run.log; \
	  timeout 600 $(LANES64)/obj/bench +verilator+seed+1 +test=$$run +period_ns=1 > $$log 2>&1; status=$$?; \
	  grep -E '^(eviction stream|fill stream|worst|one-plane|FIGURE|BENCH)' $$log; \
	  last=$$(grep -vE '^(- |$$)' $$log | tail -n 1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -qE '^BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "test-lanes64: run $$run failed at LANES=64 (exit status $$status, last line '$$last'), see $$log"; failed=1; \
	  else \
	    echo "test-lanes64: run $$run passed at LANES=64"; \
	  fi; \
	done; \
	exit $$failed

# The README's test command, which CI runs.
test: test-model test-function test-lanes64 flow-ci

# LAYOUT PICTURE
# doc/layout.png is written by this target and committed with its scripts.
PICTURE_DB ?= $(BUILD_DIR)/3_4_detail_place.odb
.PHONY: picture
picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(BUILD_DIR)/layout_boxes.txt $(OPENROAD) -no_init -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD_DIR)/layout_boxes.txt doc/layout.png 900

# SIGN-OFF
# Every stage from a clean build to the GDS and the views, then the whole
# sign-off run beside the project's own checks, whose log is printed after
# it. It takes hours, so CI leaves it out. SIGNOFF_FLAGS passes options to
# the sign-off run, such as --record or --release.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: backend
	@mkdir -p $(CHECKS_LOGS)
	$(MAKE) checks > $(CHECKS_LOGS)/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/dtc.toml -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	wait $$checks; checks_status=$$?; cat $(CHECKS_LOGS)/checks.log; \
	echo "make checks exit status $$checks_status"; \
	test $$checks_status -eq 0 && exit $$status
