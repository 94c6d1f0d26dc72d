# -----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels
# -----------------------------------------------------------------------------

HANDOFF_DIR     := build/handoff
HANDOFF_WORK    := build/handoff_work
HANDOFF_FLOW    := flow/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift bist
# Parasitics, and so constraints, are handed off at the two sign-off corners.
HANDOFF_SDC_CORNERS := slow fast
# Both speed grades share the layout and its views. The constraints and the
# flat timing come once per grade: the 133 MHz files keep their names, and
# those of 150 MHz carry _150 after the level's name (tlc_150_func_slow.sdc)
# or sit in timing_150.
HANDOFF_GRADES      := 133 150
handoff_suffix       = $(if $(filter 133,$(1)),,_$(1))

HANDOFF_EXTRACTION_slow := slow_1p08V_125C
HANDOFF_EXTRACTION_typ  := typ_1p20V_25C
HANDOFF_EXTRACTION_fast := fast_1p32V_m40C

# =============================================================================
# Inputs, as the last build left them
# =============================================================================
HANDOFF_TOP_DB            := build/tlc/8_eco.odb
HANDOFF_TOP_GDS           := build/tlc/tlc.gds
HANDOFF_TOP_SCAN          := build/tlc/scan_chains.rpt
HANDOFF_TOP_SIGNOFF       := build/signoff/tlc
HANDOFF_TOP_SIGNOFF_150   := build/signoff/tlc-150
HANDOFF_SLICE_DB          := build/tlc_slice/route.odb
HANDOFF_SLICE_GDS         := build/tlc_slice/tlc_slice.gds
HANDOFF_SLICE_SCAN        := build/tlc_slice/scan_chains.rpt
HANDOFF_SLICE_VIEWS       := build/tlc_slice/views
HANDOFF_SLICE_SIGNOFF     := build/signoff/tlc_slice
HANDOFF_SLICE_SIGNOFF_150 := build/signoff/tlc_slice-150

# Sign-off folder of a level (TOP or SLICE) at a grade
handoff_signoff = $(HANDOFF_$(1)_SIGNOFF$(call handoff_suffix,$(2)))

HANDOFF_INPUTS := $(HANDOFF_TOP_DB) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_SCAN) $(HANDOFF_TOP_SIGNOFF)/layout/final.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef) \
    $(HANDOFF_SLICE_DB) $(HANDOFF_SLICE_GDS) $(HANDOFF_SLICE_SCAN) $(HANDOFF_SLICE_SIGNOFF)/layout/final.v \
    $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SLICE_SIGNOFF)/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef) \
    $(HANDOFF_SLICE_VIEWS)/tlc_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/tlc_slice_$(corner).lib) \
    $(foreach grade,$(filter-out 133,$(HANDOFF_GRADES)),$(foreach level,TOP SLICE, \
        $(call handoff_signoff,$(level),$(grade))/layout/final.v \
        $(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_signoff,$(level),$(grade))/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef))) \
    $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES), \
        constraints/tlc/tlc_$(mode)$(call handoff_suffix,$(grade)).sdc constraints/tlc_slice/$(mode)$(call handoff_suffix,$(grade)).sdc))

# Views made from another view or layout must be as new as it, and the
# sign-off netlists of every grade must be those of the routed databases.
HANDOFF_BUILD_RULES := \
    $(foreach grade,$(HANDOFF_GRADES), \
        same:$(call handoff_signoff,TOP,$(grade))/layout/final.v:build/tlc/8_eco.v \
        same:$(call handoff_signoff,SLICE,$(grade))/layout/final.v:build/tlc_slice/route.final.v) \
    after:$(HANDOFF_SLICE_GDS):$(HANDOFF_SLICE_DB) \
    $(foreach view,tlc_slice.lef $(foreach corner,$(HANDOFF_CORNERS),tlc_slice_$(corner).lib), \
        after:$(HANDOFF_SLICE_VIEWS)/$(view):$(HANDOFF_SLICE_DB)) \
    after:$(HANDOFF_TOP_DB):$(HANDOFF_SLICE_VIEWS)/tlc_slice.lef \
    after:$(HANDOFF_TOP_GDS):$(HANDOFF_TOP_DB) \
    after:$(HANDOFF_TOP_GDS):$(HANDOFF_SLICE_GDS)

# =============================================================================
# Product
# =============================================================================
HANDOFF_SDCS := $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
    $(HANDOFF_DIR)/tlc/tlc$(call handoff_suffix,$(grade))_$(mode)_$(corner).sdc \
    $(HANDOFF_DIR)/tlc_slice/tlc_slice$(call handoff_suffix,$(grade))_$(mode)_$(corner).sdc)))

# Views taken as they are: destination=source
HANDOFF_COPIES := \
    tlc/tlc.gds=$(HANDOFF_TOP_GDS) \
    tlc/tlc.v=$(HANDOFF_TOP_SIGNOFF)/layout/final.v \
    $(foreach corner,$(HANDOFF_SDC_CORNERS),tlc/tlc_$(corner).spef=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef) \
    tlc_slice/tlc_slice.gds=$(HANDOFF_SLICE_GDS) \
    tlc_slice/tlc_slice.lef=$(HANDOFF_SLICE_VIEWS)/tlc_slice.lef \
    $(foreach corner,$(HANDOFF_CORNERS),tlc_slice/tlc_slice_$(corner).lib=$(HANDOFF_SLICE_VIEWS)/tlc_slice_$(corner).lib) \
    tlc_slice/tlc_slice.v=$(HANDOFF_SLICE_SIGNOFF)/layout/final.v \
    $(foreach corner,$(HANDOFF_SDC_CORNERS),tlc_slice/tlc_slice_$(corner).spef=$(HANDOFF_SLICE_SIGNOFF)/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef)

HANDOFF_COPIED   := $(foreach pair,$(HANDOFF_COPIES),$(HANDOFF_DIR)/$(firstword $(subst =, ,$(pair))))
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tlc/tlc_$(corner).lib)
HANDOFF_TIMING   := $(foreach grade,$(HANDOFF_GRADES),$(addprefix $(HANDOFF_DIR)/timing$(call handoff_suffix,$(grade))/, \
                        summary.rst $(addsuffix .rpt,$(FLAT_RUNS))))
HANDOFF_PRODUCT  := $(HANDOFF_COPIED) $(HANDOFF_TOP_LIBS) $(HANDOFF_DIR)/tlc/tlc.lef $(HANDOFF_DIR)/tlc/tlc_lef.rpt \
                    $(HANDOFF_SDCS) $(HANDOFF_TIMING) $(HANDOFF_DIR)/scan_chains.rst

.PHONY: handoff handoff-inputs handoff-views handoff-sdc handoff-timing $(addprefix handoff-timing-,$(HANDOFF_GRADES)) \
        handoff-scan handoff-negative

# The product is made again whole, one step after the other, so that no file
# of an earlier layout stays behind, not even when the inputs are refused.
handoff:
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-inputs
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory handoff-timing
	$(MAKE) --no-print-directory handoff-scan
	sh $(HANDOFF_FLOW)/manifest.sh $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_DIR) $(HANDOFF_PRODUCT)

# Nothing upstream is rebuilt: a missing input, or one left from an earlier
# build, stops the hand-off.
handoff-inputs:
	@missing=0; for input in $(HANDOFF_INPUTS); do \
	    [ -s $$input ] || { echo "handoff: missing $$input"; missing=1; }; \
	done; exit $$missing
	sh $(HANDOFF_FLOW)/check_build.sh $(HANDOFF_BUILD_RULES)

# =============================================================================
# Views
# =============================================================================
define handoff_copy
$(HANDOFF_DIR)/$(firstword $(subst =, ,$(1))): FORCE
	@mkdir -p $$(@D)
	cp $(lastword $(subst =, ,$(1))) $$@
endef
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(pair))))

# Timing view of the top at one corner, from an SDC without drivers
$(HANDOFF_DIR)/tlc/tlc_%.lib: FORCE
	@mkdir -p $(HANDOFF_WORK)/views $(@D)
	SDC_NO_DRIVERS=1 VIEW_CORNER=$* VIEW_DIR=$(HANDOFF_WORK)/views VIEW_DB=$(HANDOFF_TOP_DB) \
	    VIEW_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_EXTRACTION_$*).spef \
	    VIEW_SDC=constraints/tlc/tlc_func.sdc VIEW_LIBS=$(HANDOFF_SLICE_VIEWS)/tlc_slice_$*.lib \
	    $(call PNR,$(HANDOFF_FLOW)/top_views.tcl,$(HANDOFF_WORK)/views/$*.log)
	$(PNR_LOG_CHECK) $(HANDOFF_WORK)/views/$*.log
	cp $(HANDOFF_WORK)/views/tlc_$*.lib $@

# The abstract comes with the slow session, and is checked against the
# database before it is handed off with the check's report.
$(HANDOFF_DIR)/tlc/tlc.lef: $(HANDOFF_DIR)/tlc/tlc_slow.lib
	LEF_FILE=$(HANDOFF_WORK)/views/tlc.lef LEF_DB=$(HANDOFF_TOP_DB) LEF_REPORT=$(HANDOFF_WORK)/views/tlc_lef.rpt \
	    $(call PNR,$(HANDOFF_FLOW)/check_lef.tcl,$(HANDOFF_WORK)/views/check_lef.log)
	@grep -h "LEF PASS" $(HANDOFF_WORK)/views/check_lef.log
	cp $(HANDOFF_WORK)/views/tlc.lef $(HANDOFF_WORK)/views/tlc_lef.rpt $(HANDOFF_DIR)/tlc/

handoff-views: $(HANDOFF_COPIED) $(HANDOFF_TOP_LIBS) $(HANDOFF_DIR)/tlc/tlc.lef
	tclsh $(HANDOFF_FLOW)/check_libs.tcl $(HANDOFF_TOP_LIBS)
	tclsh $(HANDOFF_FLOW)/check_libs.tcl $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tlc_slice/tlc_slice_$(corner).lib)

# =============================================================================
# Constraints that stand alone
# =============================================================================
# handoff_sdc LEVEL GRADE MODE CORNER SOURCE LIBS: written from the final
# timing session of the grade, then read in a fresh one that must time the same
handoff_work_name = $(1)$(call handoff_suffix,$(2))_$(3)_$(4)

define handoff_sdc
@mkdir -p $(HANDOFF_WORK)/sdc $(@D)
SDC_STEP=write SDC_LEVEL=$(1) SDC_CORNER=$(4) SDC_SOURCE=$(5) SDC_LIBS="$(6)" \
    SDC_NETLIST=$(call handoff_signoff,$(if $(filter tlc,$(1)),TOP,SLICE),$(2))/layout/final.v \
    SDC_SPEF=$(call handoff_signoff,$(if $(filter tlc,$(1)),TOP,SLICE),$(2))/parasitics/$(HANDOFF_EXTRACTION_$(4)).spef \
    SDC_HANDOFF=$(HANDOFF_WORK)/sdc/$(call handoff_work_name,$(1),$(2),$(3),$(4)).sdc \
    SDC_REFERENCE=$(HANDOFF_WORK)/sdc/$(call handoff_work_name,$(1),$(2),$(3),$(4)).values \
    $(call PNR,$(HANDOFF_FLOW)/standalone_sdc.tcl,$(HANDOFF_WORK)/sdc/$(call handoff_work_name,$(1),$(2),$(3),$(4)).write.log)
$(PNR_LOG_CHECK) $(HANDOFF_WORK)/sdc/$(call handoff_work_name,$(1),$(2),$(3),$(4)).write.log
$(call handoff_sdc_check,$(1),$(2),$(3),$(4),$(6),$(HANDOFF_WORK)/sdc/$(call handoff_work_name,$(1),$(2),$(3),$(4)).sdc,$(HANDOFF_WORK)/sdc/$(call handoff_work_name,$(1),$(2),$(3),$(4)).check.log)
$(PNR_LOG_CHECK) $(HANDOFF_WORK)/sdc/$(call handoff_work_name,$(1),$(2),$(3),$(4)).check.log
@grep -h "SDC PASS" $(HANDOFF_WORK)/sdc/$(call handoff_work_name,$(1),$(2),$(3),$(4)).check.log
cp $(HANDOFF_WORK)/sdc/$(call handoff_work_name,$(1),$(2),$(3),$(4)).sdc $@
endef

# handoff_sdc_check LEVEL GRADE MODE CORNER LIBS SDC LOG
handoff_sdc_check = SDC_STEP=check SDC_LEVEL=$(1) SDC_CORNER=$(4) SDC_LIBS="$(5)" \
    SDC_NETLIST=$(call handoff_signoff,$(if $(filter tlc,$(1)),TOP,SLICE),$(2))/layout/final.v \
    SDC_SPEF=$(call handoff_signoff,$(if $(filter tlc,$(1)),TOP,SLICE),$(2))/parasitics/$(HANDOFF_EXTRACTION_$(4)).spef \
    SDC_HANDOFF=$(6) SDC_REFERENCE=$(HANDOFF_WORK)/sdc/$(call handoff_work_name,$(1),$(2),$(3),$(4)).values \
    $(call PNR,$(HANDOFF_FLOW)/standalone_sdc.tcl,$(7))

# A stem is MODE_CORNER at 133 MHz and GRADE_MODE_CORNER at another grade.
handoff_grade  = $(or $(filter-out $(HANDOFF_MODES) $(HANDOFF_CORNERS),$(subst _, ,$(1))),133)
handoff_mode   = $(filter $(HANDOFF_MODES),$(subst _, ,$(1)))
handoff_corner = $(filter $(HANDOFF_CORNERS),$(subst _, ,$(1)))

$(HANDOFF_DIR)/tlc/tlc_%.sdc: FORCE
	$(call handoff_sdc,tlc,$(call handoff_grade,$*),$(call handoff_mode,$*),$(call handoff_corner,$*),constraints/tlc/tlc_$(call handoff_mode,$*)$(call handoff_suffix,$(call handoff_grade,$*)).sdc,$(HANDOFF_SLICE_VIEWS)/tlc_slice_$(call handoff_corner,$*).lib)

$(HANDOFF_DIR)/tlc_slice/tlc_slice_%.sdc: FORCE
	$(call handoff_sdc,tlc_slice,$(call handoff_grade,$*),$(call handoff_mode,$*),$(call handoff_corner,$*),constraints/tlc_slice/$(call handoff_mode,$*)$(call handoff_suffix,$(call handoff_grade,$*)).sdc,)

handoff-sdc: $(HANDOFF_SDCS)

# =============================================================================
# Flat timing of both levels
# =============================================================================
# A slack that misses is handed over in the reports and the summary, as the
# pending list gives it; a report that is missing or unread still fails.
HANDOFF_FLAT_DIR := build/flat

# handoff_timing GRADE: flat runs in build/flat or build/flat_GRADE
define handoff_timing
handoff-timing-$(1):
	$$(MAKE) --no-print-directory flat-timing GRADE=$(1) FLAT_DIR=$(HANDOFF_FLAT_DIR)$(call handoff_suffix,$(1)) \
	    FLAT_TOP_DIR=$(call handoff_signoff,TOP,$(1)) FLAT_SLICE_DIR=$(call handoff_signoff,SLICE,$(1)) \
	    || echo "handoff: flat timing misses at $(1) MHz, see timing$(call handoff_suffix,$(1))/summary.rst"
	@mkdir -p $(HANDOFF_DIR)/timing$(call handoff_suffix,$(1))
	cp $(foreach run,$(FLAT_RUNS),$(HANDOFF_FLAT_DIR)$(call handoff_suffix,$(1))/$(run).rpt) $(HANDOFF_DIR)/timing$(call handoff_suffix,$(1))/
	tclsh $(HANDOFF_FLOW)/timing_summary.tcl $(HANDOFF_DIR)/timing$(call handoff_suffix,$(1))/summary.rst $(1) \
	    $(foreach run,$(FLAT_RUNS),$(HANDOFF_DIR)/timing$(call handoff_suffix,$(1))/$(run).rpt)
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_timing,$(grade))))

handoff-timing: $(addprefix handoff-timing-,$(HANDOFF_GRADES))

# =============================================================================
# Scan chains
# =============================================================================
handoff-scan:
	@mkdir -p $(HANDOFF_WORK)/scan $(HANDOFF_DIR)
	SCAN_STEP=partition SCAN_DB=$(HANDOFF_SLICE_DB) SCAN_REPORT=$(HANDOFF_SLICE_SCAN) \
	    SCAN_DATA=$(HANDOFF_WORK)/scan/tlc_slice.chains \
	    $(call PNR,$(HANDOFF_FLOW)/scan_chains.tcl,$(HANDOFF_WORK)/scan/partition.log)
	SCAN_STEP=top SCAN_DB=$(HANDOFF_TOP_DB) SCAN_REPORT=$(HANDOFF_TOP_SCAN) \
	    SCAN_DATA=$(HANDOFF_WORK)/scan/tlc_slice.chains SCAN_CLOCKS=constraints/tlc/scan_chains.tcl \
	    SCAN_RST=$(HANDOFF_WORK)/scan/scan_chains.rst \
	    $(call PNR,$(HANDOFF_FLOW)/scan_chains.tcl,$(HANDOFF_WORK)/scan/top.log)
	@grep -h "SCAN PASS" $(HANDOFF_WORK)/scan/partition.log $(HANDOFF_WORK)/scan/top.log
	cp $(HANDOFF_WORK)/scan/scan_chains.rst doc/scan_chains.rst
	cp $(HANDOFF_WORK)/scan/scan_chains.rst $(HANDOFF_DIR)/scan_chains.rst

# =============================================================================
# Each check must fail on a bad input
# =============================================================================
# They take their bad inputs from the files of the last 'make handoff'.
HANDOFF_BAD := $(HANDOFF_WORK)/negative

handoff-negative:
	@mkdir -p $(HANDOFF_BAD)
	! $(MAKE) --no-print-directory handoff-inputs HANDOFF_INPUTS=$(HANDOFF_BAD)/absent.odb
	printf 'module m (a, y);\n buf b1 (.A(a), .X(y));\nendmodule\n' > $(HANDOFF_BAD)/netlist.v
	printf 'module m (y, a);\n buf b1 (.X(y),\n .A(a));\nendmodule\n' > $(HANDOFF_BAD)/same.v
	sed 's/b1/b2/' $(HANDOFF_BAD)/netlist.v > $(HANDOFF_BAD)/other.v
	touch -d '1 hour ago' $(HANDOFF_BAD)/same.v
	sh $(HANDOFF_FLOW)/check_build.sh same:$(HANDOFF_BAD)/netlist.v:$(HANDOFF_BAD)/same.v \
	    after:$(HANDOFF_BAD)/netlist.v:$(HANDOFF_BAD)/same.v
	! sh $(HANDOFF_FLOW)/check_build.sh same:$(HANDOFF_BAD)/netlist.v:$(HANDOFF_BAD)/other.v
	! sh $(HANDOFF_FLOW)/check_build.sh after:$(HANDOFF_BAD)/same.v:$(HANDOFF_BAD)/netlist.v
	sed '0,/^set_clock_uncertainty -setup/{/^set_clock_uncertainty -setup/d}' \
	    $(HANDOFF_WORK)/sdc/tlc_slice_func_slow.sdc > $(HANDOFF_BAD)/dropped_line.sdc
	! ( $(call handoff_sdc_check,tlc_slice,133,func,slow,,$(HANDOFF_BAD)/dropped_line.sdc,$(HANDOFF_BAD)/dropped_line.log) )
	@grep -h "SDC FAIL" $(HANDOFF_BAD)/dropped_line.log
	{ cat $(HANDOFF_WORK)/sdc/tlc_func_slow.sdc; echo "source /opt/signoff/sdc.tcl"; } > $(HANDOFF_BAD)/sourced.sdc
	! ( $(call handoff_sdc_check,tlc,133,func,slow,$(HANDOFF_SLICE_VIEWS)/tlc_slice_slow.lib,$(HANDOFF_BAD)/sourced.sdc,$(HANDOFF_BAD)/sourced.log) )
	@grep -h "SDC FAIL" $(HANDOFF_BAD)/sourced.log
	awk '/^  PIN VDD/ { supply = 1 } supply && /RECT/ && dropped < 3 { dropped++; next } { print }' \
	    $(HANDOFF_WORK)/views/tlc.lef > $(HANDOFF_BAD)/supply.lef
	! ( LEF_FILE=$(HANDOFF_BAD)/supply.lef LEF_DB=$(HANDOFF_TOP_DB) LEF_REPORT=$(HANDOFF_BAD)/supply_lef.rpt \
	    $(call PNR,$(HANDOFF_FLOW)/check_lef.tcl,$(HANDOFF_BAD)/supply_lef.log) )
	@grep -h "LEF FAIL" $(HANDOFF_BAD)/supply_lef.log
	! ( VIEW_CORNER=slow VIEW_DIR=$(HANDOFF_BAD) VIEW_DB=$(HANDOFF_TOP_DB) \
	    VIEW_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_EXTRACTION_slow).spef \
	    VIEW_SDC=constraints/tlc/tlc_func.sdc VIEW_LIBS=$(HANDOFF_SLICE_VIEWS)/tlc_slice_slow.lib \
	    $(call PNR,$(HANDOFF_FLOW)/top_views.tcl,$(HANDOFF_BAD)/drivers.log) )
	@grep -h "VIEW FAIL" $(HANDOFF_BAD)/drivers.log
	sed 's/nom_voltage : 1.08;/nom_voltage : 1.32;/' $(HANDOFF_DIR)/tlc/tlc_slow.lib > $(HANDOFF_BAD)/tlc_fast.lib
	! tclsh $(HANDOFF_FLOW)/check_libs.tcl $(HANDOFF_DIR)/tlc/tlc_slow.lib $(HANDOFF_DIR)/tlc/tlc_typ.lib $(HANDOFF_BAD)/tlc_fast.lib
	grep -v '^hold_tns_ns' $(HANDOFF_DIR)/timing/func_slow.rpt > $(HANDOFF_BAD)/func_slow.rpt
	! tclsh $(HANDOFF_FLOW)/timing_summary.tcl $(HANDOFF_BAD)/summary.rst 133 $(HANDOFF_BAD)/func_slow.rpt
	! tclsh $(HANDOFF_FLOW)/timing_summary.tcl $(HANDOFF_BAD)/summary.rst 150 $(HANDOFF_DIR)/timing/func_slow.rpt
	sed 's/^\(chain 28 .*\) 79$$/\1 80/' $(HANDOFF_TOP_SCAN) > $(HANDOFF_BAD)/scan_chains.rpt
	! ( SCAN_STEP=top SCAN_DB=$(HANDOFF_TOP_DB) SCAN_REPORT=$(HANDOFF_BAD)/scan_chains.rpt \
	    SCAN_DATA=$(HANDOFF_WORK)/scan/tlc_slice.chains SCAN_CLOCKS=constraints/tlc/scan_chains.tcl \
	    SCAN_RST=$(HANDOFF_BAD)/scan_chains.rst \
	    $(call PNR,$(HANDOFF_FLOW)/scan_chains.tcl,$(HANDOFF_BAD)/scan.log) )
	@grep -h "SCAN FAIL" $(HANDOFF_BAD)/scan.log
	@echo "handoff negative cases: every check failed as it must"
