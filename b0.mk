# Parakeet B0 ECO, hand-off views and B0 checks

A0_FINAL := build/flow/a0/final
B0 := build/flow/b0
B0_ECO := $(B0)/eco
B0_FINAL := $(B0)/final
B0_LOG := $(B0)/logs
B0_FINAL_DB ?= $(B0_FINAL)/parakeet.odb
B0_START_DB ?= $(A0_FINAL)/parakeet.odb
# Share of A0's instances, in percent, that the ECO may add and move together
export ECO_CAP_PCT := 3

b0_timed = /usr/bin/time -f '$(1): %e s, %M kB peak' -a -o $(B0_LOG)/resources.txt

.PHONY: b0 views check-b0 check-b0-bad signoff-b0
.PHONY: check-b0-macros check-b0-grid check-b0-count check-b0-bad-macros check-b0-bad-grid check-b0-bad-count

# B0 database and final views
# With REV=b0 the Makefile's own stage rules name the same files and would chain back to a
# synthesis under build/flow/b0, so B0 is built only from a make without REV=b0.
ifneq ($(REV),b0)
b0: $(B0_FINAL)/parakeet.gds

B0_ECO_SETTINGS = $(ROUTE_THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) \
  $(MAX_FANOUT) $(DATA_SLEW_LIMIT) $(B0_SLEW_MARGIN) $(ECO_SPLIT_BUFFER) $(ECO_SETUP_MARGIN) $(B0_HOLD_MARGIN) $(FILL_CELLS) $(ECO_CAP_PCT) $(ECO_ROUTE_ROUNDS) $(ECO_RELEASE_WINDOW) \
  $(ECO_CHECK_STRIPS) $(ECO_RELEASE_MAX_TERMS) $(ECO_REGULAR_NEAR) $(ECO_GUARD_NEAR) $(ECO_GUARD_SIZE) $(ECO_GUARD_LAYERS)

$(B0_ECO)/inputs.sha: $(A0_FINAL)/parakeet.odb flow/b0_eco.tcl flow/eco_procs.tcl flow/eco_restore.py flow/def_sections.py flow/eco_route.py flow/eco_merge.py flow/eco_release.py flow/eco_check.tcl flow/eco_fill.tcl \
  flow/tree.tcl flow/common.tcl constraints/b0_func.sdc constraints/func.sdc FORCE
	$(call stamp,$(B0_ECO_SETTINGS))

$(B0_ECO)/parakeet.odb: $(B0_ECO)/inputs.sha
	@mkdir -p $(B0_ECO)/reports $(B0_LOG)
	IN_ODB=$(A0_FINAL)/parakeet.odb SPEF=$(A0_FINAL)/parakeet.spef OUT_ODB=$(B0_ECO)/1_repaired.odb OUT_DEF=$(B0_ECO)/1_repaired.def \
	  BEFORE_DEF=$(B0_ECO)/0_routed.def \
	  REPORT_DIR=$(B0_ECO)/reports SDC=constraints/b0_func.sdc \
	  $(call b0_timed,eco) openroad -no_splash -threads $(ROUTE_THREADS) -exit -log $(B0_LOG)/eco.log flow/b0_eco.tcl
	@grep "^b0 eco" $(B0_LOG)/eco.log
	$(call eco_route,$(B0_ECO),$(B0_LOG),,,check)
	mv $@.tmp $@

$(B0_FINAL)/inputs.sha: $(B0_ECO)/inputs.sha flow/final.tcl flow/report.tcl flow/snapshot.py constraints/b0_func.sdc FORCE
	$(call stamp,$(FINAL_SETTINGS))

$(B0_FINAL)/parakeet.odb: $(B0_FINAL)/inputs.sha | $(B0_ECO)/parakeet.odb
	@mkdir -p $(B0_FINAL)/reports $(B0_LOG)
	IN_ODB=$(B0_ECO)/parakeet.odb FINAL_DIR=$(B0_FINAL) $(call b0_timed,final) $(OPENROAD) -log $(B0_LOG)/final.log flow/final.tcl
	IN_ODB=$(B0_FINAL)/parakeet.odb REPORT_DIR=$(B0_FINAL)/reports SDC=constraints/b0_func.sdc CLOCK_TREE_BUILT=1 \
	  SPEF=$(B0_FINAL)/parakeet.spef $(OPENROAD) -log $(B0_LOG)/final_report.log flow/report.tcl
	SNAPSHOT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SNAPSHOT_DEF=$(B0_FINAL)/parakeet.def \
	  SNAPSHOT_PNG=$(abspath $(B0_FINAL)/final.png) klayout -zz -r flow/snapshot.py

$(B0_FINAL)/parakeet.v $(B0_FINAL)/parakeet.def $(B0_FINAL)/parakeet.spef: $(B0_FINAL)/parakeet.odb ;

$(B0_FINAL)/parakeet.gds: $(B0_FINAL)/parakeet.odb
	$(call stream_gds,$(B0_FINAL),$(B0_LOG)/gds.log)

signoff-b0: $(B0_FINAL)/parakeet.gds
	$(call b0_timed,signoff_run) signoff run signoff/parakeet_b0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
else
b0 signoff-b0:
	@echo "$@: run it without REV=b0, because B0 starts from A0's final database"; exit 1
endif

# Hand-off views of a revision
# The views read a final database that 'make final' (A0) or 'make b0' has built. They are not
# chained to it, because with REV=b0 the Makefile's rules would rebuild B0 from synthesis.
VIEWS := $(OUT)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
CORNER_TAG.ss := SS
CORNER_TAG.tt := TT
CORNER_TAG.ff := FF
view_sdc = constraints/$(if $(filter b0,$(REV)),b0_)$(1).sdc
VIEW_INPUTS = $(addprefix $(OUT)/final/,parakeet.odb parakeet.spef parakeet.v parakeet.gds) \
  flow/views.tcl flow/views_sdc.tcl flow/views_lef.tcl flow/common.tcl flow/tree.tcl \
  $(foreach mode,$(VIEW_MODES),$(call view_sdc,$(mode)) constraints/$(mode).sdc)
VIEW_FILES = $(VIEWS)/parakeet.lef $(VIEWS)/parakeet.v $(VIEWS)/parakeet.gds \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/parakeet_$(corner).lib $(VIEWS)/parakeet_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/parakeet_$(mode).sdc)

views: $(VIEW_FILES)
	@echo "views: $(REV) hand-off views in $(VIEWS)"

# Hash the final database and the view scripts, and stop when the revision is not built yet
$(VIEWS)/inputs.sha: FORCE
	@mkdir -p $(VIEWS)/logs
	@hash=$@.$$$$; sha256sum $(VIEW_INPUTS) > $$hash.files || { rm -f $$hash.files; \
	  echo "views: $(OUT)/final is incomplete; build $(REV) first"; exit 1; }; \
	{ cat $$hash.files; echo '$(strip $(THREADS) $(VIEW_CORNERS))'; } | sha256sum > $$hash; rm $$hash.files; \
	if cmp -s $$hash $@; then rm $$hash; else mv $$hash $@; echo "inputs changed: $@"; fi

$(VIEWS)/parakeet.lef: $(VIEWS)/inputs.sha
	IN_ODB=$(OUT)/final/parakeet.odb VIEWS_DIR=$(VIEWS) $(OPENROAD) -log $(VIEWS)/logs/lef.log flow/views_lef.tcl

# Write each corner's model in a session of its own
$(VIEWS)/parakeet_%.lib: $(VIEWS)/inputs.sha
	IN_ODB=$(OUT)/final/parakeet.odb SPEF=$(OUT)/final/parakeet.spef SDC=$(call view_sdc,func) \
	  CORNER=$* CORNER_LIBS="$(call vt_libs,$(CORNER_TAG.$*))" VIEWS_DIR=$(VIEWS) \
	  $(OPENROAD) -log $(VIEWS)/logs/liberty_$*.log flow/views.tcl

# The kit has one set of extraction rules, so every corner gets the same parasitics.
$(VIEWS)/parakeet_%.spef: $(VIEWS)/inputs.sha
	cp $(OUT)/final/parakeet.spef $@

$(VIEWS)/parakeet_func.sdc $(VIEWS)/parakeet_shift.sdc: $(VIEWS)/parakeet_%.sdc: $(VIEWS)/inputs.sha
	IN_ODB=$(OUT)/final/parakeet.odb SPEF=$(OUT)/final/parakeet.spef SDC=$(call view_sdc,$*) MODE=$* VIEWS_DIR=$(VIEWS) \
	  $(OPENROAD) -log $(VIEWS)/logs/sdc_$*.log flow/views_sdc.tcl

$(VIEWS)/parakeet.v $(VIEWS)/parakeet.gds: $(VIEWS)/parakeet.%: $(VIEWS)/inputs.sha
	cp $(OUT)/final/parakeet.$* $@

# B0 checks beside sign-off
# The command's frozen check holds the clock tree, pins, outline, logic and the grid's own
# layers. These cover the macro places, the grid on the signal layers and the ECO's size,
# and the layout checks give B0's SLVT share and hold buffer area.
B0_CHECKS := $(B0)/checks
B0_BAD := $(B0_CHECKS)/bad
B0_PYTHON := openroad -no_splash -python -exit

B0_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k

# Run every check, so that one miss does not hide the others
check-b0:
	status=0; $(B0_MAKE) check-b0-macros check-b0-grid check-b0-count || status=1; \
	$(B0_MAKE) check-layout-slvt check-layout-hold FINAL_DB=$(B0_FINAL_DB) LAYOUT_CHECKS=$(B0_CHECKS) \
	  HOLD_REFERENCE_DB=build/flow/a0/place/parakeet.odb || status=1; exit $$status

check-b0-macros check-b0-grid check-b0-count: check-b0-%:
	@mkdir -p $(B0_CHECKS)
	set -o pipefail; START_DB=$(B0_START_DB) FINAL_DB=$(B0_FINAL_DB) $(B0_PYTHON) checks/b0/$*.py 2>&1 \
	  | tee $(B0_CHECKS)/$*.log

# Bad inputs
# Each target plants a fault in a copy of B0's final database and succeeds only when the
# check fails on the planted item.
define b0_expect_fail
	@mkdir -p $(B0_BAD)
	FAULT=$(2) GOOD_DB=$(B0_FINAL_DB) BAD_DB=$(B0_BAD)/$(2).odb $(B0_PYTHON) checks/b0/plant_faults.py
	@if START_DB=$(B0_START_DB) FINAL_DB=$(B0_BAD)/$(2).odb $(B0_PYTHON) checks/b0/$(1).py > $(B0_BAD)/$(1).log 2>&1; then \
	  echo "check-b0-bad-$(1): the check passed a bad input"; exit 1; fi
	@grep "^FAIL" $(B0_BAD)/$(1).log
	@grep -q "^FAIL $(3)" $(B0_BAD)/$(1).log || { echo "check-b0-bad-$(1): $(3) not caught"; exit 1; }
	@echo "check-b0-bad-$(1): the planted fault was caught"
	rm -f $(B0_BAD)/$(2).odb
endef

check-b0-bad:
	$(B0_MAKE) check-b0-bad-macros check-b0-bad-grid check-b0-bad-count

check-b0-bad-macros:
	$(call b0_expect_fail,macros,macro,macros/places)

check-b0-bad-grid:
	$(call b0_expect_fail,grid,grid,grid/VDD/M2)

check-b0-bad-count:
	$(call b0_expect_fail,count,count,eco/count)
