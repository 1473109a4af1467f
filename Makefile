# ----------------------------------------------------------------------------
# Makefile: build of sccc_dec from RTL to layout
# ----------------------------------------------------------------------------
include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

DESIGN        = sccc_dec
RTL_FILES    ?= $(shell python3 scripts/rtl_files.py --synthesis)
FUNC_SDC      = constraints/$(DESIGN)_func.sdc
SHIFT_SDC     = constraints/$(DESIGN)_shift.sdc

BUILD         = build/flow
SYNTH_DIR     = $(BUILD)/synth
NETLIST       = $(SYNTH_DIR)/$(DESIGN).v
FLOW_WORK     = $(CURDIR)/$(BUILD)
RESULTS       = $(FLOW_WORK)/results/asap7/$(DESIGN)/base
PLACED_DEF    = $(BUILD)/$(DESIGN)_placed.def
CTS_DEF       = $(BUILD)/$(DESIGN)_cts.def
ROUTED_DEF    = $(BUILD)/$(DESIGN)_groute.def
DETAILED_DEF  = $(BUILD)/$(DESIGN)_route.def
FINAL_DEF     = $(RESULTS)/6_final.def
FINAL_GDS     = $(RESULTS)/6_final.gds
NUM_CORES    ?= 8
SIGNOFF_OUT   = build/signoff_full

# The flow starts from the synthesized netlist, staged as its own synthesis
# result; -o keeps it from synthesizing again.
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
	NUM_CORES=$(NUM_CORES) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan place cts groute route final gds signoff clock-report vt-share-final \
	clock-plan pin-plan check-floorplan check-floorplan-selftest vt-share \
	report-placed pin-access route-trial layout-image clock-tree-image flow-ci clean

all: groute check-floorplan

# ============================================================================
# Synthesis
# ============================================================================
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	SYNTH_SDC=$(CURDIR)/$(FUNC_SDC) SCAN_EN_FREE=1 $(SYNTH_ENV) \
		$(SYNTH_RUN) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)|FLOW-040" $(SYNTH_DIR)/synth.log

# A new netlist, or a new setting of the floorplan or placement, clears the
# earlier layout. Hooks of later stages clear only the stages from theirs on.
PLACE_HOOKS = flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl \
	flow/pin_plan.tcl flow/regions_release.tcl flow/spare_cells.tcl $(wildcard flow/scan_*.tcl)
CTS_HOOKS   = $(wildcard flow/clock_tree*.tcl) flow/clock_trunk.tcl tools/tools.mk tools/estimate.tcl
ROUTE_HOOKS = flow/global_route.tcl $(wildcard flow/route_*.tcl) tools/estimate.tcl
FINAL_HOOKS = $(wildcard flow/final_*.tcl)

$(RESULTS)/1_2_yosys.v: $(NETLIST) $(FUNC_SDC) $(PLACE_HOOKS)
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(RESULTS)
	cp $(NETLIST) $@
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc

# ============================================================================
# Layout
# ============================================================================
# The pin plan is written from the DEF of a released layout (PLAN_DEF),
# which PLAN_LAYOUT names in the plan's banner.
pin-plan:
	test -f "$(PLAN_DEF)" && test -n "$(PLAN_LAYOUT)"
	python3 scripts/pin_plan.py --layout "$(PLAN_LAYOUT)" $(PLAN_DEF) flow/pin_plan.tcl

floorplan: $(RESULTS)/1_2_yosys.v
	$(FLOW) floorplan

place: $(RESULTS)/1_2_yosys.v
	$(FLOW) place
	ODB=$(RESULTS)/3_place.odb DEF=$(PLACED_DEF) $(PNR_RUN) scripts/export_def.tcl

$(BUILD)/cts.hooks: $(CTS_HOOKS)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@

$(BUILD)/route.hooks: $(ROUTE_HOOKS)
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@

$(BUILD)/final.hooks: $(FINAL_HOOKS)
	rm -f $(RESULTS)/6_*
	touch $@

cts: place $(BUILD)/cts.hooks
	$(FLOW) cts
	ODB=$(RESULTS)/4_cts.odb DEF=$(CTS_DEF) $(PNR_RUN) scripts/export_def.tcl

groute: cts $(BUILD)/route.hooks
	$(FLOW) grt
	ODB=$(RESULTS)/5_1_grt.odb DEF=$(ROUTED_DEF) $(PNR_RUN) scripts/export_def.tcl

# Detailed routing, antenna repair and fill cells.
route: groute
	$(FLOW) route
	ODB=$(RESULTS)/5_route.odb DEF=$(DETAILED_DEF) $(PNR_RUN) scripts/export_def.tcl

# Metal fill, final report, final DEF and netlist, and the merged GDS.
final: route $(BUILD)/final.hooks
	$(FLOW) finish

gds: final

# ============================================================================
# Sign-off
# ============================================================================
# One whole run takes about 30 minutes and up to 36 GB at this size: never
# start two side by side.
# The sign-off command judges the layout, and the project's own scripts cover
# what it does not measure: clocks at every corner and mode, the scan shift,
# the SLVT share, the floorplan targets and the four-state reset run. Every
# part runs, and the target fails if any part failed. The Vt recovery ECO
# then starts from the frozen level's routed database and sign-off parasitics,
# and the metal-only ECO from the Vt level's routed database, each with a
# sign-off and checks of its own.
# SIGNOFF_FLAGS = --record writes every level's figures to runs/signoff.csv,
# after a change that moves them.
OWN_CHECKS    = clock-report clock-report-selftest clock-trunk-report clock-trunk-report-selftest scan-check vt-share-final check-floorplan clock-hooks-selftest route-clock-selftest spare-report \
	spare-report-selftest spare-cells-selftest xcheck assertions
SIGNOFF_FLAGS ?=
export SIGNOFF_FLAGS

signoff: final
	status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	$(MAKE) path-report || status=1; \
	$(MAKE) eco eco-signoff eco-reports || status=1; \
	$(MAKE) metal metal-signoff metal-checks || status=1; \
	exit $$status

vt-share-final:
	python3 scripts/vt_share.py $(FINAL_DEF)

# Vt recovery ECO on the routed database (make eco, eco-signoff)
include eco/eco.mk

# Metal-only ECO on the Vt level's routed database and its tests (make metal,
# metal-signoff, metal-assertions)
include eco/metal_tests.mk
include eco/metal.mk

# Hand-off views of the metal level's routed database (make handoff,
# handoff-readback)
include handoff/handoff.mk

# ============================================================================
# Checks and figures
# ============================================================================
check-floorplan:
	DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk $(PNR_RUN) scripts/check_floorplan.tcl

# The check must fail on a copy of the layout with u_chbuf_0 unmirrored and
# on flow settings that route signals on M8, on a copy of the layout with
# clk moved along the north edge, on its layer and within its span, and on a
# copy in which the clock pin of u_i2o_even.u_macro is moved onto clk, the
# input of its gate, and the gate enable of u_phase onto scan_en, which is
# constant in functional mode.
BAD = $(BUILD)/bad
check-floorplan-selftest:
	mkdir -p $(BAD)
	sed 's/\(- u_chbuf_0.u_macro [a-z0-9_]* + [A-Z]* ( [0-9]* [0-9]* )\) FN/\1 N/' $(PLACED_DEF) > $(BAD)/flipped.def
	sed 's/^export MAX_ROUTING_LAYER *= M7/export MAX_ROUTING_LAYER   = M8/' flow/config.mk > $(BAD)/config.mk
	! DEF=$(BAD)/flipped.def FLOW_CONFIG=$(BAD)/config.mk $(PNR_RUN) scripts/check_floorplan.tcl > $(BAD)/check.log 2>&1
	grep -q "FAIL  u_chbuf_0 in MY" $(BAD)/check.log
	grep -q "FAIL  signal routing up to M7" $(BAD)/check.log
	sed '/^ *- clk + NET clk /,/;$$/s/\(+ [A-Z]* ( [0-9]*\)[0-9][0-9][0-9] /\1000 /' $(PLACED_DEF) > $(BAD)/moved.def
	! DEF=$(BAD)/moved.def FLOW_CONFIG=flow/config.mk $(PNR_RUN) scripts/check_floorplan.tcl > $(BAD)/moved.log 2>&1
	grep -q "FAIL  [0-9]* signal pins fixed on the layer and rectangle of the pin plan (1 not: {clk (M5 " $(BAD)/moved.log
	grep -q "PASS  [0-9]* signal pins on their edge, span and layer" $(BAD)/moved.log
	sed -e '/^NETS/,/^END NETS/s/ ( u_i2o_even\.u_macro clk )//' \
		-e '/^NETS/,/^END NETS/s/ ( u_phase\.u_clock_gate\.u_icg ENA )//' \
		-e 's/^\(    - clk ( PIN clk )\)/\1 ( u_i2o_even.u_macro clk )/' \
		-e 's/^\(    - scan_en ( PIN scan_en )\)/\1 ( u_phase.u_clock_gate.u_icg ENA )/' \
		$(PLACED_DEF) > $(BAD)/ungated.def
	! DEF=$(BAD)/ungated.def FLOW_CONFIG=flow/config.mk $(PNR_RUN) scripts/check_floorplan.tcl > $(BAD)/ungated.log 2>&1
	grep -q "FAIL  SRAM clock gates: .*u_i2o_even.u_macro/clk from port clk" $(BAD)/ungated.log
	grep -q "FAIL  SRAM clock gates: .*u_phase.u_clock_gate.u_icg/ENA from port scan_en" $(BAD)/ungated.log
	grep "FAIL" $(BAD)/check.log $(BAD)/moved.log $(BAD)/ungated.log

# Every clock hook error exit must stop on a bad input. Before the tree the
# faults are a clock pin of u_phase.u_macro without a driver, a register on
# its gated net, its gate's clock pin on ring_clk, a data buffer driving the
# clock port's net, an engine gate off clk and the clock pin at the west end;
# after the tree, an inverter as the leaf driver of its tap and as the trunk's
# root, and no trunk root net to tap. Both hooks must also pass on the
# databases as built, and the SRAM branch must stay below the clock port when
# the SRAM hold time is six times the view's.
HOOKS_BAD   = build/clock_hooks_bad
HOOKS_RUN   = $(PNR_RUN) scripts/clock_hooks_bad.tcl
BEFORE_TREE = DB=$(RESULTS)/3_place.odb HOOK=clock_tree
AFTER_TREE  = DB=$(RESULTS)/4_cts.odb HOOK=clock_tree_repair

.PHONY: clock-hooks-selftest
clock-hooks-selftest:
	mkdir -p $(HOOKS_BAD)
	$(BEFORE_TREE) FAULT=none $(HOOKS_RUN) > $(HOOKS_BAD)/none_before.log 2>&1
	$(AFTER_TREE) FAULT=none $(HOOKS_RUN) > $(HOOKS_BAD)/none_after.log 2>&1
	$(AFTER_TREE) FAULT=sram_hold $(HOOKS_RUN) > $(HOOKS_BAD)/sram_hold.log 2>&1
	for fault in no_driver shared_net gate_off_clk port_driven engine_off_clk pin_west; do \
		! $(BEFORE_TREE) FAULT=$$fault $(HOOKS_RUN) > $(HOOKS_BAD)/$$fault.log 2>&1 || exit 1; \
	done
	for fault in leaf_inverter trunk_inverter no_trunk; do \
		! $(AFTER_TREE) FAULT=$$fault $(HOOKS_RUN) > $(HOOKS_BAD)/$$fault.log 2>&1 || exit 1; \
	done
	grep -q "FLW-0930" $(HOOKS_BAD)/no_driver.log
	grep -q "FLW-0934" $(HOOKS_BAD)/shared_net.log
	grep -q "FLW-0935" $(HOOKS_BAD)/gate_off_clk.log
	grep -q "FLW-0936" $(HOOKS_BAD)/leaf_inverter.log
	grep -q "FLW-0937" $(HOOKS_BAD)/trunk_inverter.log
	grep -q "FLW-0938" $(HOOKS_BAD)/no_trunk.log
	grep -q "FLW-0950" $(HOOKS_BAD)/port_driven.log
	grep -q "FLW-0951" $(HOOKS_BAD)/engine_off_clk.log
	grep -q "FLW-0952" $(HOOKS_BAD)/pin_west.log
	grep -h "SRAM clock: u_phase" $(HOOKS_BAD)/none_before.log $(HOOKS_BAD)/none_after.log
	grep -q "SRAM branch at the top of the tree" $(HOOKS_BAD)/sram_hold.log
	grep -h "Clock schedule: SRAM branch" $(HOOKS_BAD)/none_after.log $(HOOKS_BAD)/sram_hold.log
	grep -h "ERROR FLW-09[35]" $(HOOKS_BAD)/*.log

# The leaf correction after routing must stop when no register is on clk.
ROUTE_CLOCK_BAD = build/route_clock_bad
.PHONY: route-clock-selftest
route-clock-selftest:
	mkdir -p $(ROUTE_CLOCK_BAD)
	! DB=$(RESULTS)/5_route.odb RESULTS_DIR=$(ROUTE_CLOCK_BAD) RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		$(PNR_RUN) scripts/route_clock_bad.tcl > $(ROUTE_CLOCK_BAD)/no_clk.log 2>&1
	grep "^Fault:" $(ROUTE_CLOCK_BAD)/no_clk.log
	grep "FLW-0953" $(ROUTE_CLOCK_BAD)/no_clk.log

# Every spare cell hook error exit must stop on a bad input: the hook run a
# second time, libraries without the RVT cells, a layout without rows, and a
# cell 200 um beyond the core. A cell 10 um beyond it must get a cluster of
# its own at the row ends.
SPARE_HOOK_BAD = build/spare_cells_bad
SPARE_HOOK_RUN = DB=$(RESULTS)/3_3_place_gp.odb $(PNR_RUN) scripts/spare_cells_bad.tcl

.PHONY: spare-cells-selftest
spare-cells-selftest:
	mkdir -p $(SPARE_HOOK_BAD)
	for fault in none stray_cell; do \
		FAULT=$$fault $(SPARE_HOOK_RUN) > $(SPARE_HOOK_BAD)/$$fault.log 2>&1 || exit 1; \
	done
	for fault in again no_rvt no_rows far_cell; do \
		! FAULT=$$fault $(SPARE_HOOK_RUN) > $(SPARE_HOOK_BAD)/$$fault.log 2>&1 || exit 1; \
	done
	grep -q "FLW-0944" $(SPARE_HOOK_BAD)/again.log
	grep -q "FLW-0941" $(SPARE_HOOK_BAD)/no_rvt.log
	grep -q "FLW-0942" $(SPARE_HOOK_BAD)/no_rows.log
	grep -q "FLW-0943" $(SPARE_HOOK_BAD)/far_cell.log
	grep -q "Spare cluster [0-9]* added at (332" $(SPARE_HOOK_BAD)/stray_cell.log
	grep -h "^Spare cells" $(SPARE_HOOK_BAD)/none.log $(SPARE_HOOK_BAD)/stray_cell.log
	grep -h "ERROR FLW-094" $(SPARE_HOOK_BAD)/*.log

vt-share:
	python3 scripts/vt_share.py $(PLACED_DEF)

# Spares by kind, their ties and leakage, and the distance from every cell
# to the nearest spare of each kind. A DEF carries no dont_touch, so it is
# read from SPARE_DB, the database of the same layout.
SPARE_REPORT ?= $(BUILD)/spare_report
SPARE_DEF    ?= $(FINAL_DEF)
SPARE_DB     ?= $(RESULTS)/6_final.odb
SPARE_LINES   = "^(kind|[A-Z][A-Z0-9]*x[0-9]+ |all |PASS|FAIL|info)"

.PHONY: spare-report spare-report-selftest
spare-report:
	mkdir -p $(SPARE_REPORT)
	DEF=$(SPARE_DEF) DB=$(SPARE_DB) $(PNR_RUN) scripts/spare_report.tcl > $(SPARE_REPORT)/report.log 2>&1; \
	status=$$?; grep -E $(SPARE_LINES) $(SPARE_REPORT)/report.log; exit $$status

# The report must fail on a copy of the layout without cluster 10, at the
# south-east corner of the core, on one with an input of cluster 20 on the
# tie net of cluster 21, and on a database in which one spare lost
# dont_touch.
SPARE_BAD = $(SPARE_REPORT)/bad
spare-report-selftest:
	mkdir -p $(SPARE_BAD)
	sed -e '/^    - spare_10_[a-z0-9]* /d' -e '/^    - spare_tie_10 /,/;$$/d' $(SPARE_DEF) > $(SPARE_BAD)/removed.def
	sed -e '/^NETS/,/^END NETS/s/ ( spare_20_nand2 A )//' \
		-e 's/^\(    - spare_tie_21\) /\1 ( spare_20_nand2 A ) /' $(SPARE_DEF) > $(SPARE_BAD)/moved.def
	printf '%s\n' "read_db $(SPARE_DB)" "[[ord::get_db_block] findInst spare_10_buf] setDoNotTouch 0" \
		"write_db $(SPARE_BAD)/untouched.odb" > $(SPARE_BAD)/untouch.tcl
	$(PNR_RUN) $(SPARE_BAD)/untouch.tcl > $(SPARE_BAD)/untouch.log 2>&1
	! DEF=$(SPARE_BAD)/removed.def DB=$(SPARE_DB) $(PNR_RUN) scripts/spare_report.tcl > $(SPARE_BAD)/removed.log 2>&1
	! DEF=$(SPARE_BAD)/moved.def DB=$(SPARE_DB) $(PNR_RUN) scripts/spare_report.tcl > $(SPARE_BAD)/moved.log 2>&1
	! DEF=$(SPARE_DEF) DB=$(SPARE_BAD)/untouched.odb $(PNR_RUN) scripts/spare_report.tcl > $(SPARE_BAD)/untouched.log 2>&1
	grep -q "FAIL  NAND2x1  largest distance .*; [1-9][0-9]* cells beyond" $(SPARE_BAD)/removed.log
	grep -q "FAIL  every spare input on its cluster's tie net (1 not: spare_20_nand2/A)" $(SPARE_BAD)/moved.log
	grep -q "FAIL  dont_touch on every spare and tie net of untouched.odb, .* (1 not: spare_10_buf)" $(SPARE_BAD)/untouched.log
	grep -h "^FAIL" $(SPARE_BAD)/*.log

# Buffer fits, repeater stages and the longest clk branch's insertion delay
# at SS, read from the kit's tables and wire values without a build.
clock-plan:
	python3 scripts/clock_plan.py

# Skew, insertion delay and clock-pin slew of the routed layout, at every
# corner and mode; fails where the SDC sets a clock slew limit that is over.
# The trunk's fixed levels, the registers' insertion and the tree by level
# on the tree step's database, at each corner on estimated wires. The
# self-test runs it on the placed database, which has no trunk, and must
# see it fail.
TRUNK_REPORT ?= $(BUILD)/clock_trunk
TRUNK_DB     ?= $(RESULTS)/4_cts.odb
.PHONY: clock-trunk-report clock-trunk-report-selftest
clock-trunk-report:
	mkdir -p $(TRUNK_REPORT)
	status=0; for corner in slow typical fast; do \
		DB=$(TRUNK_DB) CORNER=$$corner $(PNR_RUN) scripts/clock_trunk_report.tcl \
			> $(TRUNK_REPORT)/$$corner.log 2>&1 || status=1; \
		grep -E "^(Fixed|  clkbuf|  g_tile|Registers|  SRAM|FAIL)" $(TRUNK_REPORT)/$$corner.log || status=1; \
	done; exit $$status

clock-trunk-report-selftest:
	mkdir -p $(TRUNK_REPORT)
	! DB=$(RESULTS)/3_place.odb $(PNR_RUN) scripts/clock_trunk_report.tcl > $(TRUNK_REPORT)/selftest.log 2>&1
	grep "FAIL  no fixed cell clkbuf_trunk_root" $(TRUNK_REPORT)/selftest.log

# The skew bound is that of specification section 12.1, over every register
# of a clock at each corner.
CLOCK_REPORT     ?= $(BUILD)/clock_report
CLOCK_DEF        ?= $(FINAL_DEF)
CLOCK_SKEW_LIMIT  = 30
clock-report:
	mkdir -p $(CLOCK_REPORT)
	status=0; for mode in func shift; do for corner in slow typical fast; do \
		DEF=$(CLOCK_DEF) MODE=$$mode CORNER=$$corner SPEF=$(CLOCK_REPORT)/$$mode.$$corner.spef \
			SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
			$(PNR_RUN) scripts/clock_report.tcl \
			> $(CLOCK_REPORT)/$$mode.$$corner.log 2>&1 || status=1; \
		grep -E "^(clock|FAIL|PASS)" $(CLOCK_REPORT)/$$mode.$$corner.log || status=1; \
	done; done; exit $$status

# The clock report must fail on a layout whose column tree is swapped for
# RVT buffers, which leaves its registers late and their clock edges slow.
CLOCK_BAD = $(BUILD)/clock_report_bad
.PHONY: clock-report-selftest
clock-report-selftest:
	mkdir -p $(CLOCK_BAD)
	DEF=$(CLOCK_DEF) BAD_DEF=$(CLOCK_BAD)/bad.def $(PNR_RUN) scripts/clock_report_bad.tcl > $(CLOCK_BAD)/fault.log 2>&1
	grep "^Fault:" $(CLOCK_BAD)/fault.log
	! DEF=$(CLOCK_BAD)/bad.def MODE=func CORNER=slow SPEF=$(CLOCK_BAD)/func.slow.spef SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
		$(PNR_RUN) scripts/clock_report.tcl > $(CLOCK_BAD)/func.slow.log 2>&1
	grep "^FAIL  clk func slow: skew" $(CLOCK_BAD)/func.slow.log
	grep "^FAIL  clk func slow: clock slew" $(CLOCK_BAD)/func.slow.log

# Worst setup paths at SS and hold paths at FF in each mode, clock arrivals
# by sink group, the skew of the worst endpoints and the hold buffers at the
# SRAM inputs, from the sign-off parasitics. PATH_DB takes a database in
# place of the DEF.
PATH_REPORT   ?= $(BUILD)/path_report
PATH_DEF      ?= $(FINAL_DEF)
PATH_DB       ?=
PATH_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics

.PHONY: path-report
path-report:
	mkdir -p $(PATH_REPORT)
	status=0; for mode in func shift; do for corner in slow fast; do \
		DEF=$(PATH_DEF) DB=$(PATH_DB) SPEF_DIR=$(PATH_SPEF_DIR) MODE=$$mode CORNER=$$corner \
			REPORT=$(PATH_REPORT)/$$mode.$$corner.rpt \
			$(PNR_RUN) -threads $(NUM_CORES) scripts/path_report.tcl \
			> $(PATH_REPORT)/$$mode.$$corner.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL)" $(PATH_REPORT)/$$mode.$$corner.log || { tail -3 $(PATH_REPORT)/$$mode.$$corner.log; status=1; }; \
	done; done; exit $$status

# Where the power of a signed-off level goes: sign-off groups and units, the
# clock network, hold buffers and SRAM accesses, one table file each. The
# ECO level is the default. The frozen level takes POWER_SIGNOFF=$(SIGNOFF_OUT),
# POWER_DB=$(RESULTS)/6_final.odb and POWER_LIMITS=signoff/$(DESIGN).limits.toml.
POWER_REPORT  ?= $(BUILD)/power_report
POWER_SIGNOFF ?= $(ECO_SIGNOFF)
POWER_DB      ?= $(ECO_RESULTS)/6_final.odb
POWER_LIMITS  ?= signoff/$(DESIGN)_vt.limits.toml
POWER_THREADS ?= 2
POWER_ENV      = SIGNOFF_DIR=$(POWER_SIGNOFF) DB=$(POWER_DB) LIMITS=$(POWER_LIMITS) SDC=$(FUNC_SDC)

.PHONY: power-report power-report-selftest
power-report:
	mkdir -p $(POWER_REPORT)
	status=0; \
	for report in power_groups sram_accesses; do \
		$(POWER_ENV) REPORT=$(POWER_REPORT)/$$report.txt tclsh scripts/$$report.tcl \
			> $(POWER_REPORT)/$$report.log 2>&1 || status=1; \
		cat $(POWER_REPORT)/$$report.log; \
	done; \
	for report in clock_power hold_buffers; do \
		$(POWER_ENV) REPORT=$(POWER_REPORT)/$$report.txt $(PNR_RUN) -threads $(POWER_THREADS) scripts/$$report.tcl \
			> $(POWER_REPORT)/$$report.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL)" $(POWER_REPORT)/$$report.log || { tail -3 $(POWER_REPORT)/$$report.log; status=1; }; \
	done; exit $$status

# Every report must fail on a bad input: a power table whose last line is
# cut short, an activity line that can't be read, and a missing database.
POWER_BAD   = $(POWER_REPORT)/bad
POWER_FILES = report.json power/instances.tsv power/clocks.log activity/activity.tcl activity/run.log
power-report-selftest:
	rm -rf $(POWER_BAD)
	for copy in cut garbled; do \
		mkdir -p $(POWER_BAD)/$$copy/power $(POWER_BAD)/$$copy/activity; \
		for file in $(POWER_FILES); do ln -s $(abspath $(POWER_SIGNOFF))/$$file $(POWER_BAD)/$$copy/$$file; done; \
	done
	rm $(POWER_BAD)/cut/power/instances.tsv $(POWER_BAD)/garbled/activity/activity.tcl
	head -n 5000 $(POWER_SIGNOFF)/power/instances.tsv | sed '$$s/\t[^\t]*$$//' > $(POWER_BAD)/cut/power/instances.tsv
	sed '1000s/{.*}/{0.5}/' $(POWER_SIGNOFF)/activity/activity.tcl > $(POWER_BAD)/garbled/activity/activity.tcl
	! SIGNOFF_DIR=$(POWER_BAD)/cut LIMITS=$(POWER_LIMITS) REPORT=$(POWER_BAD)/groups.txt \
		tclsh scripts/power_groups.tcl > $(POWER_BAD)/groups.log 2>&1
	! SIGNOFF_DIR=$(POWER_BAD)/cut DB=$(POWER_DB) REPORT=$(POWER_BAD)/clock.txt \
		$(PNR_RUN) scripts/clock_power.tcl > $(POWER_BAD)/clock.log 2>&1
	! SIGNOFF_DIR=$(POWER_BAD)/garbled REPORT=$(POWER_BAD)/sram.txt \
		tclsh scripts/sram_accesses.tcl > $(POWER_BAD)/sram.log 2>&1
	! SIGNOFF_DIR=$(POWER_SIGNOFF) DB=$(POWER_BAD)/missing.odb SDC=$(FUNC_SDC) REPORT=$(POWER_BAD)/hold.txt \
		$(PNR_RUN) scripts/hold_buffers.tcl > $(POWER_BAD)/hold.log 2>&1
	grep -q "FAIL  .*/cut/power/instances.tsv line 5000 can't be read" $(POWER_BAD)/groups.log
	grep -q "FAIL  .*/cut/power/instances.tsv line 5000 can't be read" $(POWER_BAD)/clock.log
	grep -q "FAIL  .*/garbled/activity/activity.tcl line 1000 can't be read" $(POWER_BAD)/sram.log
	grep -q "FAIL  .*/missing.odb is missing" $(POWER_BAD)/hold.log
	grep -h "^FAIL" $(POWER_BAD)/*.log

# Shift of a pattern through every scan chain of the routed netlist.
SCAN          = build/scan
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_SHIFT    = python3 scripts/scan_shift.py --simulator $(SCAN_SIM)

.PHONY: scan-check scan-check-selftest
scan-check:
	$(SCAN_SHIFT) --out $(SCAN) $(SCAN_NETLIST)

# The check must fail on four broken copies of the netlist: the lockup
# latch replaced by a buffer, scan_in[1] and scan_in[2] crossed, chain 0 cut
# behind the lockup latch, and scan_en held low. The last one passes the
# trace and is caught by the simulation alone.
BROKEN = $(SCAN)/broken
scan-check-selftest:
	mkdir -p $(BROKEN)
	sed '/ scan_lockup_0 (/,/;/{s/DLLx1_ASAP7_75t_[A-Z]*/BUFx2_ASAP7_75t_R/; s/\.CLK([^)]*),//; s/\.D(/.A(/; s/\.Q(/.Y(/}' \
		$(SCAN_NETLIST) > $(BROKEN)/bypassed.v
	sed 's/(scan_in\[1\])/(scan_in[x])/; s/(scan_in\[2\])/(scan_in[1])/; s/(scan_in\[x\])/(scan_in[2])/' \
		$(SCAN_NETLIST) > $(BROKEN)/crossed.v
	sed 's/\.SI(scan_lockup_0_q)/.SI()/' $(SCAN_NETLIST) > $(BROKEN)/cut.v
	sed "s/(scan_en)/(1'b0)/" $(SCAN_NETLIST) > $(BROKEN)/unenabled.v
	for copy in bypassed crossed cut unenabled; do \
		! $(SCAN_SHIFT) --out $(BROKEN)/$$copy $(BROKEN)/$$copy.v > $(BROKEN)/$$copy.log 2>&1 || exit 1; \
	done
	grep -q "FAIL  chain 0 passes from ring_clk to clk" $(BROKEN)/bypassed.log
	grep -q "FAIL  chain 0: " $(BROKEN)/bypassed.log
	grep -q "FAIL  chain 1 ends at scan_out\[2\]" $(BROKEN)/crossed.log
	grep -q "scan_out\[1\] follows scan_in\[2\]" $(BROKEN)/crossed.log
	grep -q "FAIL  chain 0 breaks after" $(BROKEN)/cut.log
	grep -q "FAIL  scan_out\[0\] is x" $(BROKEN)/cut.log
	grep -q "FAIL  scan shift: 0 of 6 chains shift correctly, 0 faults in the trace" $(BROKEN)/unenabled.log
	grep "FAIL  scan shift" $(BROKEN)/*.log

report-placed:
	for mode in func shift; do \
		ODB=$(RESULTS)/3_place.odb SDC=constraints/$(DESIGN)_$$mode.sdc \
			$(PNR_RUN) scripts/report_placed.tcl > $(BUILD)/report_placed_$$mode.log 2>&1 || exit 1; \
		grep -E "^(wns|tns|worst|die|core|cells|cell area|macro area|utilization)" $(BUILD)/report_placed_$$mode.log; \
	done

# Pin access of every cell and SRAM pin, and a detailed routing trial of
# the SRAM nets alone, on the globally routed layout.
pin-access:
	ODB=$(RESULTS)/5_1_grt.odb $(PNR_RUN) scripts/pin_access.tcl

route-trial:
	mkdir -p $(BUILD)/trial
	ODB=$(RESULTS)/5_1_grt.odb REPORT_DIR=$(BUILD)/trial $(PNR_RUN) scripts/macro_route_trial.tcl

# The routed layout once it exists, else the placed one.
IMAGE_DEF ?= $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(CURDIR)/$(PLACED_DEF))
layout-image:
	DEF=$(IMAGE_DEF) IMAGE=$(CURDIR)/$(BUILD)/layout_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_image.tcl
	convert $(BUILD)/layout_full.png -resize 800x -colors 16 doc/layout.png

# The routed clk tree coloured by level over the buffers, gates and SRAM
# outlines, with the net count and wire length of each level.
PYTHON_EXE      ?= python3
CLOCK_IMAGE_DEF ?= $(FINAL_DEF)
CLOCK_IMAGE     ?= $(BUILD)/clock_tree.png
clock-tree-image:
	mkdir -p $(dir $(CLOCK_IMAGE))
	$(PYTHON_EXE) scripts/clock_tree_image.py $(CLOCK_IMAGE_DEF) $(CLOCK_IMAGE)

# ============================================================================
# Landing checks
# ============================================================================
CI_DIR = build/ci
EQ_DIR = build/eq

.PHONY: flow-ci check-constraints check-constraints-selftest equivalence-ci signoff-bench \
	signoff-early model-test xcheck assertions unit-tests ci

# The flow through global placement and its targets.
flow-ci: place check-floorplan check-constraints vt-share

# Each mode's constraints on the placed design: every pattern matches and
# every endpoint is constrained.
check-constraints:
	mkdir -p $(CI_DIR)
	status=0; for mode in func shift; do \
		ODB=$(RESULTS)/3_place.odb SDC=constraints/$(DESIGN)_$$mode.sdc \
			$(PNR_RUN) scripts/check_constraints.tcl > $(CI_DIR)/constraints_$$mode.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL|      )" $(CI_DIR)/constraints_$$mode.log; \
	done; exit $$status

# The check must fail on a copy of the functional constraints without the
# output delay of s_axis_tready, and on one that names a port that does
# not exist.
check-constraints-selftest:
	mkdir -p $(CI_DIR)/bad
	grep -v "set_output_delay.*\[get_ports s_axis_tready\]" $(FUNC_SDC) > $(CI_DIR)/bad/unconstrained.sdc
	sed 's/\[get_ports s_axis_tready\]/[get_ports s_axis_ready]/' $(FUNC_SDC) > $(CI_DIR)/bad/unmatched.sdc
	for copy in unconstrained unmatched; do \
		! ODB=$(RESULTS)/3_place.odb SDC=$(CI_DIR)/bad/$$copy.sdc \
			$(PNR_RUN) scripts/check_constraints.tcl > $(CI_DIR)/bad/$$copy.log 2>&1 || exit 1; \
	done
	grep -q "FAIL  unconstrained, endpoints or ports without a constraint" $(CI_DIR)/bad/unconstrained.log
	grep -q "PASS  unconstrained, constraints that match nothing" $(CI_DIR)/bad/unconstrained.log
	grep -q "FAIL  unmatched, constraints that match nothing" $(CI_DIR)/bad/unmatched.log
	grep "FAIL" $(CI_DIR)/bad/*.log

# The placed netlist, scan chains included, against the RTL. Scan is held
# off and scan_out is compared on neither side.
equivalence-ci:
	$(EQ_RUN) $(EQ_DIR) $(SYNTH_DIR) $(RESULTS)/3_place.odb

signoff-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_bench

# Every level on the placed layout: the ECOs change no constraint or tap, so
# their configurations are judged on the same DEF. The metal level's
# configuration reads the patched copy of the RTL. The three runs go side
# by side, about three cores each, and each prints its log when it ends.
EARLY_LEVELS = $(DESIGN) $(DESIGN)_vt $(DESIGN)_metal

signoff-early: $(METAL_DESIGN)
	mkdir -p $(CI_DIR)
	for level in $(EARLY_LEVELS); do \
		( signoff run signoff/$$level.toml --early $(PLACED_DEF) --out $(CI_DIR)/early_$$level \
			> $(CI_DIR)/early_$$level.log 2>&1; echo $$? > $(CI_DIR)/early_$$level.status ) & \
	done; wait
	status=0; for level in $(EARLY_LEVELS); do \
		cat $(CI_DIR)/early_$$level.log; \
		test "$$(cat $(CI_DIR)/early_$$level.status)" = 0 || status=1; \
	done; exit $$status

model-test:
	python3 model/test_model.py

xcheck:
	tb/xcheck

assertions:
	tb/assertions

unit-tests:
	status=0; for script in tests/units/*_run.sh; do sh $$script || status=1; done; exit $$status

ci:
	.ci/run

clean:
	rm -rf $(BUILD)/synth $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
