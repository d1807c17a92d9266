# Layout metric checks

LAYOUT_CHECKS ?= $(OUT)/checks
LAYOUT_BAD ?= $(LAYOUT_CHECKS)/bad
FINAL_DB ?= $(OUT)/final/parakeet.odb
FLOORPLAN_DB ?= $(FP)/parakeet.odb
SYNTH_STAT ?= $(SYN)/stat.txt
# The placed database comes before the clock tree and every hold repair.
HOLD_REFERENCE_DB ?= $(OUT)/place/parakeet.odb
HOLD_PROBE ?= tests/cases/layout_hold_probe.v
LAYOUT_THREADS ?= 4
LAYOUT_SPEF ?=
LAYOUT_PARASITICS ?= extract
LAYOUT_MODES ?= $(shell python3 -c "import tomllib; modes = tomllib.load(open('signoff/parakeet.toml', 'rb'))['mode']; \
  print(' '.join(m['name'] + '=' + ','.join(m['sdc']) for m in modes))")

LAYOUT_SCRIPTS := checks/layout
LAYOUT_PYTHON := openroad -no_splash -python -exit
LAYOUT_TCL := openroad -no_splash -threads $(LAYOUT_THREADS) -exit
LAYOUT_SLEW = MODES="$(LAYOUT_MODES)" CHECKS_DIR=$(LAYOUT_CHECKS) FINAL_DB=$(FINAL_DB) SPEF=$(LAYOUT_SPEF) \
  PARASITICS=$(LAYOUT_PARASITICS) LAYOUT_THREADS=$(LAYOUT_THREADS)

.PHONY: check-layout-metrics check-layout-slvt check-layout-hold check-layout-floorplan check-layout-clock-slew
.PHONY: check-layout-metrics-bad check-layout-bad-slvt check-layout-bad-hold check-layout-bad-floorplan check-layout-bad-clock-slew

# Run every check, so that one miss does not hide the others
check-layout-metrics:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k \
	  check-layout-slvt check-layout-hold check-layout-floorplan check-layout-clock-slew

check-layout-slvt:
	@mkdir -p $(LAYOUT_CHECKS)
	set -o pipefail; FINAL_DB=$(FINAL_DB) $(LAYOUT_PYTHON) $(LAYOUT_SCRIPTS)/slvt_share.py 2>&1 | tee $(LAYOUT_CHECKS)/slvt_share.log

# Confirm the tool's hold buffer names on a small probe before counting them
check-layout-hold:
	@mkdir -p $(LAYOUT_CHECKS)
	set -o pipefail; HOLD_PROBE=$(HOLD_PROBE) openroad -no_splash -threads 1 -exit $(LAYOUT_SCRIPTS)/hold_naming.tcl 2>&1 \
	  | tee $(LAYOUT_CHECKS)/hold_naming.log | grep -E "^(PASS|FAIL)"
	set -o pipefail; FINAL_DB=$(FINAL_DB) HOLD_REFERENCE_DB=$(HOLD_REFERENCE_DB) \
	  $(LAYOUT_PYTHON) $(LAYOUT_SCRIPTS)/hold_buffers.py 2>&1 | tee $(LAYOUT_CHECKS)/hold_buffers.log

check-layout-floorplan:
	@mkdir -p $(LAYOUT_CHECKS)
	set -o pipefail; FLOORPLAN_DB=$(FLOORPLAN_DB) FINAL_DB=$(FINAL_DB) SYNTH_STAT=$(SYNTH_STAT) \
	  $(LAYOUT_PYTHON) $(LAYOUT_SCRIPTS)/floorplan_shape.py 2>&1 | tee $(LAYOUT_CHECKS)/floorplan_shape.log

check-layout-clock-slew:
	@mkdir -p $(LAYOUT_CHECKS)
	set -o pipefail; $(LAYOUT_SLEW) $(LAYOUT_TCL) $(LAYOUT_SCRIPTS)/clock_slew.tcl 2>&1 \
	  | grep -v "^\[WARNING STA-1212\]" | tee $(LAYOUT_CHECKS)/clock_slew.log

# Bad inputs
# Each target plants a fault in a copy of the good input and succeeds only when the check
# exits with a failure and names every planted item.
define layout_expect_fail
	@if $(2) > $(LAYOUT_BAD)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep "^FAIL" $(LAYOUT_BAD)/$(1).log
	@for item in $(3); do \
	  grep -q "^FAIL $$item" $(LAYOUT_BAD)/$(1).log || { echo "$(1): $$item not caught"; exit 1; }; done
	@echo "$(1): every planted fault was caught"
endef

check-layout-metrics-bad:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k \
	  check-layout-bad-slvt check-layout-bad-hold check-layout-bad-floorplan check-layout-bad-clock-slew

check-layout-bad-slvt:
	@mkdir -p $(LAYOUT_BAD)
	FAULT=slvt GOOD_DB=$(FINAL_DB) BAD_DB=$(LAYOUT_BAD)/slvt.odb $(LAYOUT_PYTHON) $(LAYOUT_SCRIPTS)/plant_faults.py
	$(call layout_expect_fail,slvt_share,FINAL_DB=$(LAYOUT_BAD)/slvt.odb $(LAYOUT_PYTHON) $(LAYOUT_SCRIPTS)/slvt_share.py,slvt/share)

# The bad database also serves as its own reference, so hold-named cells appear to predate hold repair.
LAYOUT_BAD_HOLD = FINAL_DB=$(LAYOUT_BAD)/hold.odb HOLD_REFERENCE_DB=$(LAYOUT_BAD)/hold.odb \
  $(LAYOUT_PYTHON) $(LAYOUT_SCRIPTS)/hold_buffers.py

check-layout-bad-hold:
	@mkdir -p $(LAYOUT_BAD)
	FAULT=hold GOOD_DB=$(FINAL_DB) BAD_DB=$(LAYOUT_BAD)/hold.odb $(LAYOUT_PYTHON) $(LAYOUT_SCRIPTS)/plant_faults.py
	$(call layout_expect_fail,hold_buffers,$(LAYOUT_BAD_HOLD),hold/masters hold/names hold/area)

LAYOUT_BAD_FLOORPLAN = FLOORPLAN_DB=$(LAYOUT_BAD)/core.odb FINAL_DB=$(FINAL_DB) SYNTH_STAT=$(SYNTH_STAT) \
  $(LAYOUT_PYTHON) $(LAYOUT_SCRIPTS)/floorplan_shape.py

check-layout-bad-floorplan:
	@mkdir -p $(LAYOUT_BAD)
	FAULT=core GOOD_DB=$(FLOORPLAN_DB) BAD_DB=$(LAYOUT_BAD)/core.odb $(LAYOUT_PYTHON) $(LAYOUT_SCRIPTS)/plant_faults.py
	$(call layout_expect_fail,floorplan_shape,$(LAYOUT_BAD_FLOORPLAN),floorplan/utilization floorplan/aspect)

# Give every mode a 1 ps clock-path limit, then hide a limit behind an undefined variable
LAYOUT_MODE_NAMES = $(foreach entry,$(LAYOUT_MODES),$(firstword $(subst =, ,$(entry))))
LAYOUT_TINY = $(LAYOUT_SLEW) CHECKS_DIR=$(LAYOUT_BAD) \
  MODES="$(foreach mode,$(LAYOUT_MODE_NAMES),$(mode)=$(LAYOUT_BAD)/$(mode)_tiny.sdc)" $(LAYOUT_TCL) $(LAYOUT_SCRIPTS)/clock_slew.tcl
LAYOUT_TINY_ITEMS = $(foreach corner,ss ff,$(foreach mode,$(LAYOUT_MODE_NAMES),clock_slew/$(corner)/$(mode)/clk))
LAYOUT_UNREADABLE = $(LAYOUT_SLEW) MODES="func=$(LAYOUT_BAD)/func_unreadable.sdc" $(LAYOUT_TCL) $(LAYOUT_SCRIPTS)/clock_slew.tcl

check-layout-bad-clock-slew:
	@mkdir -p $(LAYOUT_BAD)
	@for entry in $(LAYOUT_MODES); do \
	  mode=$${entry%%=*}; cat $$(tr , ' ' <<< $${entry#*=}) > $(LAYOUT_BAD)/$${mode}_tiny.sdc; \
	  echo 'set_max_transition -clock_path 1 [all_clocks]' >> $(LAYOUT_BAD)/$${mode}_tiny.sdc; done
	@{ cat constraints/func.sdc; echo 'set_max_transition -clock_path $$clock_limit [get_clocks clk]'; } \
	  > $(LAYOUT_BAD)/func_unreadable.sdc
	$(call layout_expect_fail,clock_slew_tiny,$(LAYOUT_TINY),$(LAYOUT_TINY_ITEMS))
	$(call layout_expect_fail,clock_slew_unreadable,$(LAYOUT_UNREADABLE),clock_slew/read)
