# ----------------------------------------------------------------------------
# metal.mk: metal-only ECO on the routed database of the Vt level
# ----------------------------------------------------------------------------
# Included after eco/eco.mk, whose routed database and sign-off it reads.

METAL          = build/eco_metal
METAL_COPY     = $(METAL_TESTS_COPY)
METAL_DESIGN   = $(METAL)/$(DESIGN)_metal.json
METAL_SYNTH    = $(METAL)/synth
METAL_NETLIST  = $(METAL_SYNTH)/$(DESIGN).v
METAL_MAP      = $(METAL)/map
METAL_WORK     = $(CURDIR)/$(METAL)/layout
METAL_RESULTS  = $(METAL_WORK)/results/asap7/$(DESIGN)/base
METAL_SIGNOFF  = build/signoff_metal
METAL_START    = $(ECO_RESULTS)/6_final.odb
METAL_LAYOUT_V = $(ECO_RESULTS)/6_final.v
LIB_DIR        = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: metal metal-signoff metal-checks metal-report metal-report-selftest metal-reports \
	metal-map-selftest metal-eco-selftest metal-image

metal: $(METAL_RESULTS)/6_final.gds

# ============================================================================
# Resynthesized copy
# ============================================================================
# The frozen level's synthesis script on the patched copy of the RTL.
$(METAL_NETLIST): $(METAL_TESTS_STAMP) tools/synth.tcl $(FUNC_SDC)
	mkdir -p $(METAL_SYNTH)
	SYNTH_SDC=$(CURDIR)/$(FUNC_SDC) SCAN_EN_FREE=1 $(SYNTH_ENV) \
		$(SYNTH_RUN) $(METAL_SYNTH) $(addprefix $(METAL_COPY)/,$(RTL_FILES)) > $(METAL_SYNTH)/synth.log 2>&1 \
		|| (tail -20 $(METAL_SYNTH)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)|FLOW-040" $(METAL_SYNTH)/synth.log

# Sign-off reads the copy's RTL and the locked bench.
$(METAL_DESIGN): design.json $(METAL_TESTS_STAMP)
	python3 -c "import json, sys; design = json.load(open('design.json')); \
		design['files'] = ['$(METAL_COPY)/' + name for name in design['files']]; \
		json.dump(design, open('$@', 'w'), indent=2)"

# ============================================================================
# Mapping onto spares
# ============================================================================
# Points that differ between the Vt level's netlist and the copy, the
# rewiring that mends them, its functions mapped onto the spare kinds, and
# a simulation of the patched netlist against the copy.
METAL_MAPPER = python3 eco/metal_map.py --layout $(METAL_LAYOUT_V) --copy $(METAL_NETLIST) --libs $(LIB_DIR)

# The Vt level's netlist is written beside its database.
$(METAL_MAP)/patch.txt: $(METAL_NETLIST) $(METAL_START) eco/metal_map.py tools/patch_map.tcl
	rm -rf $(METAL_MAP)
	mkdir -p $(METAL_MAP)
	$(METAL_MAPPER) --out $(METAL_MAP) points > $(METAL_MAP)/points.log 2>&1 || (tail -20 $(METAL_MAP)/points.log; exit 1)
	grep -E "^(points|stage|PASS|FAIL|[0-9]+ points)" $(METAL_MAP)/points.log
	$(PATCH_MAP_RUN) $(METAL_MAP)/functions.v $(METAL_MAP)/mapped.v > $(METAL_MAP)/mapping.log 2>&1 \
		|| (tail -20 $(METAL_MAP)/mapping.log; exit 1)
	$(METAL_MAPPER) --out $(METAL_MAP) assemble > $(METAL_MAP)/assemble.log 2>&1 || (tail -20 $(METAL_MAP)/assemble.log; exit 1)
	cat $(METAL_MAP)/assemble.log

# The mapper must stop on a search that can't move pins, which leaves the
# clock-gated registers unmapped, and on a mapped netlist from which one
# function's gate is cut.
METAL_BAD = $(METAL)/bad
metal-map-selftest: $(METAL_MAP)/patch.txt
	rm -rf $(METAL_BAD)
	mkdir -p $(METAL_BAD)/unmapped $(METAL_BAD)/cut
	! $(METAL_MAPPER) --out $(METAL_BAD)/unmapped --stages B points > $(METAL_BAD)/unmapped.log 2>&1
	grep -q "^FAIL  [0-9]* points left without a mapping" $(METAL_BAD)/unmapped.log
	cp $(METAL_MAP)/plan.json $(METAL_BAD)/cut/
	awk '/^  [A-Za-z0-9]+_ASAP7_75t_R / { cells++ } cells == 1 && !done { if (/\);/) done = 1; next } { print }' \
		$(METAL_MAP)/mapped.v > $(METAL_BAD)/cut/mapped.v
	! $(METAL_MAPPER) --out $(METAL_BAD)/cut assemble > $(METAL_BAD)/cut.log 2>&1
	grep -q "^FAIL  function [0-9]* has no driver in the mapped netlist" $(METAL_BAD)/cut.log
	grep -h "^FAIL" $(METAL_BAD)/*.log | grep -v "no rewiring found"

# ============================================================================
# Spares and routing
# ============================================================================
METAL_INPUTS = START=$(METAL_START) SDC=$(ECO_RESULTS)/6_final.sdc

$(METAL_RESULTS)/6_final.odb: $(METAL_START) $(METAL_MAP)/patch.txt eco/metal_eco.tcl flow/global_route.tcl
	mkdir -p $(METAL_RESULTS)
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/
	$(METAL_INPUTS) PATCH=$(METAL_MAP)/patch.txt OUT=$(METAL_RESULTS) \
		$(PNR_RUN) -threads $(NUM_CORES) eco/metal_eco.tcl > $(METAL)/metal_eco.log 2>&1 \
		|| (tail -20 $(METAL)/metal_eco.log; exit 1)
	grep -E "^(patch|spare|touched|layer|routing|wiring|antenna|placement)" $(METAL)/metal_eco.log
	ODB=$@ NETLIST=$(METAL_RESULTS)/6_final.v $(PNR_RUN) scripts/export_netlist.tcl > $(METAL)/netlist.log 2>&1

# GDS merge of the flow, run on the metal level's folder as for the Vt ECO.
METAL_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(METAL_WORK) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
	NUM_CORES=$(NUM_CORES)

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.odb
	mkdir -p $(METAL_WORK)/logs/asap7/$(DESIGN)/base
	$(METAL_FLOW) do-gds > $(METAL)/gds.log 2>&1 || (tail -20 $(METAL)/gds.log; exit 1)
	grep -i "warn" $(METAL_WORK)/logs/asap7/$(DESIGN)/base/6_1_merge.log | head -20 || true

# The step must stop on twenty AND2x2 gates that each drive a data pin of
# u_o2i_even's SRAM, more than the spares within reach of those pins, and
# on a gate input that names no net. Both stop before the layout changes.
METAL_ECO_BAD = $(METAL)/bad_eco
metal-eco-selftest:
	mkdir -p $(METAL_ECO_BAD)
	for bit in $$(seq 0 19); do \
		echo "gate eco_gate_$$bit AND2x2_ASAP7_75t_R A=rst_n B=scan_en Y=eco_n$$bit"; \
		echo "move u_o2i_even.u_macro wd_in[$$bit] eco_n$$bit"; \
	done > $(METAL_ECO_BAD)/missing_spare.patch
	echo "gate eco_gate_0 AND2x2_ASAP7_75t_R A=rst_n B=no_such_net Y=eco_n0" > $(METAL_ECO_BAD)/missing_net.patch
	for case in missing_spare missing_net; do \
		! $(METAL_INPUTS) PATCH=$(METAL_ECO_BAD)/$$case.patch OUT=$(METAL_ECO_BAD)/$$case \
			$(PNR_RUN) eco/metal_eco.tcl > $(METAL_ECO_BAD)/$$case.log 2>&1 || exit 1; \
	done
	grep -q "ERROR FLW-0945" $(METAL_ECO_BAD)/missing_spare.log
	grep -q "ERROR FLW-0946" $(METAL_ECO_BAD)/missing_net.log
	grep -h "ERROR FLW-094" $(METAL_ECO_BAD)/*.log

# ============================================================================
# Sign-off and checks
# ============================================================================
# One whole run takes about 30 minutes: never start it beside another
# sign-off.
metal-signoff: metal $(METAL_DESIGN)
	signoff run signoff/$(DESIGN)_metal.toml $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF)

# The project's own checks of the metal level: the copy's assertion bench,
# the self-tests of the mapping, the layout step and the assertions, and
# the comparison with the Vt level.
metal-checks:
	status=0; \
	for check in metal-assertions metal-assertions-selftest metal-map-selftest metal-eco-selftest \
			metal-report metal-report-selftest metal-reports; do \
		$(MAKE) $$check || status=1; \
	done; exit $$status

# SRAM accesses and power of both levels on the same workload, and Vt
# shares and leakage at TT, 25 C before and after the change.
METAL_POWER = build/power_report_metal
METAL_POWER_ARGS = POWER_REPORT=$(METAL_POWER) POWER_SIGNOFF=$(METAL_SIGNOFF) \
	POWER_DB=$(METAL_RESULTS)/6_final.odb POWER_LIMITS=signoff/$(DESIGN)_metal.limits.toml

metal-report:
	mkdir -p $(METAL)
	status=0; \
	$(MAKE) power-report > $(METAL)/power_vt.log 2>&1 || { tail -5 $(METAL)/power_vt.log; status=1; }; \
	$(MAKE) power-report $(METAL_POWER_ARGS) > $(METAL)/power_metal.log 2>&1 || { tail -5 $(METAL)/power_metal.log; status=1; }; \
	python3 scripts/metal_compare.py --before $(POWER_REPORT) --after $(METAL_POWER) || status=1; \
	python3 scripts/vt_share.py $(ECO_RESULTS)/6_final.def > $(METAL)/vt_before.txt || status=1; \
	python3 scripts/vt_share.py $(METAL_RESULTS)/6_final.def > $(METAL)/vt_after.txt || status=1; \
	DB=$(ECO_RESULTS)/6_final.odb $(PNR_RUN) scripts/leakage_report.tcl > $(METAL)/leakage_before.log 2>&1 || status=1; \
	DB=$(METAL_RESULTS)/6_final.odb $(PNR_RUN) scripts/leakage_report.tcl > $(METAL)/leakage_after.log 2>&1 || status=1; \
	for stage in before after; do \
		echo "== $$stage"; cat $(METAL)/vt_$$stage.txt; \
		sed -n '/^group/,$$p' $(METAL)/leakage_$$stage.log; \
	done; exit $$status

# The comparison must fail on the Vt level against itself, which removes no
# access and saves no power.
metal-report-selftest:
	mkdir -p $(METAL)
	! python3 scripts/metal_compare.py --before $(POWER_REPORT) --after $(POWER_REPORT) > $(METAL)/compare_bad.log
	grep -q "^FAIL  3 SRAMs lose other accesses than specification 7.4 removes" $(METAL)/compare_bad.log
	grep -q "^FAIL  total power .* not below the Vt level's" $(METAL)/compare_bad.log
	grep "^FAIL" $(METAL)/compare_bad.log

# Clock arrivals and worst paths of the layout that the chip takes, and the
# worst paths through the change's gates, from the metal level's sign-off
# parasitics.
metal-reports:
	status=0; \
	$(MAKE) clock-report CLOCK_DEF=$(METAL_RESULTS)/6_final.def CLOCK_REPORT=$(METAL)/clock_report || status=1; \
	$(MAKE) path-report PATH_DEF= PATH_DB=$(METAL_RESULTS)/6_final.odb PATH_SPEF_DIR=$(METAL_SIGNOFF)/parasitics \
		PATH_REPORT=$(METAL)/path_report || status=1; \
	for mode in func shift; do \
		DB=$(METAL_RESULTS)/6_final.odb SPEF_DIR=$(METAL_SIGNOFF)/parasitics PATCH=$(METAL_MAP)/patch.txt MODE=$$mode \
			$(PNR_RUN) -threads $(NUM_CORES) scripts/patch_paths.tcl > $(METAL)/patch_paths_$$mode.log 2>&1 || status=1; \
		grep -E "^(eco_|PASS|FAIL)" $(METAL)/patch_paths_$$mode.log || status=1; \
	done; \
	exit $$status

# The spares and the rerouted nets of the change, the whole strip and a
# view of the changed nets.
METAL_IMAGE ?= $(METAL)/spares.png
metal-image:
	$(PYTHON_EXE) scripts/spare_image.py $(ECO_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.def \
		$(METAL_MAP)/patch.txt $(METAL_IMAGE)
