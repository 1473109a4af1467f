# ----------------------------------------------------------------------------
# handoff.mk: views of the block for chip integration
# ----------------------------------------------------------------------------
# Included after eco/metal.mk, whose routed database and sign-off it reads.

HANDOFF          = build/handoff
HANDOFF_WORK     = build/handoff_work
HANDOFF_DB       = $(METAL_RESULTS)/6_final.odb
HANDOFF_GDS      = $(METAL_RESULTS)/6_final.gds
HANDOFF_SPEF_DIR = $(METAL_SIGNOFF)/parasitics
HANDOFF_REPORT   = $(METAL_SIGNOFF)/report.json
HANDOFF_SPEF     = $(foreach corner,SS TT FF,$(HANDOFF_SPEF_DIR)/$(corner).spef)

# The models are written from the functional SDC without its drivers.
UNDRIVEN_SDC     = $(HANDOFF_WORK)/$(DESIGN)_func_undriven.sdc

HANDOFF_VIEWS    = $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef \
	$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_lvs.v \
	$(foreach corner,SS FF,$(HANDOFF)/$(DESIGN)_$(corner).lib) \
	$(foreach corner,SS TT FF,$(HANDOFF)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,func shift,$(HANDOFF)/$(DESIGN)_$(mode).sdc)

.PHONY: handoff handoff-inputs handoff-copies handoff-abstract handoff-models handoff-sdc \
	handoff-check-selftest handoff-readback handoff-readback-selftest

handoff: handoff-copies handoff-abstract handoff-models handoff-sdc
	ls -l $(HANDOFF_VIEWS)

# ============================================================================
# Inputs
# ============================================================================
# The hand-off never starts the ECO or its sign-off, and refuses parasitics
# older than the database they belong to.
handoff-inputs:
	@for file in $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_SPEF); do \
		test -f $$file || { echo "FAIL  $$file is missing: run make metal metal-signoff first"; exit 1; }; \
	done
	@for file in $(HANDOFF_SPEF); do \
		if test $(HANDOFF_DB) -nt $$file; then \
			echo "FAIL  $$file is older than $(HANDOFF_DB): run make metal-signoff"; exit 1; \
		fi; \
	done

$(UNDRIVEN_SDC): $(FUNC_SDC)
	mkdir -p $(dir $@)
	grep -v "^set_driving_cell" $< > $@

# ============================================================================
# GDS and parasitics
# ============================================================================
handoff-copies: handoff-inputs
	mkdir -p $(HANDOFF)
	install -m 644 $(HANDOFF_GDS) $(HANDOFF)/$(DESIGN).gds
	for corner in SS TT FF; do \
		install -m 644 $(HANDOFF_SPEF_DIR)/$$corner.spef $(HANDOFF)/$(DESIGN)_$$corner.spef || exit 1; \
	done

# ============================================================================
# Abstract and netlists
# ============================================================================
handoff-abstract: handoff-inputs
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	ODB=$(HANDOFF_DB) OUT=$(HANDOFF) $(PNR_RUN) handoff/write_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/views.log; exit 1)
	LEF=$(HANDOFF)/$(DESIGN).lef NETLIST=$(HANDOFF)/$(DESIGN)_lvs.v \
		$(PNR_RUN) handoff/check_lef.tcl > $(HANDOFF_WORK)/check_lef.log 2>&1; \
		status=$$?; grep -E "^(macro|PASS|FAIL)" $(HANDOFF_WORK)/check_lef.log; exit $$status

# ============================================================================
# Timing models
# ============================================================================
handoff-models: handoff-inputs $(UNDRIVEN_SDC)
	mkdir -p $(HANDOFF)
	for pair in slow:SS fast:FF; do \
		corner=$${pair%:*}; tag=$${pair#*:}; \
		ODB=$(HANDOFF_DB) CORNER=$$corner SPEF=$(HANDOFF_SPEF_DIR)/$$tag.spef SDC=$(UNDRIVEN_SDC) \
			LIB=$(HANDOFF)/$(DESIGN)_$$tag.lib $(PNR_RUN) -threads $(NUM_CORES) handoff/timing_model.tcl \
			> $(HANDOFF_WORK)/model_$$tag.log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_$$tag.log; exit 1; }; \
		grep -H "WARNING.*write_timing_model" $(HANDOFF_WORK)/model_$$tag.log || true; \
	done

# ============================================================================
# Constraints
# ============================================================================
handoff-sdc: handoff-inputs
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	for mode in func shift; do \
		ODB=$(HANDOFF_DB) MODE=$$mode SDC=$(HANDOFF)/$(DESIGN)_$$mode.sdc \
			SPEF_SLOW=$(HANDOFF_SPEF_DIR)/SS.spef SPEF_TYPICAL=$(HANDOFF_SPEF_DIR)/TT.spef \
			SPEF_FAST=$(HANDOFF_SPEF_DIR)/FF.spef $(PNR_RUN) -threads $(NUM_CORES) handoff/write_sdc.tcl \
			> $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; \
	done
	sh handoff/check_sdc.sh $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc

# The checks must fail on an abstract with clk on M3, ring_out_data[0] on
# the west edge, ring_clk 1 um below its place in the pin plan, VDD on M7
# and scan_in[5] left out, on the project's own SDCs, and on a functional
# SDC that leaves scan_en free.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-check-selftest:
	mkdir -p $(HANDOFF_BAD)
	sed -e '/^  PIN clk$$/,/^  END clk$$/s/LAYER M[57] ;/LAYER M3 ;/' \
		-e '/^  PIN ring_out_data\[0\]$$/,/^  END /s/RECT .*/RECT 0 40 0.024 40.1 ;/' \
		-e '/^  PIN ring_clk$$/,/^  END ring_clk$$/s/RECT .*/RECT  0 62.744 0.069 62.776 ;/' \
		-e '/^  PIN VDD$$/,/^  END VDD$$/s/LAYER M8 ;/LAYER M7 ;/' \
		-e '/^  PIN scan_in\[5\]$$/,/^  END scan_in\[5\]$$/d' \
		$(HANDOFF)/$(DESIGN).lef > $(HANDOFF_BAD)/$(DESIGN).lef
	! LEF=$(HANDOFF_BAD)/$(DESIGN).lef NETLIST=$(HANDOFF)/$(DESIGN)_lvs.v \
		$(PNR_RUN) handoff/check_lef.tcl > $(HANDOFF_BAD)/check_lef.log 2>&1
	grep -q "FAIL  clk lies on M3" $(HANDOFF_BAD)/check_lef.log
	grep -q "FAIL  ring_out_data\[0\] has a shape off the east edge" $(HANDOFF_BAD)/check_lef.log
	grep -q "FAIL  ring_clk lies at M6 0.000 62.744 0.069 62.776, the pin plan gives M6 " $(HANDOFF_BAD)/check_lef.log
	grep -q "FAIL  VDD lies on M7, M9" $(HANDOFF_BAD)/check_lef.log
	grep -q "FAIL  scan_in\[5\] of the netlist has no pin" $(HANDOFF_BAD)/check_lef.log
	grep "FAIL" $(HANDOFF_BAD)/check_lef.log
	! sh handoff/check_sdc.sh $(FUNC_SDC) $(SHIFT_SDC) > $(HANDOFF_BAD)/check_sdc_project.log
	grep -q "FAIL  $(FUNC_SDC) sources a file" $(HANDOFF_BAD)/check_sdc_project.log
	grep -q "FAIL  $(FUNC_SDC) reads the environment" $(HANDOFF_BAD)/check_sdc_project.log
	grep -q "FAIL  $(SHIFT_SDC) names an absolute path" $(HANDOFF_BAD)/check_sdc_project.log
	grep -v "^set_case_analysis" $(HANDOFF)/$(DESIGN)_func.sdc > $(HANDOFF_BAD)/$(DESIGN)_func.sdc
	! sh handoff/check_sdc.sh $(HANDOFF_BAD)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc \
		> $(HANDOFF_BAD)/check_sdc_free.log
	grep -q "FAIL  .* does not hold scan_en at 0" $(HANDOFF_BAD)/check_sdc_free.log
	grep "FAIL" $(HANDOFF_BAD)/check_sdc_*.log

# ============================================================================
# Read-back
# ============================================================================
# Each view is read once as the chip reads it: the abstract's pins against
# the pin plan and the netlist; the abstract and each model as a black box in
# a small top, whose port figures are held to the routed block's; the
# netlist, parasitics and SDC in flat timing against sign-off; the LVS
# netlist against the kit's LEF; the GDS in KLayout.
HANDOFF_PORTS = s_axis_* m_axis_* ring_in_* ring_out_*
READBACK      = $(HANDOFF_WORK)/readback

handoff-readback: handoff-inputs $(UNDRIVEN_SDC)
	@for file in $(HANDOFF_VIEWS) $(HANDOFF_REPORT); do \
		test -f $$file || { echo "FAIL  $$file is missing: run make handoff first"; exit 1; }; \
	done
	mkdir -p $(READBACK)
	status=0; \
	LEF=$(HANDOFF)/$(DESIGN).lef NETLIST=$(HANDOFF)/$(DESIGN)_lvs.v \
		$(PNR_RUN) handoff/check_lef.tcl > $(READBACK)/pins.log 2>&1 || status=1; \
	grep -E "^(macro|PASS|FAIL)" $(READBACK)/pins.log || status=1; \
	for pair in slow:SS fast:FF; do \
		corner=$${pair%:*}; tag=$${pair#*:}; \
		ODB=$(HANDOFF_DB) CORNER=$$corner SPEF=$(HANDOFF_SPEF_DIR)/$$tag.spef SDC=$(UNDRIVEN_SDC) \
			PORTS="$(HANDOFF_PORTS)" FIGURES=$(READBACK)/block_$$tag.txt \
			$(PNR_RUN) -threads $(NUM_CORES) handoff/port_timing.tcl > $(READBACK)/block_$$tag.log 2>&1 \
			|| { tail -5 $(READBACK)/block_$$tag.log; status=1; }; \
		LEF=$(HANDOFF)/$(DESIGN).lef LIB=$(HANDOFF)/$(DESIGN)_$$tag.lib SDC=$(HANDOFF)/$(DESIGN)_func.sdc \
			CORNER=$$corner PORTS="$(HANDOFF_PORTS)" FIGURES=$(READBACK)/block_$$tag.txt WORK=$(READBACK) \
			$(PNR_RUN) handoff/readback_top.tcl > $(READBACK)/top_$$tag.log 2>&1 || status=1; \
		grep -E "^(placed|port |worst|PASS|FAIL)|^[^ ]+ +$$tag " $(READBACK)/top_$$tag.log || status=1; \
	done; \
	for run in func:slow:SS func:typical:TT func:fast:FF shift:slow:SS shift:fast:FF; do \
		mode=$${run%%:*}; tag=$${run##*:}; corner=$${run#*:}; corner=$${corner%:*}; \
		NETLIST=$(HANDOFF)/$(DESIGN).v SPEF=$(HANDOFF)/$(DESIGN)_$$tag.spef SDC=$(HANDOFF)/$(DESIGN)_$$mode.sdc \
			MODE=$$mode CORNER=$$corner REPORT=$(HANDOFF_REPORT) \
			$(PNR_RUN) -threads $(NUM_CORES) handoff/readback_flat.tcl > $(READBACK)/flat_$$mode.$$tag.log 2>&1 \
			|| status=1; \
		grep -E "^(parasitics|func|shift|PASS|FAIL)" $(READBACK)/flat_$$mode.$$tag.log || status=1; \
	done; \
	NETLIST=$(HANDOFF)/$(DESIGN)_lvs.v $(PNR_RUN) handoff/readback_lvs.tcl > $(READBACK)/lvs.log 2>&1 || status=1; \
	grep -E "^(cells|PASS|FAIL)" $(READBACK)/lvs.log || status=1; \
	klayout -b -r handoff/check_gds.py -rd gds=$(HANDOFF)/$(DESIGN).gds -rd lef=$(HANDOFF)/$(DESIGN).lef \
		> $(READBACK)/gds.log 2>&1 || status=1; \
	grep -E "^(top|note|PASS|FAIL)" $(READBACK)/gds.log || status=1; \
	exit $$status

# The read-back must fail on the FF model read as the SS one, on an
# abstract without scan_in[5], on a functional SDC at 1,200 ps, on an LVS
# netlist with one supply pin crossed, and on a GDS against an abstract of
# another width. It compares against the figures that handoff-readback
# wrote.
HANDOFF_WRONG = $(READBACK)/bad
handoff-readback-selftest:
	mkdir -p $(HANDOFF_WRONG)
	! LEF=$(HANDOFF)/$(DESIGN).lef LIB=$(HANDOFF)/$(DESIGN)_FF.lib SDC=$(HANDOFF)/$(DESIGN)_func.sdc \
		CORNER=slow PORTS="$(HANDOFF_PORTS)" FIGURES=$(READBACK)/block_SS.txt WORK=$(HANDOFF_WRONG) \
		$(PNR_RUN) handoff/readback_top.tcl > $(HANDOFF_WRONG)/swapped.log 2>&1
	grep -q "^FAIL  s_axis_tvalid SS setup: Liberty" $(HANDOFF_WRONG)/swapped.log
	sed '/^  PIN scan_in\[5\]$$/,/^  END scan_in\[5\]$$/d' $(HANDOFF)/$(DESIGN).lef > $(HANDOFF_WRONG)/$(DESIGN).lef
	! LEF=$(HANDOFF_WRONG)/$(DESIGN).lef LIB=$(HANDOFF)/$(DESIGN)_SS.lib SDC=$(HANDOFF)/$(DESIGN)_func.sdc \
		CORNER=slow PORTS="$(HANDOFF_PORTS)" FIGURES=$(READBACK)/block_SS.txt WORK=$(HANDOFF_WRONG) \
		$(PNR_RUN) handoff/readback_top.tcl > $(HANDOFF_WRONG)/unpinned.log 2>&1
	grep -q "^FAIL  scan_in\[5\] is in the Liberty, not in the LEF" $(HANDOFF_WRONG)/unpinned.log
	sed 's/^create_clock -name clk -period 1250.0000/create_clock -name clk -period 1200.0000/' \
		$(HANDOFF)/$(DESIGN)_func.sdc > $(HANDOFF_WRONG)/$(DESIGN)_func.sdc
	! NETLIST=$(HANDOFF)/$(DESIGN).v SPEF=$(HANDOFF)/$(DESIGN)_SS.spef SDC=$(HANDOFF_WRONG)/$(DESIGN)_func.sdc \
		MODE=func CORNER=slow REPORT=$(HANDOFF_REPORT) \
		$(PNR_RUN) -threads $(NUM_CORES) handoff/readback_flat.tcl > $(HANDOFF_WRONG)/fast_clock.log 2>&1
	grep -q "^FAIL  func SS setup: more than 2 ps from sign-off" $(HANDOFF_WRONG)/fast_clock.log
	sed '0,/\.VDD(VDD)/s//.VDD(VSS)/' $(HANDOFF)/$(DESIGN)_lvs.v > $(HANDOFF_WRONG)/$(DESIGN)_lvs.v
	! NETLIST=$(HANDOFF_WRONG)/$(DESIGN)_lvs.v $(PNR_RUN) handoff/readback_lvs.tcl > $(HANDOFF_WRONG)/lvs.log 2>&1
	grep -q "^FAIL  .*/VDD is on VSS" $(HANDOFF_WRONG)/lvs.log
	sed 's/^  SIZE \([0-9.]*\) BY/  SIZE 300.000 BY/' $(HANDOFF)/$(DESIGN).lef > $(HANDOFF_WRONG)/narrow.lef
	! klayout -b -r handoff/check_gds.py -rd gds=$(HANDOFF)/$(DESIGN).gds -rd lef=$(HANDOFF_WRONG)/narrow.lef \
		> $(HANDOFF_WRONG)/gds.log 2>&1
	grep -q "^FAIL  outline" $(HANDOFF_WRONG)/gds.log
	grep -m1 -H "^FAIL" $(HANDOFF_WRONG)/*.log
