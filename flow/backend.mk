# LIBRARIES BY CORNER
# Flops and clock buffers are LVT and repair may use SLVT. The RVT buffer
# library holds BUFx4_ASAP7_75t_R, the driving cell that the SDC names at the
# ports. The macros have a typical view only, which serves every corner.
NLDM := $(PLATFORM_DIR)/lib/NLDM
asap7_libs = $(foreach vt,$(2),$(addprefix $(NLDM)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
MACRO_LIBS := $(addprefix $(NLDM)/,fakeram_256x128.lib fakeram7_64x256.lib fakeram_256x64.lib fakeram7_256x32.lib)

export SS_LIBS := $(call asap7_libs,SS,LVT SLVT) $(NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(MACRO_LIBS)
export TT_LIBS := $(call asap7_libs,TT,LVT SLVT) $(NLDM)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $(MACRO_LIBS)
export FF_LIBS := $(call asap7_libs,FF,LVT SLVT) $(NLDM)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(MACRO_LIBS)

# common.tcl takes its thread count from THREADS, which each stage sets to
# FLOW_THREADS (the Makefile).

TIMING := $(COMMON) flow/timing.tcl

# BACKEND STAGES
# Each stage runs in a session of its own, logs to build/dtc/logs and adds
# its run time to times.txt.
define backend_stage
	@mkdir -p $(LOGS) $(BUILD)/reports
	@start=$$(date +%s); \
	$(2) THREADS=$(FLOW_THREADS) $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(3).log; status=$$?; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt; exit $$status
endef

.PHONY: cts repair global_route detail_route eco_clock eco eco_trim fill final views clock_tree_report backend

backend: views

cts: $(BUILD)/4_1_cts.odb
cts_inputs := $(BUILD)/3_4_detail_place.odb flow/cts.tcl $(COMMON) $(SDC)
$(BUILD)/4_1_cts.odb: $(STAMPS)/cts.sum
	$(call backend_stage,cts,,cts)

repair: $(BUILD)/4_2_repair.odb
repair_inputs := $(BUILD)/4_1_cts.odb flow/repair_timing.tcl $(TIMING) $(SDC)
$(BUILD)/4_2_repair.odb: $(STAMPS)/repair.sum
	$(call backend_stage,repair_timing,REPAIR_CORNER=SS,repair_SS)
	$(call backend_stage,repair_timing,REPAIR_CORNER=FF,repair_FF)
	$(call backend_stage,repair_timing,REPAIR_CORNER=TT,repair_TT)

global_route: $(BUILD)/5_1_global_route.odb
global_route_inputs := $(BUILD)/4_2_repair.odb flow/global_route.tcl $(TIMING) $(SDC)
$(BUILD)/5_1_global_route.odb: $(STAMPS)/global_route.sum
	$(call backend_stage,global_route,,global_route)

detail_route: $(BUILD)/5_2_detail_route.odb
detail_route_inputs := $(BUILD)/5_1_global_route.odb flow/detail_route.tcl $(COMMON)
$(BUILD)/5_2_detail_route.odb: $(STAMPS)/detail_route.sum
	$(call backend_stage,detail_route,,detail_route)

# ECO STAGES
# Between detailed routing and fill, on the extracted routed layout: the
# clock ECO mends wide leaves and early flops, then setup and hold are
# repaired and the block is routed again, and last threshold swaps mend what
# that route left. ECO=0 leaves them out.
ECO ?= 1
ifeq ($(ECO),1)
ROUTED := 5_2_eco_trim
else
ROUTED := 5_2_detail_route
endif

eco_clock: $(BUILD)/5_2_eco_clock.odb
eco_clock_inputs := $(BUILD)/5_2_detail_route.odb flow/eco_clock.tcl flow/eco_route.tcl $(TIMING) $(SDC)
$(BUILD)/5_2_eco_clock.odb: $(STAMPS)/eco_clock.sum
	$(call backend_stage,eco_clock,ECO_STEP=arrivals,eco_clock_arrivals)
	$(call backend_stage,eco_clock,ECO_STEP=clock,eco_clock)

eco: $(BUILD)/5_2_eco.odb
eco_inputs := $(BUILD)/5_2_eco_clock.odb flow/eco.tcl flow/eco_route.tcl $(TIMING) $(SDC)
$(BUILD)/5_2_eco.odb: $(STAMPS)/eco.sum
	$(call backend_stage,eco,ECO_STEP=setup,eco_setup)
	$(call backend_stage,eco,ECO_STEP=hold,eco_hold)
	$(call backend_stage,eco,ECO_STEP=hold_tt,eco_hold_tt)
	$(call backend_stage,eco,ECO_STEP=check,eco_check)
	$(call backend_stage,eco,ECO_STEP=apply,eco_apply)

eco_trim: $(BUILD)/5_2_eco_trim.odb
eco_trim_inputs := $(BUILD)/5_2_eco.odb flow/eco_trim.tcl $(TIMING) $(SDC)
$(BUILD)/5_2_eco_trim.odb: $(STAMPS)/eco_trim.sum
	$(call backend_stage,eco_trim,ECO_STEP=setup,eco_trim_setup)
	$(call backend_stage,eco_trim,ECO_STEP=hold,eco_trim_hold)
	$(call backend_stage,eco_trim,ECO_STEP=check,eco_trim_check)
	$(call backend_stage,eco_trim,ECO_STEP=apply,eco_trim_apply)

fill: $(BUILD)/5_3_fill.odb
fill_inputs := $(BUILD)/$(ROUTED).odb flow/fill.tcl $(COMMON)
$(BUILD)/5_3_fill.odb: $(STAMPS)/fill.sum
	$(call backend_stage,fill,FILL_INPUT=$(ROUTED),fill)

FINAL := $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.spef
final: $(FINAL) $(BUILD)/6_final.gds
final_inputs := $(BUILD)/5_3_fill.odb flow/final.tcl $(COMMON)
$(FINAL) &: $(STAMPS)/final.sum
	$(call backend_stage,final,,final)

# GDS
gds_inputs := $(BUILD)/6_final.def flow/stream.py
$(BUILD)/6_final.gds: $(STAMPS)/gds.sum
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/stream.py 2>&1 | tee $(LOGS)/stream.log

# VIEWS AND FINAL TIMING
# Every corner and mode is timed in a session of its own, and every Liberty
# view is written in a session of its own, because several corners in one
# session mix their clock latencies.
VIEWS := $(BUILD)/views
MODES := func shift
VIEW_CORNERS := SS TT FF
TIMING_REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/reports/6_final_$(mode)_$(corner).txt))
LIBERTY_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dtc_$(corner).lib)
SPEF_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dtc_$(corner).spef)
ABSTRACT_VIEWS := $(VIEWS)/dtc.lef $(VIEWS)/dtc.v
SDC_VIEWS := $(foreach mode,$(MODES),$(VIEWS)/dtc_$(mode).sdc)

views: $(TIMING_REPORTS) $(LIBERTY_VIEWS) $(SPEF_VIEWS) $(ABSTRACT_VIEWS) $(SDC_VIEWS) $(VIEWS)/dtc.gds
	@grep -h '^FINAL' $(TIMING_REPORTS)

timing_inputs := $(FINAL) flow/views.tcl $(COMMON) $(SDC)
$(BUILD)/reports/6_final_%.txt: $(STAMPS)/timing.sum
	$(call backend_stage,views,VIEW=timing MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)),timing_$*)

# The SS session of each mode writes that mode's constraints as timed.
$(VIEWS)/dtc_%.sdc: $(BUILD)/reports/6_final_%_SS.txt
	@test -f $@

liberty_inputs := $(FINAL) flow/views.tcl $(COMMON) $(SDC)
$(VIEWS)/dtc_%.lib: $(STAMPS)/liberty.sum
	$(call backend_stage,views,VIEW=liberty CORNER=$*,liberty_$*)

# OpenRCX reads one rule set for ASAP7, so every corner gets the same
# parasitics under its own name.
$(VIEWS)/dtc_%.spef: $(BUILD)/6_final.spef
	@mkdir -p $(VIEWS)
	cp $< $@

abstract_inputs := $(FINAL) flow/views.tcl $(COMMON)
$(ABSTRACT_VIEWS) &: $(STAMPS)/abstract.sum
	$(call backend_stage,views,VIEW=abstract,abstract)

$(VIEWS)/dtc.gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# CLOCK TREE
# The tree's skew and insertion delay at each corner, on the final database
# with its extracted parasitics once it exists, else on the repaired tree.
ifneq ($(wildcard $(BUILD)/6_final.spef),)
TREE_INPUT := CHECK_DB=$(BUILD_DIR)/6_final.odb CHECK_SPEF=$(BUILD_DIR)/6_final.spef
else
TREE_INPUT := CHECK_DB=$(BUILD_DIR)/4_2_repair.odb
endif

clock_tree_report:
	@mkdir -p $(LOGS)
	for corner in $(VIEW_CORNERS); do \
	  $(TREE_INPUT) CORNER=$$corner $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/clock_tree_report.tcl 2>&1 \
	    | tee $(LOGS)/clock_tree_$$corner.log | grep '^CLOCK' || exit 1; \
	done
