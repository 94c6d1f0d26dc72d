# -----------------------------------------------------------------------------
# clock.mk : clock slew and clock tree figures of the final layouts
# -----------------------------------------------------------------------------
CLOCK_DIR        ?= build/clock$(GRADE_SUFFIX)
CLOCK_TOP_DIR    ?= build/signoff/tlc$(SIGNOFF_SUFFIX)
CLOCK_SLICE_DIR  ?= build/signoff/tlc_slice$(SIGNOFF_SUFFIX)
CLOCK_MODES      := func shift bist
CLOCK_SLEW_RUNS  := $(foreach level,tlc_slice tlc,$(foreach mode,$(CLOCK_MODES),\
                        $(foreach corner,slow typ fast,$(level)_$(mode)_$(corner))))

# Run names are LEVEL_MODE_CORNER or LEVEL_CORNER, and LEVEL holds an underscore.
clock_level      = $(if $(filter tlc_slice_%,$(1)),tlc_slice,tlc)
clock_rest       = $(subst _, ,$(patsubst $(call clock_level,$(1))_%,%,$(1)))
clock_sdc        = $(if $(filter tlc_slice,$(1)),constraints/tlc_slice/$(2)$(GRADE_SUFFIX).sdc,constraints/tlc/tlc_$(2)$(GRADE_SUFFIX).sdc)

.PHONY: clock-slew clock-slew-negative clock-tree

# Slew
# The report stays for reading when the run fails; the pass file marks success.
$(CLOCK_DIR)/slew_%.pass: FORCE
	@mkdir -p $(CLOCK_DIR)
	@rm -f $@
	CLOCK_LEVEL=$(call clock_level,$*) CLOCK_MODE=$(word 1,$(call clock_rest,$*)) \
	    CLOCK_CORNER=$(word 2,$(call clock_rest,$*)) \
	    CLOCK_SDC=$(call clock_sdc,$(call clock_level,$*),$(word 1,$(call clock_rest,$*))) \
	    CLOCK_TOP_DIR=$(CLOCK_TOP_DIR) CLOCK_SLICE_DIR=$(CLOCK_SLICE_DIR) \
	    CLOCK_REPORT=$(CLOCK_DIR)/slew_$*.rpt \
	    $(call PNR,tests/clock/clock_slew.tcl,$(CLOCK_DIR)/slew_$*.log)
	@grep -h "^clock slew\|^CLOCK" $(CLOCK_DIR)/slew_$*.log
	@grep -q "^CLOCK PASS" $(CLOCK_DIR)/slew_$*.log
	@touch $@

# every level, mode and corner is run, and the target fails if any of them failed
clock-slew:
	@status=0; for run in $(CLOCK_SLEW_RUNS); do \
	    $(MAKE) --no-print-directory $(CLOCK_DIR)/slew_$$run.pass || status=1; done; exit $$status

# Bad inputs
# The partition is run with its constraints copied and the clock limit
# tightened to 0.05 ns, with the limit removed, with the limit set from a
# variable that no file sets, and with its SPEF missing. Each session must
# fail for that reason, so a pass or any other failure fails the target. The
# copies source the grade table one folder up, as the mode files do.
CLOCK_NEGATIVE_DIR := $(CLOCK_DIR)/negative
CLOCK_NEGATIVE_SDC := func$(GRADE_SUFFIX).sdc
CLOCK_NEGATIVE      = tight:$(1)/tight/$(CLOCK_NEGATIVE_SDC):$(CLOCK_SLICE_DIR) \
                      none:$(1)/none/$(CLOCK_NEGATIVE_SDC):$(CLOCK_SLICE_DIR) \
                      unset:$(1)/unset/$(CLOCK_NEGATIVE_SDC):$(CLOCK_SLICE_DIR) \
                      missing:constraints/tlc_slice/$(CLOCK_NEGATIVE_SDC):$(1)/missing

clock-slew-negative:
	@rm -rf $(CLOCK_NEGATIVE_DIR)
	@mkdir -p $(addprefix $(CLOCK_NEGATIVE_DIR)/,tight none unset missing/layout)
	cp constraints/grades.tcl $(CLOCK_NEGATIVE_DIR)
	cp $(sort constraints/tlc_slice/func.sdc constraints/tlc_slice/$(CLOCK_NEGATIVE_SDC)) \
	    constraints/tlc_slice/clock.sdc constraints/tlc_slice/ports.sdc $(CLOCK_NEGATIVE_DIR)/tight
	cp $(CLOCK_NEGATIVE_DIR)/tight/*.sdc $(CLOCK_NEGATIVE_DIR)/none
	cp $(CLOCK_NEGATIVE_DIR)/tight/*.sdc $(CLOCK_NEGATIVE_DIR)/unset
	sed -i 's/\(set_max_transition -clock_path\) \$$clock_edge\>/\1 0.05/' $(CLOCK_NEGATIVE_DIR)/tight/clock.sdc
	sed -i '/set_max_transition -clock_path/d' $(CLOCK_NEGATIVE_DIR)/none/clock.sdc
	sed -i 's/\(set_max_transition -clock_path\) \$$clock_edge\>/\1 $$clock_edges/' $(CLOCK_NEGATIVE_DIR)/unset/clock.sdc
	grep -q "clock_path 0.05" $(CLOCK_NEGATIVE_DIR)/tight/clock.sdc
	! grep -q "clock_path" $(CLOCK_NEGATIVE_DIR)/none/clock.sdc
	grep -q 'clock_path $$clock_edges' $(CLOCK_NEGATIVE_DIR)/unset/clock.sdc
	ln -s $(abspath $(CLOCK_SLICE_DIR))/layout/final.v $(CLOCK_NEGATIVE_DIR)/missing/layout/final.v
	@for case in $(call CLOCK_NEGATIVE,$(CLOCK_NEGATIVE_DIR)); do \
	    name=$${case%%:*}; sdc=$${case#*:}; sdc=$${sdc%%:*}; slice=$${case##*:}; \
	    if ( CLOCK_LEVEL=tlc_slice CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_SDC=$$sdc \
	        CLOCK_TOP_DIR=$(CLOCK_TOP_DIR) CLOCK_SLICE_DIR=$$slice \
	        CLOCK_REPORT=$(CLOCK_NEGATIVE_DIR)/$$name.rpt \
	        $(call PNR,tests/clock/clock_slew.tcl,$(CLOCK_NEGATIVE_DIR)/$$name.log) ) > /dev/null; then \
	        echo "clock slew negative $$name: the check passed"; exit 1; fi; \
	    grep -h "^clock slew\|^CLOCK" $(CLOCK_NEGATIVE_DIR)/$$name.log | sed "s/^/$$name: /"; \
	done
	grep -q "^CLOCK FAIL: [0-9]* clock pins over 0.05 ns" $(CLOCK_NEGATIVE_DIR)/tight.log
	grep -q "^CLOCK FAIL: no set_max_transition -clock_path" $(CLOCK_NEGATIVE_DIR)/none.log
	grep -q '^CLOCK FAIL: evaluation of .* failed: can.t read "clock_edges"' $(CLOCK_NEGATIVE_DIR)/unset.log
	grep -q "^CLOCK FAIL: missing .*/parasitics/slow_1p08V_125C.spef" $(CLOCK_NEGATIVE_DIR)/missing.log
	@echo "clock slew negative: every bad input failed the check"
	@# the tree check at the top with a bound below the design's latency
	@if ( CLOCK_BOUND_NS=1.0 CLOCK_LEVEL=tlc CLOCK_CORNER=slow CLOCK_SDC=constraints/tlc/tlc_func$(GRADE_SUFFIX).sdc \
	    CLOCK_TOP_DIR=$(CLOCK_TOP_DIR) CLOCK_SLICE_DIR=$(CLOCK_SLICE_DIR) \
	    CLOCK_REPORT=$(CLOCK_NEGATIVE_DIR)/bound.rpt \
	    $(call PNR,tests/clock/clock_tree.tcl,$(CLOCK_NEGATIVE_DIR)/bound.log) ) > /dev/null; then \
	    echo "clock tree negative bound: the check passed"; exit 1; fi
	grep -q "^CLOCK FAIL: latest clk register at [0-9.]* ns, over the bound of 1.000 ns" $(CLOCK_NEGATIVE_DIR)/bound.log
	@echo "clock tree negative: a bound under the latency failed the check"

# Tree figures, in func mode only, and the specification's bound on the
# insertion delay of the latest clk register (section 14.2). The bound comes
# from the structure of the distribution, not from the period, so it holds
# at every grade.
CLOCK_BOUND_slow := 3.0
CLOCK_BOUND_fast := 1.4

$(CLOCK_DIR)/tree_%.pass: FORCE
	@mkdir -p $(CLOCK_DIR)
	@rm -f $@
	CLOCK_BOUND_NS=$(CLOCK_BOUND_$(word 1,$(call clock_rest,$*))) \
	CLOCK_LEVEL=$(call clock_level,$*) CLOCK_CORNER=$(word 1,$(call clock_rest,$*)) \
	    CLOCK_SDC=$(call clock_sdc,$(call clock_level,$*),func) \
	    CLOCK_TOP_DIR=$(CLOCK_TOP_DIR) CLOCK_SLICE_DIR=$(CLOCK_SLICE_DIR) \
	    CLOCK_REPORT=$(CLOCK_DIR)/tree_$*.rpt \
	    $(call PNR,tests/clock/clock_tree.tcl,$(CLOCK_DIR)/tree_$*.log)
	@grep -h "^clock tree\|^CLOCK" $(CLOCK_DIR)/tree_$*.log
	@grep -q "^CLOCK PASS" $(CLOCK_DIR)/tree_$*.log
	@touch $@

# One report per corner, the partition's tables ahead of the top's
clock-tree:
	@status=0; for corner in slow fast; do \
	    $(MAKE) --no-print-directory $(CLOCK_DIR)/tree_tlc_slice_$$corner.pass \
	        $(CLOCK_DIR)/tree_tlc_$$corner.pass || { status=1; continue; }; \
	    { cat $(CLOCK_DIR)/tree_tlc_slice_$$corner.rpt; echo; cat $(CLOCK_DIR)/tree_tlc_$$corner.rpt; } \
	        > $(CLOCK_DIR)/tree_$$corner.rpt; done; exit $$status
