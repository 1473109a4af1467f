# ----------------------------------------------------------------------------
# metal_tests.mk: assertion bench of the metal-only ECO level
# ----------------------------------------------------------------------------
# Included by the Makefile, or run alone with make -f eco/metal_tests.mk.

METAL_TESTS         = build/eco_metal
METAL_TESTS_COPY    = $(METAL_TESTS)/copy
METAL_TESTS_STAMP   = $(METAL_TESTS_COPY)/.built
METAL_TESTS_SLIP    = $(METAL_TESTS)/slip
METAL_TESTS_JOBS   ?= 4

SCHEDULE_PATCH      = eco/memory_schedule.patch
SCHEDULE_TB_PATCH   = eco/memory_schedule_tb.patch
SCHEDULE_SLIP_PATCH = eco/memory_schedule_slip.patch

# Every file of the copy. The folders are listed too, so that a file added
# or removed there also rebuilds it.
METAL_TESTS_SOURCES = rtl rtl/macros rtl/cells tb design.json \
	$(wildcard rtl/*.sv rtl/macros/*.sv rtl/cells/*.sv tb/*)

# A patch must apply exactly: no fuzz, no reversed patch, no backup files.
METAL_TESTS_APPLY   = patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --quiet

# The copy's bench changes into the copy, so every path it is given is
# absolute.
METAL_TESTS_BENCH   = BENCH_SIM=$(CURDIR)/tools/bench_sim JOBS=$(METAL_TESTS_JOBS) $(METAL_TESTS_COPY)/tb/assertions

.PHONY: metal-copy metal-assertions metal-assertions-selftest

# ============================================================================
# Copy
# ============================================================================
# The copy is built afresh every time, so that nothing of an earlier patch
# stays in it, and it is removed when a patch fails. The tests link is
# absolute, because build/ may itself be a link to another disk, where a
# relative ../../../tests would not reach the checkout.
metal-copy: $(METAL_TESTS_STAMP)

$(METAL_TESTS_STAMP): $(METAL_TESTS_SOURCES) $(SCHEDULE_PATCH) $(SCHEDULE_TB_PATCH)
	rm -rf $(METAL_TESTS_COPY)
	mkdir -p $(METAL_TESTS_COPY)
	cp -r rtl tb design.json $(METAL_TESTS_COPY)/
	$(METAL_TESTS_APPLY) -d $(METAL_TESTS_COPY) < $(SCHEDULE_PATCH) \
		|| { echo "FAIL  $(SCHEDULE_PATCH) does not apply"; rm -rf $(METAL_TESTS_COPY); exit 1; }
	$(METAL_TESTS_APPLY) -d $(METAL_TESTS_COPY) < $(SCHEDULE_TB_PATCH) \
		|| { echo "FAIL  $(SCHEDULE_TB_PATCH) does not apply"; rm -rf $(METAL_TESTS_COPY); exit 1; }
	ln -sfn $(CURDIR)/tests $(METAL_TESTS_COPY)/tests
	touch $@

# ============================================================================
# Assertion bench
# ============================================================================
metal-assertions: $(METAL_TESTS_STAMP)
	OUT=$(CURDIR)/$(METAL_TESTS)/assertions $(METAL_TESTS_BENCH)

# ============================================================================
# Self-test
# ============================================================================
# The bench must fail in every run on the frozen design's RTL, where the
# outer-to-inner banks are read in iteration 1 and written in iteration 8,
# and on a copy whose phase read mask is one register late, which keeps
# the per-burst count of most bursts. Verilator stops at the first failed
# assertion, the simulator reports them all.
METAL_FROZEN_STOP  = u_o2i_even: 256 reads in the inner pass of iteration 1, expected 0
METAL_FROZEN_LINES = "$(METAL_FROZEN_STOP)" \
	"u_phase: 128 reads in the inner pass of iteration 1, expected 0" \
	"u_o2i_even: 256 writes in the outer pass of iteration 8, expected 0" \
	"u_phase: 128 writes in the inner pass of iteration 8, expected 0" \
	"u_o2i_even: 2048 reads in burst"
METAL_SLIP_STOP    = u_phase: 127 reads in the inner pass of iteration 2, expected 128
METAL_SLIP_LINES   = "$(METAL_SLIP_STOP)" \
	"u_phase: 1 reads in the inner pass of iteration 1, expected 0" \
	"u_phase: 895 reads in burst"

# Called with the bench's output folder, the line that every Verilator run
# must stop on, and the lines that every simulator run must show. The
# summary of the failed lines follows.
define metal_tests_expect
	! grep -q "^PASS" $(1).log
	status=0; \
	for log in $(1)/verilator.test=*.log; do \
		grep -F "Assertion failed" $$log | head -1 | grep -qF "$(2)" \
			|| { echo "FAIL  $$log does not stop on: $(2)"; status=1; }; \
	done; \
	for log in $(1)/sim.test=*.log; do \
		for line in $(3); do \
			grep -qF "$$line" $$log || { echo "FAIL  $$log lacks: $$line"; status=1; }; \
		done; \
	done; \
	exit $$status
	grep -hoE "u_[a-z0-9_]+: [0-9]+ [a-z]+ in (the [a-z]+ pass of iteration|burst) [0-9]+, expected [0-9]+" \
		$(1)/*.test=*.log | sed -E 's/burst [0-9]+/burst N/' | sort | uniq -c
endef

metal-assertions-selftest: $(METAL_TESTS_STAMP)
	rm -rf $(METAL_TESTS_SLIP)
	mkdir -p $(METAL_TESTS_SLIP)
	cp -r $(METAL_TESTS_COPY)/rtl $(METAL_TESTS_SLIP)/
	$(METAL_TESTS_APPLY) -d $(METAL_TESTS_SLIP) < $(SCHEDULE_SLIP_PATCH)
	! RTL_DIR=$(CURDIR)/rtl OUT=$(CURDIR)/$(METAL_TESTS)/selftest_frozen $(METAL_TESTS_BENCH) \
		> $(METAL_TESTS)/selftest_frozen.log
	$(call metal_tests_expect,$(METAL_TESTS)/selftest_frozen,$(METAL_FROZEN_STOP),$(METAL_FROZEN_LINES))
	! RTL_DIR=$(CURDIR)/$(METAL_TESTS_SLIP)/rtl OUT=$(CURDIR)/$(METAL_TESTS)/selftest_slip $(METAL_TESTS_BENCH) \
		> $(METAL_TESTS)/selftest_slip.log
	$(call metal_tests_expect,$(METAL_TESTS)/selftest_slip,$(METAL_SLIP_STOP),$(METAL_SLIP_LINES))
	@echo "PASS  the memory schedule check fails on the frozen RTL and on the late phase mask"
