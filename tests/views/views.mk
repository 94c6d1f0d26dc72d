# -----------------------------------------------------------------------------
# views.mk : partition timing views against the flat layout
# -----------------------------------------------------------------------------
VIEW_DIR           ?= build/views$(GRADE_SUFFIX)
VIEW_TOP_DIR       ?= build/signoff/tlc$(SIGNOFF_SUFFIX)
VIEW_SLICE_DIR     ?= build/signoff/tlc_slice$(SIGNOFF_SUFFIX)
VIEW_LIBS_DIR      ?= build/tlc_slice/views
VIEW_TOLERANCE_NS  ?= 0.02
VIEW_SCRIPT        := tests/views/view_compare.tcl
VIEW_RUNS          := $(foreach mode,func bist shift,$(foreach corner,slow fast,$(mode)_$(corner)))

# Settings of one session: RUN SLICE_DIR LIBS_DIR REPORT TOLERANCE
# The views are the same at every grade; the top's mode file is the grade's.
view_settings       = VIEW_MODE=$(word 1,$(subst _, ,$(1))) VIEW_CORNER=$(word 2,$(subst _, ,$(1))) \
                      VIEW_SDC=constraints/tlc/tlc_$(word 1,$(subst _, ,$(1)))$(GRADE_SUFFIX).sdc \
                      VIEW_TOP_DIR=$(VIEW_TOP_DIR) VIEW_SLICE_DIR=$(2) VIEW_LIBS_DIR=$(3) \
                      VIEW_REPORT=$(4) VIEW_TOLERANCE_NS=$(5)

.PHONY: view-compare view-compare-negative

# Comparison
# The view and flat sessions write one data file each, and the join in
# tclsh turns them into the report. The report stays for reading when the
# run fails; the pass file marks success.
$(VIEW_DIR)/%.pass: FORCE
	@mkdir -p $(VIEW_DIR)
	@rm -f $@ $(VIEW_DIR)/$*.rpt $(VIEW_DIR)/$*.view.tsv $(VIEW_DIR)/$*.flat.tsv
	$(call view_settings,$*,$(VIEW_SLICE_DIR),$(VIEW_LIBS_DIR),$(VIEW_DIR)/$*.rpt,$(VIEW_TOLERANCE_NS)) \
	    VIEW_SIDE=view $(call PNR,$(VIEW_SCRIPT),$(VIEW_DIR)/$*.view.log)
	$(call view_settings,$*,$(VIEW_SLICE_DIR),$(VIEW_LIBS_DIR),$(VIEW_DIR)/$*.rpt,$(VIEW_TOLERANCE_NS)) \
	    VIEW_SIDE=flat $(call PNR,$(VIEW_SCRIPT),$(VIEW_DIR)/$*.flat.log)
	@$(call view_settings,$*,$(VIEW_SLICE_DIR),$(VIEW_LIBS_DIR),$(VIEW_DIR)/$*.rpt,$(VIEW_TOLERANCE_NS)) \
	    VIEW_SIDE=join tclsh $(VIEW_SCRIPT) > $(VIEW_DIR)/$*.log 2>&1; status=$$?; \
	    echo "view compare $*:"; sed -n '/^Group /,/^$$/{p;/^$$/q}' $(VIEW_DIR)/$*.log; tail -1 $(VIEW_DIR)/$*.log; \
	    exit $$status
	@touch $@

# every mode and corner is run, and the target fails if any of them failed
view-compare:
	@status=0; for run in $(VIEW_RUNS); do $(MAKE) --no-print-directory $(VIEW_DIR)/$$run.pass || status=1; done; exit $$status

# Bad inputs
# The slow view is copied with the clock-to-output arcs of replica_i and
# replica_q made 0.5 ns earlier. Its session is joined with the flat data of
# a reference run on the real view, so the replica_* row must fail and grow
# by about the shift (0.525 ns with the session's late derate). The
# early view is judged at 0.1 ns, well under its shift, so that the case does
# not hang on the tolerance in force. A partition folder without parasitics
# and an unset tolerance must fail at once. A pass or any other failure
# fails the target.
VIEW_NEGATIVE_DIR  := $(VIEW_DIR)/negative
VIEW_EARLY_SHIFT    = '/^    bus\("/ { shifted = ($$0 ~ /bus\("replica_[iq]"\)/) }; \
                      shifted && /cell_(rise|fall)\(/ { table = 1 }; \
                      table && /^ *(values\()?"/ { line = $$0; $$0 = ""; \
                          while (match(line, /-?[0-9]+\.[0-9]+/)) { \
                              $$0 = $$0 substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) - 0.5); \
                              line = substr(line, RSTART + RLENGTH) }; \
                          $$0 = $$0 line }; \
                      table && /}/ { table = 0 }; \
                      { print }'
view_row            = awk '$$1 == "replica_*" && $$2 == "clock-out" { print $$5; exit }' $(1)

view-compare-negative:
	@rm -rf $(VIEW_NEGATIVE_DIR)
	@mkdir -p $(VIEW_NEGATIVE_DIR)/early $(VIEW_NEGATIVE_DIR)/missing/layout
	awk $(VIEW_EARLY_SHIFT) $(VIEW_LIBS_DIR)/tlc_slice_slow.lib > $(VIEW_NEGATIVE_DIR)/early/tlc_slice_slow.lib
	test $$(diff $(VIEW_LIBS_DIR)/tlc_slice_slow.lib $(VIEW_NEGATIVE_DIR)/early/tlc_slice_slow.lib | grep -c '^>') -gt 2000
	ln -s $(abspath $(VIEW_SLICE_DIR))/layout/final.v $(VIEW_NEGATIVE_DIR)/missing/layout/final.v
	$(call view_settings,func_slow,$(VIEW_SLICE_DIR),$(VIEW_LIBS_DIR),$(VIEW_NEGATIVE_DIR)/real.rpt,0.1) \
	    VIEW_SIDE=view $(call PNR,$(VIEW_SCRIPT),$(VIEW_NEGATIVE_DIR)/real.view.log)
	$(call view_settings,func_slow,$(VIEW_SLICE_DIR),$(VIEW_LIBS_DIR),$(VIEW_NEGATIVE_DIR)/real.rpt,0.1) \
	    VIEW_SIDE=flat $(call PNR,$(VIEW_SCRIPT),$(VIEW_NEGATIVE_DIR)/real.flat.log)
	@$(call view_settings,func_slow,$(VIEW_SLICE_DIR),$(VIEW_LIBS_DIR),$(VIEW_NEGATIVE_DIR)/real.rpt,0.1) \
	    VIEW_SIDE=join tclsh $(VIEW_SCRIPT) > $(VIEW_NEGATIVE_DIR)/real.log 2>&1 || true
	$(call view_settings,func_slow,$(VIEW_SLICE_DIR),$(VIEW_NEGATIVE_DIR)/early,$(VIEW_NEGATIVE_DIR)/early.rpt,0.1) \
	    VIEW_SIDE=view $(call PNR,$(VIEW_SCRIPT),$(VIEW_NEGATIVE_DIR)/early.view.log)
	cp $(VIEW_NEGATIVE_DIR)/real.flat.tsv $(VIEW_NEGATIVE_DIR)/early.flat.tsv
	@if $(call view_settings,func_slow,$(VIEW_SLICE_DIR),$(VIEW_NEGATIVE_DIR)/early,$(VIEW_NEGATIVE_DIR)/early.rpt,0.1) \
	    VIEW_SIDE=join tclsh $(VIEW_SCRIPT) > $(VIEW_NEGATIVE_DIR)/early.log 2>&1; then \
	    echo "view compare negative early: the check passed"; exit 1; fi
	@for case in missing tolerance; do \
	    slice=$(VIEW_SLICE_DIR); tolerance=0.1; \
	    if [ $$case = missing ]; then slice=$(VIEW_NEGATIVE_DIR)/missing; else tolerance=; fi; \
	    if ( $(call view_settings,func_slow,$$slice,$(VIEW_LIBS_DIR),$(VIEW_NEGATIVE_DIR)/$$case.rpt,$$tolerance) \
	        VIEW_SIDE=view $(call PNR,$(VIEW_SCRIPT),$(VIEW_NEGATIVE_DIR)/$$case.log) ) > /dev/null; then \
	        echo "view compare negative $$case: the check passed"; exit 1; fi; \
	    tail -1 $(VIEW_NEGATIVE_DIR)/$$case.log | sed "s/^/$$case: /"; \
	done
	@tail -1 $(VIEW_NEGATIVE_DIR)/early.log | cut -c1-160 | sed "s/^/early: /"
	grep -q '^VIEW FAIL: .*replica_\* clock-out +[0-9.]* ns' $(VIEW_NEGATIVE_DIR)/early.log
	awk -v real=$$($(call view_row,$(VIEW_NEGATIVE_DIR)/real.rpt)) -v early=$$($(call view_row,$(VIEW_NEGATIVE_DIR)/early.rpt)) \
	    'BEGIN { shift = early - real; printf "replica_* clock-out: real %+.3f ns, early %+.3f ns, shift %+.3f ns\n", real, early, shift; \
	             exit !(real != "" && shift > 0.45 && shift < 0.60) }'
	grep -q '^VIEW FAIL: missing .*/parasitics/slow_1p08V_125C.spef' $(VIEW_NEGATIVE_DIR)/missing.log
	grep -q '^VIEW FAIL: missing VIEW_TOLERANCE_NS' $(VIEW_NEGATIVE_DIR)/tolerance.log
	@echo "view compare negative: every bad input failed the check"
