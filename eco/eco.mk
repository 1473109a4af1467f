# ----------------------------------------------------------------------------
# eco.mk: Vt recovery ECO on the frozen routed database
# ----------------------------------------------------------------------------
# Included at the end of the Makefile, whose layout variables it reads.

ECO          = build/eco
ECO_WORK     = $(CURDIR)/$(ECO)
ECO_RESULTS  = $(ECO_WORK)/results/asap7/$(DESIGN)/base
ECO_START    = $(RESULTS)/6_final.odb
ECO_SIGNOFF  = build/signoff_vt

# The frozen level's sign-off parasitics, one file a corner. The swap moves
# no wire, so the start's parasitics hold for the result. make signoff runs
# the frozen level's sign-off first, which writes them.
ECO_SPEF_DIR = $(SIGNOFF_OUT)/parasitics
ECO_SPEF_FILES = $(foreach corner,SS TT FF,$(ECO_SPEF_DIR)/$(corner).spef)
ECO_SPEF     = SPEF_SLOW=$(ECO_SPEF_DIR)/SS.spef SPEF_TYPICAL=$(ECO_SPEF_DIR)/TT.spef SPEF_FAST=$(ECO_SPEF_DIR)/FF.spef

$(ECO_SPEF_FILES):
	@echo "FAIL  $@ is missing: run the frozen level's sign-off first (make signoff)"; exit 1

# GDS merge of the flow, run on the ECO's folder, so that the .lyt finds
# its LEFs from the ECO's DEF.
ECO_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_WORK) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
	NUM_CORES=$(NUM_CORES)

.PHONY: eco eco-check eco-check-selftest eco-report eco-signoff eco-reports

eco: $(ECO_RESULTS)/6_final.gds eco-check eco-report

# ============================================================================
# Swap
# ============================================================================
# The ECO never starts the layout flow itself, which may be rebuilding the
# frozen database at the same time.
$(ECO_START):
	@test -f $@ || (echo "FAIL  $@ is missing: run make final first"; exit 1)

$(ECO_RESULTS)/6_final.odb: $(ECO_START) $(ECO_SPEF_FILES) \
		eco/vt_recovery.tcl $(FUNC_SDC)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/6_final.sdc $(ECO_RESULTS)/
	START=$(ECO_START) $(ECO_SPEF) SDC=$(FUNC_SDC) OUT=$(ECO_RESULTS) \
		$(PNR_RUN) -threads $(NUM_CORES) eco/vt_recovery.tcl > $(ECO)/vt_recovery.log 2>&1 \
		|| (tail -20 $(ECO)/vt_recovery.log; exit 1)
	grep -E "^(candidates|start|round|eco|swapped)" $(ECO)/vt_recovery.log
	ODB=$@ NETLIST=$(ECO_RESULTS)/6_final.v $(PNR_RUN) scripts/export_netlist.tcl > $(ECO)/netlist.log 2>&1

# ============================================================================
# GDS
# ============================================================================
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_WORK)/logs/asap7/$(DESIGN)/base
	$(ECO_FLOW) do-gds > $(ECO)/gds.log 2>&1 || (tail -20 $(ECO)/gds.log; exit 1)
	grep -i "warn" $(ECO_WORK)/logs/asap7/$(DESIGN)/base/6_1_merge.log | head -20 || true

# ============================================================================
# Checks and figures
# ============================================================================
# Each mode on its own, with its own case analysis, at SS, TT and FF.
eco-check:
	status=0; for mode in func shift; do \
		DB=$(ECO_RESULTS)/6_final.odb MODE=$$mode $(ECO_SPEF) \
			$(PNR_RUN) -threads $(NUM_CORES) eco/timing_check.tcl > $(ECO)/check_$$mode.log 2>&1 || status=1; \
		grep -E "^(func|shift|PASS|FAIL)" $(ECO)/check_$$mode.log || status=1; \
	done; exit $$status

# The check must fail on a database in which the swap ignored every margin
# and guard.
eco-check-selftest:
	mkdir -p $(ECO)/bad
	sed -e 's/^set setup_margin .*/set setup_margin -1e9/' -e 's/^set setup_guard .*/set setup_guard -1e9/' \
		-e 's/^set hold_guard .*/set hold_guard -1e9/' eco/vt_recovery.tcl > $(ECO)/bad/vt_recovery.tcl
	START=$(ECO_START) $(ECO_SPEF) SDC=$(FUNC_SDC) OUT=$(ECO)/bad \
		$(PNR_RUN) -threads $(NUM_CORES) $(ECO)/bad/vt_recovery.tcl > $(ECO)/bad/vt_recovery.log 2>&1
	! DB=$(ECO)/bad/6_final.odb MODE=func $(ECO_SPEF) \
		$(PNR_RUN) -threads $(NUM_CORES) eco/timing_check.tcl > $(ECO)/bad/check.log 2>&1
	grep -q "^FAIL  func: negative slack" $(ECO)/bad/check.log
	grep -E "^(func|FAIL)" $(ECO)/bad/check.log

# Vt shares and leakage at TT, 25 C, before and after. The result must
# keep RVT at 35% of cells or more and SLVT at none.
eco-report:
	python3 scripts/vt_share.py $(FINAL_DEF) > $(ECO)/vt_before.txt
	python3 scripts/vt_share.py $(ECO_RESULTS)/6_final.def > $(ECO)/vt_after.txt
	DB=$(ECO_START) $(PNR_RUN) scripts/leakage_report.tcl > $(ECO)/leakage_before.log 2>&1
	DB=$(ECO_RESULTS)/6_final.odb $(PNR_RUN) scripts/leakage_report.tcl > $(ECO)/leakage_after.log 2>&1
	for stage in before after; do \
		echo "== $$stage"; cat $(ECO)/vt_$$stage.txt; \
		sed -n '/^group/,$$p' $(ECO)/leakage_$$stage.log; \
	done
	awk '$$1 == "RVT" && $$3 + 0 < 35 { print "FAIL  RVT share " $$3 " is under 35%"; failed = 1 } \
		$$1 == "SLVT" && $$2 > 0 { print "FAIL  " $$2 " SLVT cells"; failed = 1 } \
		END { if (!failed) print "PASS  RVT share at least 35%, no SLVT"; exit failed }' $(ECO)/vt_after.txt

# One whole run takes about 40 minutes and up to 36 GB: never start it
# beside another sign-off.
eco-signoff: eco
	signoff run signoff/$(DESIGN)_vt.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)

# Clock arrivals at every corner and mode, and the worst paths, of the
# layout that the chip takes, from the ECO level's sign-off parasitics.
eco-reports:
	status=0; \
	$(MAKE) clock-report CLOCK_DEF=$(ECO_RESULTS)/6_final.def CLOCK_REPORT=$(ECO)/clock_report || status=1; \
	$(MAKE) path-report PATH_DEF= PATH_DB=$(ECO_RESULTS)/6_final.odb PATH_SPEF_DIR=$(ECO_SIGNOFF)/parasitics \
		PATH_REPORT=$(ECO)/path_report || status=1; \
	exit $$status
