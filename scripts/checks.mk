CHECKS_DIR := build/checks
CHECKS_LOGS := $(CHECKS_DIR)/logs
PYTHON ?= python3

# Inputs. The scan and gating checks take the newest stitched netlist unless
# one is named. Power and utilization need the final database.
CHECK_NETLIST ?=
POWER_DB ?= $(BUILD_DIR)/6_final.odb
UTILIZATION_DBS ?= $(BUILD_DIR)/3_4_detail_place.odb $(BUILD_DIR)/6_final.odb

.PHONY: checks checks-bad check-scan check-four-state check-gating check-utilization check-power check-clock-slew \
	check-scan-bad check-four-state-bad check-gating-bad check-utilization-bad check-power-bad \
	check-clock-slew-bad unit-size

checks: check-scan check-four-state check-gating check-utilization check-power check-clock-slew
checks-bad: check-scan-bad check-four-state-bad check-gating-bad check-utilization-bad check-power-bad \
	check-clock-slew-bad

# CHECKS
check-scan:
	@mkdir -p $(CHECKS_LOGS)
	$(PYTHON) scripts/scan_shift.py $(CHECK_NETLIST) 2>&1 | tee $(CHECKS_LOGS)/scan_shift.log

check-four-state:
	@mkdir -p $(CHECKS_LOGS)
	$(PYTHON) scripts/four_state.py 2>&1 | tee $(CHECKS_LOGS)/four_state.log

check-gating:
	@mkdir -p $(CHECKS_LOGS)
	$(PYTHON) scripts/gating_vt.py $(CHECK_NETLIST) 2>&1 | tee $(CHECKS_LOGS)/gating_vt.log

check-utilization:
	@mkdir -p $(CHECKS_LOGS)
	CHECK_DBS="$(UTILIZATION_DBS)" $(OPENROAD) -no_init -exit -threads 1 scripts/utilization.tcl 2>&1 \
	  | tee $(CHECKS_LOGS)/utilization.log | grep -E '^(UTIL|PASS|FAIL) '

check-power:
	@mkdir -p $(CHECKS_LOGS)
	$(PYTHON) scripts/power.py --database $(POWER_DB) 2>&1 | tee $(CHECKS_LOGS)/power.log

check-clock-slew:
	@mkdir -p $(CHECKS_LOGS)
	$(PYTHON) scripts/clock_slew.py 2>&1 | tee $(CHECKS_LOGS)/clock_slew.log

# UNIT SIZE
unit-size:
	$(PYTHON) scripts/unit_size.py --netlist $(BUILD)/1_synth.v

# FAILURE TESTS
# Each check must fail on a broken copy of its input, or on a bound set
# beyond the measured figure, and for the reason that was broken.
define expect_failure
	@if $(1) > $(CHECKS_LOGS)/$(2).log 2>&1; then \
	  echo "$(2): the check passed a broken input"; exit 1; \
	fi
	@grep -E '$(3)' $(CHECKS_LOGS)/$(2).log || { echo "$(2): the check failed, but not on what was broken"; exit 1; }
	@echo "$(2): failed as expected"
endef

check-scan-bad:
	@mkdir -p $(CHECKS_LOGS) $(CHECKS_DIR)/broken
	$(PYTHON) scripts/break_inputs.py cut-chain $(CHECK_NETLIST) $(CHECKS_DIR)/broken/cut_chain.v
	$(call expect_failure,$(PYTHON) scripts/scan_shift.py $(CHECKS_DIR)/broken/cut_chain.v,scan_shift_cut,^FAIL chain [0-9]+ is cut)
	$(PYTHON) scripts/break_inputs.py close-gate $(CHECK_NETLIST) $(CHECKS_DIR)/broken/closed_gate.v
	$(call expect_failure,$(PYTHON) scripts/scan_shift.py $(CHECKS_DIR)/broken/closed_gate.v,scan_shift_gate,^SCAN +[0-9]+ .*FAIL)

check-four-state-bad:
	@mkdir -p $(CHECKS_LOGS)
	$(call expect_failure,$(PYTHON) scripts/four_state.py --netlist none --unknown-pass-valid,four_state_bad,unknown:.* pt_out_valid)

check-gating-bad:
	@mkdir -p $(CHECKS_LOGS)
	$(call expect_failure,$(PYTHON) scripts/gating_vt.py $(CHECK_NETLIST) --min-gated 99.9,gating_vt_bad,^FAIL gated_flops)

check-utilization-bad:
	@mkdir -p $(CHECKS_LOGS) $(CHECKS_DIR)/broken
	$(PYTHON) scripts/break_inputs.py move-core $(BUILD)/floorplan_plan.txt $(CHECKS_DIR)/broken/floorplan_plan.txt
	$(call expect_failure,CHECK_DBS=$(BUILD_DIR)/3_4_detail_place.odb CHECK_PLAN=$(CHECKS_DIR)/broken/floorplan_plan.txt \
	  $(OPENROAD) -no_init -exit -threads 1 scripts/utilization.tcl,utilization_bad,^FAIL .*core_width_um)

check-power-bad:
	@mkdir -p $(CHECKS_LOGS)
	$(call expect_failure,$(PYTHON) scripts/power.py --database $(POWER_DB) --idle-max 0.1 --fill-max 0.1,power_bad,^POWER idle .*FAIL)

check-clock-slew-bad:
	@mkdir -p $(CHECKS_LOGS) $(CHECKS_DIR)/broken
	$(PYTHON) scripts/break_inputs.py limit-clock-slew constraints $(CHECKS_DIR)/broken/constraints
	$(call expect_failure,$(PYTHON) scripts/clock_slew.py --constraints $(CHECKS_DIR)/broken/constraints,clock_slew_bad,^FAIL clock slew)
