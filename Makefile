# Parakeet build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

REV ?= a0
OUT := build/flow/$(REV)
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export RTL_FILES

include flow/config.mk

SYN := $(OUT)/synth
FP := $(OUT)/floorplan
GP := $(OUT)/global
PL := $(OUT)/place
CTS := $(OUT)/cts
GRT := $(OUT)/route
DRT := $(OUT)/detail
ECO := $(OUT)/eco
FINAL := $(OUT)/final
LOG := $(OUT)/logs
export SYNTH_DIR := $(SYN)

OPENROAD := openroad -no_splash -threads $(THREADS) -exit
# Log each step's run time and peak memory
timed = /usr/bin/time -f '$(1): %e s, %M kB peak' -a -o $(LOG)/resources.txt
PYROAD := openroad -no_splash -python -exit
comma := ,
SIGNOFF := signoff run signoff/parakeet.toml

.DEFAULT_GOAL := place
.PHONY: synth floorplan global place cts route detail eco eco-clock-route eco-repeat final signoff signoff-run ci ci-signoff ci-layout ci-early check-floorplan check-place check-floorplan-bad check-eco-merge check-eco-merge-bad check-eco-release check-eco-release-window check-eco-release-bad check-eco-release-check check-eco-release-check-bad check-eco-restore check-eco-restore-bad check-eco-restore-keep check-eco-restore-keep-bad FORCE

synth: $(SYN)/parakeet.v
floorplan: $(FP)/parakeet.odb
global: $(GP)/parakeet.odb
place: $(PL)/parakeet.odb
cts: $(CTS)/parakeet.odb $(CTS)/reports/clock.txt
route: $(GRT)/parakeet.odb
detail: $(DRT)/parakeet.odb
eco: $(ECO)/threshold/parakeet.odb
final: $(FINAL)/parakeet.gds $(FINAL)/reports/clock.txt

# Stage stamps
# Each stamp holds a hash of its stage's files and settings and is rewritten only when that
# hash changes, so stages rerun on content and never on file dates. A new setting in
# flow/config.mk must join its stage's list below, or changing it reruns nothing.
define stamp
	@mkdir -p $(@D) $(LOG)
	@hash=$@.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } | sha256sum > $$hash; \
	if cmp -s $$hash $@; then rm $$hash; else mv $$hash $@; echo "inputs changed: $@"; fi
endef

# Synthesis
SYNTH_SETTINGS = $(RTL_FILES) $(VT_TAGS) $(MACROS) $(DONT_USE_CELLS) $(ABC_SCRIPT) $(ABC_DRIVER) \
  $(ABC_LOAD_FF) $(CLOCK_PERIOD_PS) $(TIE_HI) $(TIE_LO) $(UNIT_MODULES)

$(SYN)/inputs.sha: $(RTL_FILES) flow/synth.tcl FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(SYN)/parakeet.v: $(SYN)/inputs.sha
	@echo "synthesis: $(words $(RTL_FILES)) files"
	$(call timed,synth) yosys -q -l $(LOG)/synth.log -c flow/synth.tcl > /dev/null
	mv $@.tmp $@
	@grep -E " cells$$|Chip area for module" $(SYN)/stat.txt | tail -2

$(SYN)/synchronizers.txt: $(SYN)/parakeet.v ;

FORCE:

# Floorplan: size the core, swap in scan flops, place macros and pins, taps and grid
FLOORPLAN_SETTINGS = $(VT_TAGS) $(MACROS) $(SITE) $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) $(CORE_SIZE) \
  $(MACRO_HALO) $(CROSS_CHANNEL_X) $(CROSS_CHANNEL_Y) $(EDGE_BAND) $(TAP_CELL) $(TAP_DISTANCE)

$(FP)/inputs.sha: $(SYN)/parakeet.v flow/floorplan.tcl flow/scan_swap.py flow/macros.py flow/pins.py flow/pdn.tcl flow/common.tcl FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(FP)/parakeet.odb: $(FP)/inputs.sha
	IN_ODB= OUT_ODB=$(FP)/1_core.odb $(call timed,floorplan) $(OPENROAD) -log $(LOG)/floorplan.log flow/floorplan.tcl
	IN_ODB=$(FP)/1_core.odb OUT_ODB=$(FP)/2_scan.odb $(PYROAD) flow/scan_swap.py 2>&1 | tee $(LOG)/scan_swap.log
	IN_ODB=$(FP)/2_scan.odb OUT_ODB=$(FP)/3_macros.odb $(PYROAD) flow/macros.py 2>&1 | tee $(LOG)/macros.log
	IN_ODB=$(FP)/3_macros.odb OUT_ODB=$(FP)/4_pins.odb $(PYROAD) flow/pins.py 2>&1 | tee $(LOG)/pins.log
	IN_ODB=$(FP)/4_pins.odb OUT_ODB=$(FP)/5_grid.odb $(call timed,grid) $(OPENROAD) -log $(LOG)/pdn.log flow/pdn.tcl
	cp $(FP)/5_grid.odb $@

# Global placement: timing-driven placement, scan stitching by location, legalization
GLOBAL_SETTINGS = $(THREADS) $(TIE_HI) $(TIE_LO) $(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SCAN_CHAINS) \
  $(SCAN_CHAIN_SLOW) $(MAX_FANOUT)

$(GP)/inputs.sha: $(FP)/inputs.sha $(SYN)/synchronizers.txt flow/global_place.tcl flow/scan_stitch.py flow/legalize.tcl flow/common.tcl constraints/func.sdc FORCE
	$(call stamp,$(GLOBAL_SETTINGS))

$(GP)/parakeet.odb: $(GP)/inputs.sha | $(FP)/parakeet.odb
	IN_ODB=$(FP)/parakeet.odb OUT_ODB=$(GP)/1_global.odb SDC=constraints/func.sdc \
	  $(call timed,global_place) $(OPENROAD) -log $(LOG)/global_place.log flow/global_place.tcl
	@grep -q "GPL-0100" $(LOG)/global_place.log || { echo "global placement ran without timing-driven iterations"; exit 1; }
	@grep -h "GPL-0100\|GPL-0101" $(LOG)/global_place.log
	IN_ODB=$(GP)/1_global.odb OUT_ODB=$(GP)/2_stitched.odb SYNCHRONIZERS=$(SYN)/synchronizers.txt \
	  $(PYROAD) flow/scan_stitch.py 2>&1 | tee $(LOG)/scan_stitch.log
	IN_ODB=$(GP)/2_stitched.odb OUT_ODB=$(GP)/3_legal.odb SDC=constraints/func.sdc \
	  $(OPENROAD) -log $(LOG)/legalize.log flow/legalize.tcl
	cp $(GP)/3_legal.odb $@

# Placement: repair, detailed placement and timing at both corners
PLACE_SETTINGS = $(THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MAX_FANOUT) $(SETUP_MARGIN) $(PORT_BUFFER)

$(PL)/inputs.sha: $(GP)/inputs.sha flow/place.tcl flow/report.tcl flow/snapshot.py flow/common.tcl constraints/func.sdc FORCE
	$(call stamp,$(PLACE_SETTINGS))

$(PL)/parakeet.odb: $(PL)/inputs.sha | $(GP)/parakeet.odb
	@mkdir -p $(PL)/reports
	IN_ODB=$(GP)/parakeet.odb OUT_ODB=$(PL)/1_detailed.odb SDC=constraints/func.sdc \
	  $(call timed,place) $(OPENROAD) -log $(LOG)/place.log flow/place.tcl
	IN_ODB=$(PL)/1_detailed.odb REPORT_DIR=$(PL)/reports SDC=constraints/func.sdc \
	  $(OPENROAD) -log $(LOG)/report.log flow/report.tcl
	SNAPSHOT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SNAPSHOT_DEF=$(PL)/reports/parakeet.def \
	  SNAPSHOT_PNG=$(abspath $(PL)/placed.png) klayout -zz -r flow/snapshot.py
	cp $(PL)/1_detailed.odb $@

# Clock tree: trunk, tree, SRAM clock taps, repair of slew, setup and hold
CTS_SETTINGS = $(THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MAX_FANOUT) $(SETUP_MARGIN) \
  $(CLOCK_TRUNK_BUFFER) $(CLOCK_BUFFERS) $(CLOCK_CLUSTER_SIZE) $(CLOCK_CLUSTER_DIAMETER) $(MIN_CLOCK_ROUTING_LAYER) $(SRAM_CLOCK_LEAD) $(SRAM_CLOCK_BUFFER) $(SRAM_CLOCK_REPEAT_DISTANCE) $(SRAM_CLOCK_REPEAT_SLEW) $(SRAM_CLOCK_REPEATER) $(MACRO_HALO) \
  $(CLOCK_GATE_SIZES) $(CLOCK_GATE_SLEW) $(CLOCK_DELAY_BUFFERS) $(CLOCK_DELAY_STEP) $(CLOCK_DELAY_TRIM) $(PORT_CLOCK_TRIM) $(CLOCK_RETAP_RADIUS) \
  $(HOLD_MARGIN) $(DATA_SLEW_LIMIT)

$(CTS)/inputs.sha: $(PL)/inputs.sha flow/cts.tcl flow/tree.tcl flow/report.tcl flow/common.tcl constraints/func.sdc FORCE
	$(call stamp,$(CTS_SETTINGS))

$(CTS)/parakeet.odb: $(CTS)/inputs.sha | $(PL)/parakeet.odb
	@mkdir -p $(CTS)/reports
	IN_ODB=$(PL)/parakeet.odb OUT_ODB=$(CTS)/1_tree.odb SDC=constraints/func.sdc \
	  $(call timed,cts) $(OPENROAD) -log $(LOG)/cts.log flow/cts.tcl
	IN_ODB=$(CTS)/1_tree.odb REPORT_DIR=$(CTS)/reports SDC=constraints/func.sdc CLOCK_TREE_BUILT=1 \
	  $(OPENROAD) -log $(LOG)/cts_report.log flow/report.tcl
	cp $(CTS)/1_tree.odb $@

# Clock arrivals at each corner, one session a corner
define clock_report
	for corner in ss ff; do \
	  CORNER=$$corner IN_ODB=$(1) SDC=constraints/func.sdc $(2) \
	    $(OPENROAD) -log $(@D)/clock_$$corner.log flow/clock_report.tcl || exit 1; done
	grep -h "^clock" $(@D)/clock_ss.log $(@D)/clock_ff.log > $@
	@cat $@
endef

$(CTS)/clock.sha: $(CTS)/inputs.sha flow/clock_report.tcl FORCE
	$(call stamp,)

$(CTS)/reports/clock.txt: $(CTS)/clock.sha | $(CTS)/parakeet.odb
	$(call clock_report,$(CTS)/parakeet.odb,)

# Global routing
ROUTE_SETTINGS = $(THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(ROUTING_ADJUSTMENTS) \
  $(SETUP_MARGIN) $(HOLD_MARGIN) $(DATA_SLEW_LIMIT) $(MAX_FANOUT)

$(GRT)/inputs.sha: $(CTS)/inputs.sha flow/route.tcl flow/tree.tcl flow/common.tcl constraints/func.sdc FORCE
	$(call stamp,$(ROUTE_SETTINGS))

$(GRT)/parakeet.odb: $(GRT)/inputs.sha | $(CTS)/parakeet.odb
	@mkdir -p $(GRT)/reports
	IN_ODB=$(CTS)/parakeet.odb OUT_ODB=$(GRT)/1_routed.odb REPORT_DIR=$(GRT)/reports SDC=constraints/func.sdc \
	  $(call timed,route) $(OPENROAD) -log $(LOG)/route.log flow/route.tcl
	cp $(GRT)/1_routed.odb $@

# Detailed routing
# The routed database is its own target, so that a failure in fill does not cost the route.
DETAIL_SETTINGS = $(ROUTE_THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

$(DRT)/inputs.sha: $(GRT)/inputs.sha flow/detail_route.tcl flow/common.tcl FORCE
	$(call stamp,$(DETAIL_SETTINGS))

$(DRT)/1_routed.odb: $(DRT)/inputs.sha | $(GRT)/parakeet.odb
	@mkdir -p $(DRT)/reports
	IN_ODB=$(GRT)/parakeet.odb OUT_ODB=$@.tmp REPORT_DIR=$(DRT)/reports \
	  $(call timed,detail_route) openroad -no_splash -threads $(ROUTE_THREADS) -exit -log $(LOG)/detail_route.log flow/detail_route.tcl
	mv $@.tmp $@

# Fill
FILL_SETTINGS = $(FILL_CELLS)

$(DRT)/fill.sha: $(DRT)/inputs.sha flow/fill.tcl flow/common.tcl FORCE
	$(call stamp,$(FILL_SETTINGS))

$(DRT)/parakeet.odb: $(DRT)/fill.sha $(DRT)/1_routed.odb
	IN_ODB=$(DRT)/1_routed.odb OUT_ODB=$(DRT)/2_filled.odb \
	  $(call timed,fill) $(OPENROAD) -log $(LOG)/fill.log flow/fill.tcl
	cp $(DRT)/2_filled.odb $@

# ECO on the routed database: mend the clock nets over the slew limit and route them on the
# upper layers (eco_clock.tcl), then repair on the extracted parasitics and legalize (eco.tcl),
# each followed by a route of the changed nets with all other wiring held fixed
# (eco_route.py), a copy of their wiring into the patched layout (eco_merge.py) and fill
# (eco_fill.tcl)
ECO_CLOCK := $(ECO)/clock
ECO_SETTINGS = $(ROUTE_THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(ROUTING_ADJUSTMENTS) $(MAX_FANOUT) \
  $(DATA_SLEW_LIMIT) $(ECO_SETUP_MARGIN) $(HOLD_MARGIN) $(FILL_CELLS) $(ECO_ROUTE_ROUNDS) $(ECO_RELEASE_WINDOW) $(ECO_CHECK_STRIPS) $(ECO_RELEASE_MAX_TERMS) $(ECO_REGULAR_NEAR) $(ECO_HOLD_CELL) $(ECO_HOLD_SETUP_ROOM) $(SCAN_ENABLE_SIZES) \
  $(ECO_SLEW_LIMIT) $(ECO_CLOCK_PIN_SLEW) $(ECO_CLOCK_PROMOTE_RATIO) $(ECO_CLOCK_MIN_LAYER) $(ECO_CLOCK_REACH) $(ECO_CLOCK_REPEAT) $(ECO_CLOCK_CLUSTER_BUFFER) \
  $(ECO_CLOCK_ROOT_BUFFER) $(ECO_CLOCK_DELAY_CELLS) $(ECO_CLOCK_TOLERANCE) $(ECO_SLEW_MARGIN) $(ECO_SPLIT_BUFFER) $(ECO_SKEW_MARGIN) $(ECO_SKEW_REACH) $(ECO_SKEW_MOVES) \
  $(ECO_GUARD_NEAR) $(ECO_GUARD_SIZE) $(ECO_GUARD_LAYERS)

$(ECO)/inputs.sha: $(DRT)/fill.sha flow/extract.tcl flow/eco_clock.tcl flow/eco_procs.tcl flow/eco.tcl flow/eco_restore.py flow/def_sections.py \
  flow/eco_route.py flow/eco_merge.py flow/eco_release.py flow/eco_check.tcl flow/eco_fill.tcl flow/tree.tcl \
  flow/common.tcl constraints/func.sdc FORCE
	$(call stamp,$(ECO_SETTINGS))

$(ECO_CLOCK)/1_repaired.odb: $(ECO)/inputs.sha | $(DRT)/parakeet.odb
	@mkdir -p $(ECO)/reports $(ECO_CLOCK)/reports $(LOG)/eco_clock
	IN_ODB=$(DRT)/parakeet.odb SPEF=$(ECO)/reports/routed.spef $(call timed,eco_extract) \
	  $(OPENROAD) -log $(LOG)/eco_extract.log flow/extract.tcl
	IN_ODB=$(DRT)/parakeet.odb SPEF=$(ECO)/reports/routed.spef OUT_ODB=$@.tmp OUT_DEF=$(ECO_CLOCK)/1_repaired.def \
	  BEFORE_DEF=$(ECO_CLOCK)/0_routed.def REPORT_DIR=$(ECO_CLOCK)/reports SDC=constraints/func.sdc \
	  $(call timed,eco_clock) $(OPENROAD) -log $(LOG)/eco_clock.log flow/eco_clock.tcl
	mv $@.tmp $@

# The clock nets are routed globally on the upper layers, and in detail down to the pins; with
# none to mend, the layout goes on as it is
$(ECO_CLOCK)/parakeet.odb: $(ECO_CLOCK)/1_repaired.odb
	if [ -s $(ECO_CLOCK)/reports/clock_nets.txt ]; then $(MAKE) --no-print-directory eco-clock-route; \
	else cp $< $@.tmp; fi
	mv $@.tmp $@

ECO_CLOCK_ROUTE_LAYERS = MIN_ROUTING_LAYER=$(ECO_CLOCK_MIN_LAYER) MIN_CLOCK_ROUTING_LAYER=$(ECO_CLOCK_MIN_LAYER) DETAIL_MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER)
eco-clock-route:
	$(call eco_route,$(ECO_CLOCK),$(LOG)/eco_clock,$(ECO_CLOCK_ROUTE_LAYERS),$(ECO_CLOCK)/reports/clock_nets.txt)

$(ECO)/parakeet.odb: $(ECO_CLOCK)/parakeet.odb
	IN_ODB=$(ECO_CLOCK)/parakeet.odb SPEF=$(ECO)/reports/clocked.spef $(call timed,eco_extract_clocked) \
	  $(OPENROAD) -log $(LOG)/eco_extract_clocked.log flow/extract.tcl
	IN_ODB=$(ECO_CLOCK)/parakeet.odb SPEF=$(ECO)/reports/clocked.spef OUT_ODB=$(ECO)/1_repaired.odb OUT_DEF=$(ECO)/1_repaired.def \
	  BEFORE_DEF=$(ECO)/0_routed.def \
	  REPORT_DIR=$(ECO)/reports SDC=constraints/func.sdc $(call timed,eco) openroad -no_splash -threads $(ROUTE_THREADS) -exit -log $(LOG)/eco.log flow/eco.tcl
	$(call eco_route,$(ECO),$(LOG),,,check)
	mv $@.tmp $@

# Give back the wiring of the nets that repair left unchanged, route the patched DEF with the
# unchanged wiring held, merge the result into the patched DEF and fill; arguments: the ECO
# folder and its log folder. Each further round takes the wiring off the nets that the last
# round left in violation, held ones included, and routes them again, up to ECO_ROUTE_ROUNDS
# rounds in all. A third argument sets the environment of the first routing session only, since
# the later rounds free signal nets too: run 26's clock pass, which held a second round to M6
# and up, stood at 2,431 violations after its first pass against 15 left by the first round.
# A fourth argument names a file of nets whose wiring is not given back. A fifth, if not empty,
# has each further round also take the nets of the corner-spacing and other pairs that the
# router's checker finds on the whole merged layout (flow/eco_check.tcl), which the route
# session, holding most nets as special wiring, does not see, and hold the nets near the
# released ones as regular nets, and list the wide and clock nets near them, whose corners the
# route guards; a last check reports what the rounds leave. A sixth argument names such a
# check report of the layout that the stage starts from, and a seventh the nets that its last
# route routed, so that the first round takes that report's pairs too.
eco_release_args = --check $(1) --max-terms $(ECO_RELEASE_MAX_TERMS) --routed $(2) \
  --near $(ECO_REGULAR_NEAR) --near-list $(3)/regular_nets.txt --guard $(ECO_GUARD_NEAR) --guard-list $(3)/guard_nets.txt
eco_held_env = ECO_REGULAR_NETS=$(1)/regular_nets.txt ECO_GUARD_NETS=$(1)/guard_nets.txt
define eco_route
	python3 flow/eco_restore.py $(1)/0_routed.def $(1)/1_repaired.def $(1)/1_patched.def $(4) | tee $(2)/eco_restore.log
	$(if $(6),rm -f $(1)/1_released.def $(1)/reports/regular_nets.txt $(1)/reports/guard_nets.txt; \
	  python3 flow/eco_release.py /dev/null $(1)/1_patched.def $(1)/1_released.def $(call eco_release_args,$(6),$(7),$(1)/reports) \
	    | tee $(2)/eco_release_first.log || exit 1; \
	  [ -f $(1)/1_released.def ] || cp $(1)/1_patched.def $(1)/1_released.def; \
	  touch $(1)/reports/regular_nets.txt $(1)/reports/guard_nets.txt)
	ECO_DEF=$(1)/1_$(if $(6),released,patched).def ROUTED_DEF=$(1)/2_routed.def REPORT_DIR=$(1)/reports $(3) \
	  $(if $(6),$(call eco_held_env,$(1)/reports)) /usr/bin/time -f 'eco_route: %e s, %M kB peak' -a -o $(2)/resources.txt \
	  openroad -no_splash -threads $(ROUTE_THREADS) -python -exit flow/eco_route.py 2>&1 | tee $(2)/eco_route.log
	python3 flow/eco_merge.py $(1)/1_$(if $(6),released,patched).def $(1)/2_routed.def $(1)/3_merged.def | tee $(2)/eco_merge.log
	rm -f $(2)/eco_release.log
	for round in $$(seq 2 $(ECO_ROUTE_ROUNDS)); do \
	  last=$$((round - 1)); \
	  cp $(1)/reports/route_drc.rpt $(1)/reports/route_drc_$$last.rpt; \
	  cp $(1)/reports/open_nets.txt $(1)/reports/routed_$$last.txt; \
	  rm -f $(1)/released.def $(1)/reports/regular_nets.txt $(1)/reports/guard_nets.txt; \
	  $(if $(5),MERGED_DEF=$(1)/3_merged.def CHECK_RPT=$(1)/reports/check_$$last.rpt \
	    /usr/bin/time -f "eco_check round $$last: %e s$(comma) %M kB peak" -a -o $(2)/resources.txt \
	    openroad -no_splash -threads $(THREADS) -exit -log $(2)/eco_check_$$last.log flow/eco_check.tcl || exit 1;) \
	  python3 flow/eco_release.py $(1)/reports/route_drc.rpt $(1)/3_merged.def $(1)/released.def $(ECO_RELEASE_WINDOW) \
	    $(if $(5),$(call eco_release_args,$(1)/reports/check_$$last.rpt,$(1)/reports/routed_$$last.txt,$(1)/reports)) \
	    | tee -a $(2)/eco_release.log || exit 1; \
	  [ -f $(1)/released.def ] || break; \
	  $(if $(5),touch $(1)/reports/regular_nets.txt $(1)/reports/guard_nets.txt;) \
	  ECO_DEF=$(1)/released.def ROUTED_DEF=$(1)/2_routed.def REPORT_DIR=$(1)/reports $(if $(5),$(call eco_held_env,$(1)/reports)) \
	    /usr/bin/time -f "eco_route round $$round: %e s, %M kB peak" -a -o $(2)/resources.txt \
	    openroad -no_splash -threads $(ROUTE_THREADS) -python -exit flow/eco_route.py 2>&1 | tee -a $(2)/eco_route.log || exit 1; \
	  python3 flow/eco_merge.py $(1)/released.def $(1)/2_routed.def $(1)/3_merged.def | tee -a $(2)/eco_merge.log || exit 1; \
	done
	$(if $(5),MERGED_DEF=$(1)/3_merged.def CHECK_RPT=$(1)/reports/check_last.rpt \
	  /usr/bin/time -f "eco_check last: %e s$(comma) %M kB peak" -a -o $(2)/resources.txt \
	  openroad -no_splash -threads $(THREADS) -exit -log $(2)/eco_check_last.log flow/eco_check.tcl)
	MERGED_DEF=$(1)/3_merged.def OUT_ODB=$(1)/parakeet.odb.tmp \
	  /usr/bin/time -f 'eco_fill: %e s, %M kB peak' -a -o $(2)/resources.txt $(OPENROAD) -log $(2)/eco_fill.log flow/eco_fill.tcl
endef

# Repeaters on the rule trunk nets toward the far macro clock buffers, routed with a first
# round that also takes the pairs of the ECO's last check, then the ECO's later rounds.
# 'make eco-repeat' builds it on the ECO's layout, but the threshold pass does not take it:
# in run 30 it took the slew misses away and left setup at -2.2 ps, hold at -4.3 ps on the
# staging macros' write data and the port registers 56.2 ps from their mean at SS.
ECO_REPEAT := $(ECO)/repeat
eco-repeat: $(ECO_REPEAT)/parakeet.odb
ECO_REPEAT_SETTINGS = $(ECO_REPEAT_DISTANCE) $(ECO_REPEAT_BUFFER) $(ECO_CLOCK_DELAY_CELLS) $(ECO_CLOCK_TOLERANCE) $(ECO_CLOCK_MIN_LAYER) $(ROUTE_THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
  $(MIN_CLOCK_ROUTING_LAYER) $(ROUTING_ADJUSTMENTS) $(FILL_CELLS) $(ECO_ROUTE_ROUNDS) $(ECO_RELEASE_WINDOW) $(ECO_CHECK_STRIPS) \
  $(ECO_RELEASE_MAX_TERMS) $(ECO_REGULAR_NEAR) $(ECO_GUARD_NEAR) $(ECO_GUARD_SIZE) $(ECO_GUARD_LAYERS)

$(ECO_REPEAT)/inputs.sha: $(ECO)/inputs.sha flow/extract.tcl flow/eco_repeat.tcl flow/eco_procs.tcl flow/eco_restore.py \
  flow/def_sections.py flow/eco_route.py flow/eco_merge.py flow/eco_release.py flow/eco_check.tcl flow/eco_fill.tcl \
  flow/tree.tcl flow/common.tcl constraints/func.sdc FORCE
	$(call stamp,$(ECO_REPEAT_SETTINGS))

# The rule trunk nets route from M6 up in every round of this stage: routed from M4, the tag
# trunk net stood in most of the 24 to 87 route violations left by each of three rounds, and a
# fourth round from M6 left 6 (run 30)
$(ECO_REPEAT)/parakeet.odb: export MIN_CLOCK_ROUTING_LAYER := $(ECO_CLOCK_MIN_LAYER)
$(ECO_REPEAT)/parakeet.odb: export DETAIL_MIN_ROUTING_LAYER := $(MIN_ROUTING_LAYER)
$(ECO_REPEAT)/parakeet.odb: $(ECO_REPEAT)/inputs.sha | $(ECO)/parakeet.odb
	@mkdir -p $(ECO_REPEAT)/reports $(LOG)/eco_repeat
	IN_ODB=$(ECO)/parakeet.odb SPEF=$(ECO_REPEAT)/reports/routed.spef $(call timed,eco_repeat_extract) \
	  $(OPENROAD) -log $(LOG)/eco_repeat_extract.log flow/extract.tcl
	IN_ODB=$(ECO)/parakeet.odb SPEF=$(ECO_REPEAT)/reports/routed.spef SDC=constraints/func.sdc BEFORE_DEF=$(ECO_REPEAT)/0_routed.def \
	  OUT_DEF=$(ECO_REPEAT)/1_repaired.def REPORT_DIR=$(ECO_REPEAT)/reports $(call timed,eco_repeat) \
	  $(OPENROAD) -log $(LOG)/eco_repeat.log flow/eco_repeat.tcl
	$(call eco_route,$(ECO_REPEAT),$(LOG)/eco_repeat,,$(ECO_REPEAT)/reports/clock_nets.txt,check,$(ECO)/reports/check_last.rpt,$(ECO)/reports/open_nets.txt)
	mv $@.tmp $@

# Threshold swaps on the setup paths of the routed ECO layout, on its own extraction; a swap
# keeps each cell's layout, so nothing is routed again
ECO_THRESHOLD := $(ECO)/threshold

$(ECO_THRESHOLD)/inputs.sha: $(ECO)/inputs.sha flow/extract.tcl flow/eco_threshold.tcl flow/eco_restore.py flow/def_sections.py \
  flow/eco_fill.tcl flow/common.tcl flow/tree.tcl constraints/func.sdc FORCE
	$(call stamp,$(ECO_THRESHOLD_MARGIN) $(HOLD_MARGIN) $(ROUTING_ADJUSTMENTS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(FILL_CELLS))

$(ECO_THRESHOLD)/parakeet.odb: $(ECO_THRESHOLD)/inputs.sha | $(ECO)/parakeet.odb
	@mkdir -p $(ECO_THRESHOLD)/reports
	IN_ODB=$(ECO)/parakeet.odb SPEF=$(ECO_THRESHOLD)/reports/routed.spef $(call timed,eco_threshold_extract) \
	  $(OPENROAD) -log $(LOG)/eco_threshold_extract.log flow/extract.tcl
	IN_ODB=$(ECO)/parakeet.odb SPEF=$(ECO_THRESHOLD)/reports/routed.spef BEFORE_DEF=$(ECO_THRESHOLD)/0_routed.def \
	  OUT_DEF=$(ECO_THRESHOLD)/1_swapped.def REPORT_DIR=$(ECO_THRESHOLD)/reports SDC=constraints/func.sdc \
	  $(call timed,eco_threshold) $(OPENROAD) -log $(LOG)/eco_threshold.log flow/eco_threshold.tcl
	python3 flow/eco_restore.py $(ECO_THRESHOLD)/0_routed.def $(ECO_THRESHOLD)/1_swapped.def $(ECO_THRESHOLD)/2_restored.def \
	  | tee $(LOG)/eco_threshold_restore.log
	MERGED_DEF=$(ECO_THRESHOLD)/2_restored.def OUT_ODB=$@.tmp $(OPENROAD) -log $(LOG)/eco_threshold_fill.log flow/eco_fill.tcl
	mv $@.tmp $@

# Final views: database, DEF, netlist, parasitics, timing on them, layout picture and GDS
FINAL_SETTINGS = $(GDS_ALLOW_EMPTY) $(CELL_GDS)

$(FINAL)/inputs.sha: $(ECO_THRESHOLD)/inputs.sha flow/final.tcl flow/report.tcl flow/snapshot.py constraints/func.sdc FORCE
	$(call stamp,$(FINAL_SETTINGS))

$(FINAL)/parakeet.odb: $(FINAL)/inputs.sha | $(ECO_THRESHOLD)/parakeet.odb
	@mkdir -p $(FINAL)/reports
	IN_ODB=$(ECO_THRESHOLD)/parakeet.odb FINAL_DIR=$(FINAL) $(call timed,final) $(OPENROAD) -log $(LOG)/final.log flow/final.tcl
	IN_ODB=$(FINAL)/parakeet.odb REPORT_DIR=$(FINAL)/reports SDC=constraints/func.sdc CLOCK_TREE_BUILT=1 \
	  SPEF=$(FINAL)/parakeet.spef $(OPENROAD) -log $(LOG)/final_report.log flow/report.tcl
	SNAPSHOT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SNAPSHOT_DEF=$(FINAL)/parakeet.def \
	  SNAPSHOT_PNG=$(abspath $(FINAL)/final.png) klayout -zz -r flow/snapshot.py

$(FINAL)/parakeet.v $(FINAL)/parakeet.def $(FINAL)/parakeet.spef: $(FINAL)/parakeet.odb ;

$(FINAL)/clock.sha: $(FINAL)/inputs.sha flow/clock_report.tcl FORCE
	$(call stamp,)

$(FINAL)/reports/clock.txt: $(FINAL)/clock.sha | $(FINAL)/parakeet.odb
	$(call clock_report,$(FINAL)/parakeet.odb,SPEF=$(FINAL)/parakeet.spef)

# Stream a final folder's DEF to GDS
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(1)
	klayout -zz -rd design_name=parakeet -rd in_def=$(1)/parakeet.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= -rd out_file=$(1)/parakeet.tmp.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(2)
	mv $(1)/parakeet.tmp.gds $(1)/parakeet.gds
endef

$(FINAL)/parakeet.gds: $(FINAL)/parakeet.odb
	$(call stream_gds,$(FINAL),$(LOG)/gds.log)

# Floorplan and scan check on the stitched placement
CHECK_ENV = FLOORPLAN_DB=$(FP)/parakeet.odb PLACED_DB=$(GP)/parakeet.odb SYNCHRONIZERS=$(SYN)/synchronizers.txt

check-floorplan: $(GP)/parakeet.odb
	$(CHECK_ENV) $(PYROAD) flow/check_floorplan.py 2>&1 | tee $(LOG)/check_floorplan.log

# Same check on the repaired placement, whose buffers can land on scan nets
check-place: $(PL)/parakeet.odb
	$(CHECK_ENV) PLACED_DB=$(PL)/parakeet.odb $(PYROAD) flow/check_floorplan.py 2>&1 | tee $(LOG)/check_place.log

# Show that the check fails on a floorplan that breaks every target
# The ECO merge on a small case: the merged DEF must equal the expected one, and a routed net
# that already has wiring in the patched DEF must stop the merge
ECO_CASE := tests/cases/eco_merge

check-eco-merge:
	@mkdir -p $(LOG)
	python3 flow/eco_merge.py $(ECO_CASE)/patched.def $(ECO_CASE)/routed.def $(LOG)/eco_merge_case.def
	@diff $(ECO_CASE)/merged.def $(LOG)/eco_merge_case.def && echo "check-eco-merge: the merge gives the expected DEF"

check-eco-merge-bad:
	@mkdir -p $(LOG)
	@if python3 flow/eco_merge.py $(ECO_CASE)/patched.def $(ECO_CASE)/routed_bad.def $(LOG)/eco_merge_bad.def \
	    > $(LOG)/eco_merge_bad.log 2>&1; then echo "check-eco-merge-bad: the merge took a net that had wiring"; exit 1; fi
	@grep -q "already has wiring" $(LOG)/eco_merge_bad.log || { cat $(LOG)/eco_merge_bad.log; exit 1; }
	@echo "check-eco-merge-bad: the merge stopped on a net that had wiring"

# The ECO restore on a small case: only the net of a threshold swap gets its wiring back, and
# DEFs whose vias differ stop the restore
RESTORE_CASE := tests/cases/eco_restore

check-eco-restore:
	@mkdir -p $(LOG)
	python3 flow/eco_restore.py $(RESTORE_CASE)/before.def $(RESTORE_CASE)/repaired.def $(LOG)/eco_restore_case.def
	@diff $(RESTORE_CASE)/patched.def $(LOG)/eco_restore_case.def && echo "check-eco-restore: the restore gives the expected DEF"

check-eco-restore-keep:
	@mkdir -p $(LOG)
	python3 flow/eco_restore.py $(RESTORE_CASE)/before.def $(RESTORE_CASE)/repaired.def $(LOG)/eco_restore_keep.def $(RESTORE_CASE)/keep_open.txt
	@diff $(RESTORE_CASE)/repaired.def $(LOG)/eco_restore_keep.def && echo "check-eco-restore-keep: the restore leaves the named net open"

check-eco-restore-keep-bad:
	@mkdir -p $(LOG)
	@if python3 flow/eco_restore.py $(RESTORE_CASE)/before.def $(RESTORE_CASE)/repaired.def $(LOG)/eco_restore_keep_bad.def \
	    $(RESTORE_CASE)/keep_open_bad.txt > $(LOG)/eco_restore_keep_bad.log 2>&1; then \
	  echo "check-eco-restore-keep-bad: the restore took a list with a routed net"; exit 1; fi
	@grep -q "are not open" $(LOG)/eco_restore_keep_bad.log || { cat $(LOG)/eco_restore_keep_bad.log; exit 1; }
	@echo "check-eco-restore-keep-bad: the restore stopped on a list with a routed net"

check-eco-restore-bad:
	@mkdir -p $(LOG)
	@if python3 flow/eco_restore.py $(RESTORE_CASE)/before.def $(RESTORE_CASE)/repaired_bad.def $(LOG)/eco_restore_bad.def \
	    > $(LOG)/eco_restore_bad.log 2>&1; then echo "check-eco-restore-bad: the restore took DEFs with different vias"; exit 1; fi
	@grep -q "define different vias" $(LOG)/eco_restore_bad.log || { cat $(LOG)/eco_restore_bad.log; exit 1; }
	@echo "check-eco-restore-bad: the restore stopped on DEFs with different vias"

RELEASE_CASE := tests/cases/eco_release

check-eco-release:
	@mkdir -p $(LOG)
	python3 flow/eco_release.py $(RELEASE_CASE)/route_drc.rpt $(RELEASE_CASE)/merged.def $(LOG)/eco_release_case.def
	@diff $(RELEASE_CASE)/released.def $(LOG)/eco_release_case.def && echo "check-eco-release: the release gives the expected DEF"

check-eco-release-window:
	@mkdir -p $(LOG)
	python3 flow/eco_release.py $(RELEASE_CASE)/route_drc.rpt $(RELEASE_CASE)/merged.def $(LOG)/eco_release_window.def 0.25
	@diff $(RELEASE_CASE)/released_window.def $(LOG)/eco_release_window.def && echo "check-eco-release-window: the release frees the net beside the violation"

check-eco-release-bad:
	@mkdir -p $(LOG)
	@if python3 flow/eco_release.py $(RELEASE_CASE)/route_drc_bad.rpt $(RELEASE_CASE)/merged.def $(LOG)/eco_release_bad.def \
	    > $(LOG)/eco_release_bad.log 2>&1; then echo "check-eco-release-bad: the release read a report line it does not know"; exit 1; fi
	@grep -q "unparsed line" $(LOG)/eco_release_bad.log || { cat $(LOG)/eco_release_bad.log; exit 1; }
	@echo "check-eco-release-bad: the release stopped on an unparsed report line"

# The release with the whole layout's check: of a pair, only the net that the last round routed
# is released; a pair of a wide net and a clock net, and one net's own marker, are left; the
# near list holds the held net beside it on the same layer, and neither the net across it on
# another layer nor the wide one
CHECK_CASE := tests/cases/eco_release_check
check-eco-release-check:
	@mkdir -p $(LOG)
	python3 flow/eco_release.py $(CHECK_CASE)/route_drc.rpt $(CHECK_CASE)/merged.def $(LOG)/eco_release_check.def 0 \
	  --check $(CHECK_CASE)/check.rpt --max-terms 2 --routed $(CHECK_CASE)/routed.txt --near 0.05 --near-list $(LOG)/eco_release_near.txt \
	  --guard 0.05 --guard-list $(LOG)/eco_release_guard.txt
	@diff $(CHECK_CASE)/released.def $(LOG)/eco_release_check.def && diff $(CHECK_CASE)/near.txt $(LOG)/eco_release_near.txt && \
	  diff $(CHECK_CASE)/guard.txt $(LOG)/eco_release_guard.txt && \
	  echo "check-eco-release-check: the release takes the routed net of the pair, lists the held net beside it and guards the wide net"

check-eco-release-check-bad:
	@mkdir -p $(LOG)
	@if python3 flow/eco_release.py $(CHECK_CASE)/route_drc.rpt $(CHECK_CASE)/merged.def $(LOG)/eco_release_check_bad.def 0 \
	    --check $(CHECK_CASE)/check_bad.rpt --max-terms 2 > $(LOG)/eco_release_check_bad.log 2>&1; then \
	  echo "check-eco-release-check-bad: the release took a check report with a net that the layout lacks"; exit 1; fi
	@grep -q "is not in" $(LOG)/eco_release_check_bad.log || { cat $(LOG)/eco_release_check_bad.log; exit 1; }
	@echo "check-eco-release-check-bad: the release stopped on a net that the layout lacks"

check-floorplan-bad:
	@mkdir -p $(LOG)
	@if FLOORPLAN_DB=tests/cases/floorplan_bad.def PLACED_DB=tests/cases/floorplan_bad.def SYNCHRONIZERS= \
	    $(PYROAD) flow/check_floorplan.py > $(LOG)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi
	@grep "^FAIL" $(LOG)/check_floorplan_bad.log
	@for item in floorplan/aspect pins/sides macros/legal macros/orientation scan/chains; do \
	  grep -q "^FAIL $$item" $(LOG)/check_floorplan_bad.log || { echo "check-floorplan-bad: $$item not caught"; exit 1; }; done
	@echo "check-floorplan-bad: every planted fault was caught"

# Whole sign-off
# The command judges the final database, and the project's own checks cover what it does
# not measure. Every part runs even when an earlier one fails.
SIGNOFF_PARTS = signoff-run check-scan check-reset-x check-layout-metrics check-scan-bad check-reset-x-bad \
  check-layout-metrics-bad

# The reset simulation and the clock-path slew read the final netlist and its parasitics.
signoff: $(FINAL)/parakeet.gds $(FINAL)/reports/clock.txt
	$(MAKE) -k $(SIGNOFF_PARTS) RESET_ON=final LAYOUT_SPEF=$(FINAL)/parakeet.spef

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

signoff-run: $(FINAL)/parakeet.gds
	$(call timed,signoff_run) $(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Continuous integration
# The function checks run beside the flow, on four cores of their own.
ci:
	$(MAKE) -k -j 2 ci-signoff ci-layout

ci-layout:
	$(MAKE) -k check-eco-merge check-eco-merge-bad check-eco-restore check-eco-restore-bad check-eco-restore-keep check-eco-restore-keep-bad check-eco-release check-eco-release-window check-eco-release-bad check-eco-release-check check-eco-release-check-bad ci-early check-floorplan check-floorplan-bad

ci-signoff:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j 4

ci-early: $(GP)/parakeet.odb
	$(SIGNOFF) --early $(GP)/parakeet.odb

# Own layout and gate-level checks
include checks/layout/layout.mk
include checks/gate/gate.mk

# B0 ECO revision and hand-off views
include b0.mk

# Protocol models
-include model/model.mk
