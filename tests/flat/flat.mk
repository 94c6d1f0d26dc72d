# -----------------------------------------------------------------------------
# flat.mk : flat timing of both levels in every mode at slow and fast
# -----------------------------------------------------------------------------
FLAT_DIR        ?= build/flat$(GRADE_SUFFIX)
FLAT_TOP_DIR    ?= build/signoff/tlc$(SIGNOFF_SUFFIX)
FLAT_SLICE_DIR  ?= build/signoff/tlc_slice$(SIGNOFF_SUFFIX)
FLAT_RUNS       := $(foreach mode,func shift bist,$(foreach corner,slow fast,$(mode)_$(corner)))
FLAT_REPORTS    := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).rpt)

.PHONY: flat-timing flat-timing-negative

# The report stays for reading when the run fails; the pass file marks success.
$(FLAT_DIR)/%.pass: FORCE
	@mkdir -p $(FLAT_DIR)
	@rm -f $@
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	    FLAT_SDC=constraints/tlc/tlc_$(word 1,$(subst _, ,$*))$(GRADE_SUFFIX).sdc \
	    FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) FLAT_REPORT=$(FLAT_DIR)/$*.rpt \
	    $(call PNR,tests/flat/flat_timing.tcl,$(FLAT_DIR)/$*.log)
	@grep -h "flat timing\|FLAT" $(FLAT_DIR)/$*.log
	@sed -n '/^setup_wns_ns/,/^hold_failing/p' $(FLAT_DIR)/$*.rpt
	@touch $@

# every mode and corner is run, and the target fails if any of them failed
flat-timing:
	@status=0; for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory $(FLAT_DIR)/$$run.pass || status=1; done; exit $$status

# The reset edge's check, seen failing on one engine register whose clear is
# planted 6 ns late while every other path stays as laid out
FLAT_NEGATIVE_DIR ?= $(FLAT_DIR)/negative

flat-timing-negative:
	@mkdir -p $(FLAT_NEGATIVE_DIR)
	@FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=constraints/tlc/tlc_func$(GRADE_SUFFIX).sdc \
	    FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) FLAT_REPORT=$(FLAT_NEGATIVE_DIR)/func_slow.rpt \
	    FLAT_EXTRA=tests/flat/late_clear.tcl \
	    sh -c '$(call PNR,tests/flat/flat_timing.tcl,$(FLAT_NEGATIVE_DIR)/func_slow.log)' > /dev/null || true
	@grep -h "late clear\|reset edge macro setup\|FLAT" $(FLAT_NEGATIVE_DIR)/func_slow.log
	@grep -q "^FLAT FAIL: a path of the reset edge misses" $(FLAT_NEGATIVE_DIR)/func_slow.log \
	    || { echo "flat timing negative: the late clear was not caught"; exit 1; }
	@echo "flat timing negative: the late clear was caught"
