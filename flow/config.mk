# Parakeet flow settings

# Platform
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SITE := asap7sc7p5t
export MACROS := fakeram7_64x28 fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64
export MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Threshold flavours, LVT first because it gives the flops, ties and clock buffers
export VT_TAGS := L R SL
export CELL_LEFS := $(foreach v,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef)
vt_libs = $(foreach v,$(VT_TAGS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(v)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(v)VT_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(v)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(v)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(v)VT_$(1)_nldm_220123.lib)
export SS_LIBS := $(call vt_libs,SS)
export FF_LIBS := $(call vt_libs,FF)
export SS_FLOP_LIB := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Synthesis
# DFFHQx4 has no scan twin, so flops must map to DFFHQN and become SDFH later.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
export ABC_DRIVER := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF := 3.9
export CLOCK_PERIOD_PS := 1000
export TIE_HI := TIEHIx1_ASAP7_75t_L H
export TIE_LO := TIELOx1_ASAP7_75t_L L
export UNIT_MODULES := intake lookup walker tracker staging release_unit dram_port regs reg_bridge xbar_pipe

# Floorplan
export CORE_UTILIZATION := 0.50
export CORE_ASPECT := 1.2
export CORE_MARGIN := 2.16
# Core of the RTL freeze (run 11), which sets the outline that the locked die-area goal holds
export CORE_SIZE := 252.18 210.33
export MACRO_HALO := 6.0
export CROSS_CHANNEL_X := 30
export CROSS_CHANNEL_Y := 20
export EDGE_BAND := 12
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE := 25

# Scan
export SCAN_CHAINS := 16
export SCAN_CHAIN_SLOW := 15

# Placement
export THREADS := 8
export PLACE_DENSITY := 0.60
export MAX_FANOUT := 24
export PORT_BUFFER := BUFx4_ASAP7_75t_L
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
# Setup margin of placement repair in ps, left for the clock tree and routing
export SETUP_MARGIN := 20

# Clock tree
export CLOCK_TRUNK_BUFFER := BUFx16f_ASAP7_75t_L
export CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_CLUSTER_SIZE := 16
export CLOCK_CLUSTER_DIAMETER := 20
# Clock nets stay off M2 and M3, where the cells' pins crowd the tracks
export MIN_CLOCK_ROUTING_LAYER := M4
# Lead in ps of the SRAM clock pins over the registers that drive the macro inputs
export SRAM_CLOCK_LEAD := 40
export SRAM_CLOCK_BUFFER := BUFx8_ASAP7_75t_L
# Macro clock buffers farther than this in um from their tap's driver, or with a slower
# input slew in ps at the slow corner, get a repeater
export SRAM_CLOCK_REPEAT_DISTANCE := 120
export SRAM_CLOCK_REPEAT_SLEW := 120
export SRAM_CLOCK_REPEATER := BUFx12f_ASAP7_75t_L
# Clock gate sizes, smallest first, and the slew in ps at the slow corner that a gate may drive
export CLOCK_GATE_SIZES := ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
export CLOCK_GATE_SLEW := 60
# Long and short delay buffers ahead of a clock gate, the long one's delay in ps at the slow
# corner and the difference of the two
export CLOCK_DELAY_BUFFERS := BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L
export CLOCK_DELAY_STEP := 26
export CLOCK_DELAY_TRIM := 9
# Port registers more than the trim in ps from their mean move to a leaf within the radius in um
export PORT_CLOCK_TRIM := 15
export CLOCK_RETAP_RADIUS := 25
# Hold margin in ps and data-net slew limit in ps, both at the B0 limits from the start
export HOLD_MARGIN := 10
export DATA_SLEW_LIMIT := 100

# Routing
# Share of each layer's tracks held back from global routing, more on the lower layers for
# pin access. Holding back 0.55, 0.35 and 0.3 of M2 to M4 left 747 overflows after three
# rounds (run 17, 288 of them on M4), so these are the values of run 15, which converged, with
# M7 opened a little.
export ROUTING_ADJUSTMENTS := M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.1
export FILL_CELLS := $(foreach v,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(v) FILLER_ASAP7_75t_$(v))
# Twelve routing threads took the first detailed-routing pass from 40.6 to 30.9 minutes with
# the same 65,815 violations, at a 37.4 GB peak against 36.2 (runs 18 and 19).
export ROUTE_THREADS := 12

# ECO on the routed database
# Setup margin in ps of the repair on extracted parasitics. Run 20's repair reached +5.0 ps on
# the parasitics of the nets it left alone and -35.3 ps once its changed nets were routed and
# extracted, so the margin covers most of that loss.
export ECO_SETUP_MARGIN := 30
# Delay cell for the endpoints that hold repair leaves, and the setup slack in ps that an
# endpoint must have to take one (about the cell's delay at SS)
export ECO_HOLD_CELL := HB4xp67_ASAP7_75t_R
export ECO_HOLD_SETUP_ROOM := 150
# Sizes that the ECO steps the scan-enable buffers through
export SCAN_ENABLE_SIZES := BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f
# Rounds of ECO routing, each after the first routing again the nets left in violation and
# those with wiring within the window in um of a violation. Run 21's rounds released only
# the nets named in a violation (176, then 166) and ended at 151, 218 and more violations,
# most of them in one crowded spot near (115, 45) um, so the later rounds free the
# neighbours too. A trial of the window on the third round's report freed 1,774 nets and
# stood at 9,104 violations after six passes, so neither way has converged there yet.
# Run 28's second round freed 772 nets with a window of 0.1 um and stood at 912 violations
# after ten passes, so the window is closed again (run 29). The later rounds take the pairs
# of the router's checker on the whole merged layout too (flow/eco_check.tcl, in strips):
# its nets of at most ECO_RELEASE_MAX_TERMS pins are released, and the nets with wiring
# within ECO_REGULAR_NEAR um of a released net's on the same layer (wide and clock nets
# excepted) are held as regular nets, so that the router sees their corner spacing. On run
# 28's first-round layout, run 29's second round freed 486 nets, held 30,626 regular and
# reached zero violations (2,122 s, 44.4 GB peak), its third 57 and 9,601 (1,640 s, 34.4 GB),
# and the checker's corner-spacing pairs went from 442 to 61 to 31, its shorts from 50 to 0.
export ECO_ROUTE_ROUNDS := 3
export ECO_RELEASE_WINDOW := 0
export ECO_CHECK_STRIPS := 4
export ECO_RELEASE_MAX_TERMS := 16
export ECO_REGULAR_NEAR := 0.15
# Corner guards of the ECO route (flow/eco_route.py): the wide and clock nets with wiring within
# ECO_GUARD_NEAR um of a released net's get a blockage of ECO_GUARD_SIZE um at each convex
# corner on the layers whose corner spacing (0.02 um) is just above the metal spacing (0.018 um)
export ECO_GUARD_NEAR := 1.0
export ECO_GUARD_SIZE := 0.002
export ECO_GUARD_LAYERS := M2 M3
# Clock ECO (flow/eco_clock.tcl) and slew repair on extracted parasitics
# The data slew limit of the constraints in ps; the slew in ps at SS over which a register
# clock pin moves to a nearer leaf (60 ps at TT reads about 66 at SS, from run 24's
# 113.6 ps at TT against 124.3 at SS on the same pin); the ratio to the limit up to which a
# clock net over it is only routed again, on the layers from ECO_CLOCK_MIN_LAYER up (M6 and
# M7 have about 60% of M4's and M5's resistance per um in the platform's RC file); the reach
# in um within which a load of a net over that ratio stays on its driver and the far loads form
# one cluster; the distance in um beyond which a cluster gets a repeater halfway; the cluster
# and root buffers; the delay cells and the tolerance in ps with which the loads that stay on a
# mended net keep their arrival; the margin in percent that repair_design keeps below the limit
# for the routes of its new nets, which is also the target of the split of long nets over it on
# their extracted parasitics, and the buffer of that split.
export ECO_SLEW_LIMIT := 150
export ECO_CLOCK_PIN_SLEW := 65
export ECO_CLOCK_PROMOTE_RATIO := 1.25
export ECO_CLOCK_MIN_LAYER := M6
export ECO_CLOCK_REACH := 30
export ECO_CLOCK_CLUSTER_BUFFER := BUFx8_ASAP7_75t_L
export ECO_CLOCK_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
export ECO_CLOCK_REPEAT := 100
export ECO_CLOCK_DELAY_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
export ECO_CLOCK_TOLERANCE := 5
export ECO_SLEW_MARGIN := 10
export ECO_SPLIT_BUFFER := BUFx4f_ASAP7_75t_L
# Skew move of the timing pass (flow/eco_procs.tcl, move_launch_registers): the ps that the
# earlier leaf must gain beyond a launch register's worst miss, the reach in um within which
# it may lie, and the most registers that move. Run 28's misses all launch from one register
# whose nearest leaves of the same branch arrive within 10 ps of its own; on run 29's second
# route round the paths it launches left 27.7 ps of hold slack, so the move's room (17.7 ps
# above the hold margin) was less than the 20.9 ps it needed, and nothing moved.
export ECO_SKEW_MARGIN := 10
export ECO_SKEW_REACH := 25
export ECO_SKEW_MOVES := 4
# Repeaters on the rule trunk nets (flow/eco_repeat.tcl): the distance in um from the driver
# beyond which a load moves onto the repeater, and the repeater; the loads that stay keep their
# arrival with the clock pass's delay cells and tolerance
export ECO_REPEAT_DISTANCE := 120
export ECO_REPEAT_BUFFER := BUFx12f_ASAP7_75t_L
# Setup margin of the threshold swaps on the routed ECO layout (flow/eco_threshold.tcl), on
# its own extraction, which sign-off's timing follows within a few ps
export ECO_THRESHOLD_MARGIN := 10
# B0 ECO: slew margin in percent of the split on A0's extracted parasitics, and hold margin in ps
export B0_SLEW_MARGIN := 5
export B0_HOLD_MARGIN := 5

# Stream out
# The SRAM macros come with no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY := fake.*
export CELL_GDS := $(foreach v,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)
