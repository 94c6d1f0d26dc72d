# -----------------------------------------------------------------------------
# Makefile : anabranch-tlc build flow
# -----------------------------------------------------------------------------

include tools/tools.mk

# Speed grade of the sign-off and the own checks: 133 (133.33 MHz, the
# default) or 150. Each grade has its own mode files and sign-off output.
GRADE          ?= 133
GRADE_SUFFIX   := $(if $(filter 133,$(GRADE)),,_$(GRADE))
SIGNOFF_SUFFIX := $(if $(filter 133,$(GRADE)),,-$(GRADE))
include eco/eco.mk
-include flow/tlc/tlc.mk
include tests/sim/sim.mk
include tests/scan/scan.mk
include tests/flat/flat.mk
include tests/clock/clock.mk
include tests/views/views.mk

.PHONY: FORCE synth-slice floorplan-slice place-slice detail-slice clock-slice groute-slice route-slice gds-slice check-floorplan-slice equiv-slice views-slice clean-slice \
        check-spares-slice check-utilization-slice check-macro-slack-slice check-macro-slack-negative-slice check-scan-routed-slice check-ir-slice check-routed-slice signoff-slice image-slice
.DELETE_ON_ERROR:

# ===== tlc_slice =====
SLICE_TOP     := tlc_slice
SLICE_MACROS  := RM_IHPSG13_2P_256x32_c2_bm_bist
SLICE_DIR     := build/tlc_slice
SLICE_FLOW    := flow/tlc_slice
SLICE_SDC     := constraints/tlc_slice/func_150.sdc
SLICE_SDCS    := $(wildcard constraints/tlc_slice/*.sdc) constraints/grades.tcl
FLOW_LIB      := $(wildcard flow/lib/*.tcl)

# The partition's RTL is the design description's file list where there is
# one, else every unit but the top's.
ifneq ($(wildcard designs/tlc_slice.json),)
SLICE_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tlc_slice.json"))["files"]))')
else
SLICE_SOURCES ?= $(filter-out rtl/tlc.v,$(wildcard rtl/*.v))
endif

SLICE_ENV = BUILD_DIR=$(SLICE_DIR) THREADS=$(THREADS) SDC=$(SLICE_SDC)

$(SLICE_DIR)/files.txt: FORCE
	@mkdir -p $(SLICE_DIR)
	@printf '%s\n' $(SLICE_SOURCES) | cmp -s - $@ || printf '%s\n' $(SLICE_SOURCES) > $@

# Synthesis
# The late derate leaves room for the wires and fan-out that synthesis does
# not see (specification, section 18.3); the settings are an input of the
# stage like the sources.
SLICE_SYNTH_SETTINGS := SYNTH_LATE_DERATE=1.10 SYNTH_EFFORT=high

$(SLICE_DIR)/synth_settings.txt: FORCE
	@mkdir -p $(SLICE_DIR)
	@printf '%s\n' $(SLICE_SYNTH_SETTINGS) | cmp -s - $@ || printf '%s\n' $(SLICE_SYNTH_SETTINGS) > $@

$(SLICE_DIR)/synth.stamp: $(SLICE_DIR)/files.txt $(SLICE_DIR)/synth_settings.txt FORCE
	@flow/lib/stamp.sh $@ $(SLICE_DIR)/files.txt $(SLICE_DIR)/synth_settings.txt $(SLICE_SOURCES) tools/synth.tcl $(SLICE_SDCS)

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/synth.stamp
	rm -rf $(SLICE_DIR)/stages
	$(SLICE_SYNTH_SETTINGS) $(call SYNTH,tlc_slice,$(SLICE_DIR)/files.txt,$(SLICE_SDC),$(SLICE_DIR)) > $(SLICE_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(SLICE_DIR)/synth.log)

synth-slice: $(SLICE_DIR)/synth.v

# Floorplan: outline, macros, keep-outs, pins, scan flops, power grid
$(SLICE_DIR)/floorplan.stamp: $(SLICE_DIR)/synth.v FORCE
	@flow/lib/stamp.sh $@ $(SLICE_DIR)/synth.v $(FLOW_LIB) $(SLICE_SDCS) \
	    $(addprefix $(SLICE_FLOW)/,settings.tcl setup.tcl floorplan.tcl pdn.tcl)

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.stamp
	$(SLICE_ENV) NETLIST=$(SLICE_DIR)/synth.v $(call PNR,$(SLICE_FLOW)/floorplan.tcl,$(SLICE_DIR)/floorplan.log)
	$(PNR_LOG_CHECK) $(SLICE_DIR)/floorplan.log

floorplan-slice: $(SLICE_DIR)/floorplan.odb

# Global placement and scan stitching
$(SLICE_DIR)/global.stamp: $(SLICE_DIR)/floorplan.odb FORCE
	@flow/lib/stamp.sh $@ $(SLICE_DIR)/floorplan.odb $(FLOW_LIB) $(SLICE_SDCS) \
	    $(addprefix $(SLICE_FLOW)/,settings.tcl setup.tcl place.tcl)

$(SLICE_DIR)/global.odb: $(SLICE_DIR)/global.stamp
	$(SLICE_ENV) $(call PNR,$(SLICE_FLOW)/place.tcl,$(SLICE_DIR)/global.log)
	$(PNR_LOG_CHECK) $(SLICE_DIR)/global.log

place-slice: $(SLICE_DIR)/global.odb

# Repair and detailed placement
$(SLICE_DIR)/placed.stamp: $(SLICE_DIR)/global.odb FORCE
	@flow/lib/stamp.sh $@ $(SLICE_DIR)/global.odb $(FLOW_LIB) $(SLICE_SDCS) \
	    $(addprefix $(SLICE_FLOW)/,settings.tcl setup.tcl detail.tcl)

$(SLICE_DIR)/placed.odb: $(SLICE_DIR)/placed.stamp
	$(SLICE_ENV) $(call PNR,$(SLICE_FLOW)/detail.tcl,$(SLICE_DIR)/placed.log)
	$(PNR_LOG_CHECK) $(SLICE_DIR)/placed.log

detail-slice: $(SLICE_DIR)/placed.odb

# Clock tree, outside CI for now
$(SLICE_DIR)/clock.stamp: $(SLICE_DIR)/placed.odb FORCE
	@flow/lib/stamp.sh $@ $(SLICE_DIR)/placed.odb $(FLOW_LIB) $(SLICE_SDCS) tools/pnr_hooks.tcl \
	    $(addprefix $(SLICE_FLOW)/,settings.tcl setup.tcl checks.tcl clock.tcl)

$(SLICE_DIR)/clock.odb: $(SLICE_DIR)/clock.stamp
	$(SLICE_ENV) $(call PNR,$(SLICE_FLOW)/clock.tcl,$(SLICE_DIR)/clock.log)
	$(PNR_LOG_CHECK) $(SLICE_DIR)/clock.log

clock-slice: $(SLICE_DIR)/clock.odb

# Global route, repair on its wires and antenna diodes
$(SLICE_DIR)/groute.stamp: $(SLICE_DIR)/clock.odb FORCE
	@flow/lib/stamp.sh $@ $(SLICE_DIR)/clock.odb $(FLOW_LIB) $(SLICE_SDCS) \
	    $(addprefix $(SLICE_FLOW)/,settings.tcl setup.tcl groute.tcl)

$(SLICE_DIR)/groute.odb: $(SLICE_DIR)/groute.stamp
	$(SLICE_ENV) $(call PNR,$(SLICE_FLOW)/groute.tcl,$(SLICE_DIR)/groute.log)
	$(PNR_LOG_CHECK) $(SLICE_DIR)/groute.log

groute-slice: $(SLICE_DIR)/groute.odb

# Detailed route, fill, final netlist and extracted parasitics
$(SLICE_DIR)/route.stamp: $(SLICE_DIR)/groute.odb FORCE
	@flow/lib/stamp.sh $@ $(SLICE_DIR)/groute.odb $(FLOW_LIB) $(SLICE_SDCS) \
	    $(addprefix $(SLICE_FLOW)/,settings.tcl setup.tcl checks.tcl route.tcl)

$(SLICE_DIR)/route.odb: $(SLICE_DIR)/route.stamp
	$(SLICE_ENV) $(call PNR,$(SLICE_FLOW)/route.tcl,$(SLICE_DIR)/route.log)
	$(PNR_LOG_CHECK) $(SLICE_DIR)/route.log

route-slice: $(SLICE_DIR)/route.odb

# GDS: the routed DEF with the kit's cell and SRAM layouts
$(SLICE_DIR)/$(SLICE_TOP).gds: $(SLICE_DIR)/route.odb $(SLICE_FLOW)/gds.py
	klayout -zz -r $(SLICE_FLOW)/gds.py -rd layout_def=$(SLICE_DIR)/route.def -rd layout_gds=$@ \
	    -rd macros="$(SLICE_MACROS)" > $(SLICE_DIR)/gds.log 2>&1 || { tail -20 $(SLICE_DIR)/gds.log; exit 1; }

gds-slice: $(SLICE_DIR)/$(SLICE_TOP).gds

# Floorplan and scan targets, held against the legal placement
check-floorplan-slice: $(SLICE_DIR)/placed.odb
	DEF=$(SLICE_DIR)/placed.def SETTINGS=$(SLICE_FLOW)/settings.tcl \
	    openroad -no_init -no_splash -exit tests/floorplan/check_floorplan.tcl

# Layout picture of the routed partition for the documents
doc/images/tlc_slice.png: $(SLICE_DIR)/route.odb $(SLICE_FLOW)/image.tcl
	@mkdir -p doc/images
	DEF=$(SLICE_DIR)/route.def RESOLUTION=3.0 IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(SLICE_FLOW)/image.tcl > $(SLICE_DIR)/image.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/image.log; exit 1; }

image-slice: doc/images/tlc_slice.png

# Targets of the routed partition that sign-off does not measure
# The macro slack and the IR drop take the grade's mode file and sign-off
# report; the other checks read the layout alone, the same at every grade.
SLICE_IR_SHARE  := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/tlc_slice.limits.toml)
SLICE_REPORT    := build/signoff/tlc_slice$(SIGNOFF_SUFFIX)/report.json
SLICE_GRADE_SDC := constraints/tlc_slice/func$(GRADE_SUFFIX).sdc

check-utilization-slice: $(SLICE_DIR)/route.odb
	DEF=$(SLICE_DIR)/route.def SETTINGS=$(SLICE_FLOW)/settings.tcl \
	    openroad -no_init -no_splash -exit tests/layout/check_utilization.tcl

check-macro-slack-slice: $(SLICE_DIR)/route.odb
	DEF=$(SLICE_DIR)/route.def SPEF=$(SLICE_DIR)/route.spef SDC=$(SLICE_GRADE_SDC) MARGIN=0.300 \
	    SETTINGS=$(SLICE_FLOW)/settings.tcl openroad -no_init -no_splash -exit tests/layout/check_macro_slack.tcl

# The same check on the partition with one engine register's clear planted
# 6 ns late: it must fail
check-macro-slack-negative-slice: $(SLICE_DIR)/route.odb
	@DEF=$(SLICE_DIR)/route.def SPEF=$(SLICE_DIR)/route.spef SDC=$(SLICE_GRADE_SDC) MARGIN=0.300 \
	    SETTINGS=$(SLICE_FLOW)/settings.tcl EXTRA=tests/flat/late_clear.tcl \
	    openroad -no_init -no_splash -exit tests/layout/check_macro_slack.tcl > $(SLICE_DIR)/macro_slack_negative.log 2>&1 || true
	@grep -h "late clear\|macro slack check" $(SLICE_DIR)/macro_slack_negative.log
	@grep -q "macro slack check: FAIL" $(SLICE_DIR)/macro_slack_negative.log \
	    || { echo "macro slack negative: the late clear was not caught"; exit 1; }
	@echo "macro slack negative: the late clear was caught"

check-scan-routed-slice: $(SLICE_DIR)/route.odb
	DEF=$(SLICE_DIR)/route.def SETTINGS=$(SLICE_FLOW)/settings.tcl \
	    openroad -no_init -no_splash -exit tests/floorplan/check_floorplan.tcl

check-ir-slice:
	tclsh tests/layout/check_ir_share.tcl $(SLICE_REPORT) $(SLICE_DIR)/route.def $(SLICE_IR_SHARE)

# Spare groups: kinds, ties, open outputs and the distance to every engine
# register
check-spares-slice: $(SLICE_DIR)/route.odb
	DEF=$(SLICE_DIR)/route.def SETTINGS=$(SLICE_FLOW)/settings.tcl \
	    openroad -no_init -no_splash -exit tests/layout/check_spares.tcl

check-routed-slice: check-utilization-slice check-macro-slack-slice check-scan-routed-slice

# Whole sign-off of the partition at the grade, then its own checks
signoff-slice: gds-slice views-slice
	signoff run signoff/tlc_slice$(GRADE_SUFFIX).toml
	$(MAKE) check-routed-slice check-ir-slice

# The last netlist of the placement flow against the RTL
equiv-slice: $(SLICE_DIR)/placed.odb
	$(call EQUIV,tlc_slice,$(SLICE_DIR)/files.txt,$(SLICE_DIR)/placed.v,$(SLICE_DIR)/stages,$(SLICE_DIR)/equivalence) \
	    > $(SLICE_DIR)/equivalence.log 2>&1 || { tail -20 $(SLICE_DIR)/equivalence.log; exit 1; }
	@$(call EQUIV_SUMMARY,$(SLICE_DIR)/equivalence.log)

# Abstract and timing views for the top, one corner a session
SLICE_VIEWS := $(SLICE_DIR)/views/tlc_slice.lef $(foreach corner,slow typ fast,$(SLICE_DIR)/views/tlc_slice_$(corner).lib)

# The views are timed on sign-off's own extraction of the routed partition,
# the one that sign-off and flat timing read, at each corner's RC.
SLICE_RC := $(SLICE_DIR)/views/extraction

$(SLICE_RC)/parasitics/slow_1p08V_125C.spef: $(SLICE_DIR)/route.odb $(SLICE_DIR)/$(SLICE_TOP).gds
	@mkdir -p $(SLICE_DIR)/views
	signoff run signoff/tlc_slice.toml --only parasitics --out $(SLICE_RC) > $(SLICE_DIR)/views/extraction.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/views/extraction.log; exit 1; }

$(SLICE_DIR)/views.stamp: $(SLICE_DIR)/route.odb $(SLICE_RC)/parasitics/slow_1p08V_125C.spef FORCE
	@flow/lib/stamp.sh $@ $(SLICE_DIR)/route.odb $(wildcard $(SLICE_RC)/parasitics/*.spef) $(FLOW_LIB) $(SLICE_SDCS) \
	    $(addprefix $(SLICE_FLOW)/,settings.tcl setup.tcl views.tcl)

$(SLICE_DIR)/views/tlc_slice_%.lib: $(SLICE_DIR)/views.stamp
	@mkdir -p $(SLICE_DIR)/views
	$(SLICE_ENV) CORNERS=$* SDC_NO_DRIVERS=1 VIEW_PARASITICS=$(SLICE_RC)/parasitics \
	    $(call PNR,$(SLICE_FLOW)/views.tcl,$(SLICE_DIR)/views/$*.log)
	$(PNR_LOG_CHECK) $(SLICE_DIR)/views/$*.log

$(SLICE_DIR)/views/tlc_slice.lef: $(SLICE_DIR)/views/tlc_slice_slow.lib

views-slice: $(SLICE_VIEWS)

clean-slice:
	rm -rf $(SLICE_DIR)/*.stamp $(SLICE_DIR)/*.odb $(SLICE_DIR)/*.def $(SLICE_DIR)/*.v $(SLICE_DIR)/*.spef $(SLICE_DIR)/*.sdc \
	    $(SLICE_DIR)/*.gds $(SLICE_DIR)/stages $(SLICE_DIR)/views $(SLICE_DIR)/equivalence

# ===== continuous integration =====
.PHONY: ci
ci:
	bash tests/ci.sh

# ===== pictures for the documents (generated, committed) =====
KIT_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

doc/images/tlc_slice_placed.png: build/tlc_slice/placed.odb flow/lib/image.tcl
	@mkdir -p doc/images
	IMAGE_LEFS="$(KIT_LEFS)" IMAGE_DEF=build/tlc_slice/placed.def IMAGE_PNG=$@ IMAGE_RES=3 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/lib/image.tcl > build/tlc_slice/image_doc.log 2>&1 \
	    || { tail -20 build/tlc_slice/image_doc.log; exit 1; }

# Spare groups of the routed partition
doc/images/tlc_slice_spares.png: build/tlc_slice/route.odb flow/lib/image_spares.tcl
	@mkdir -p doc/images
	IMAGE_LEFS="$(KIT_LEFS)" IMAGE_DEF=build/tlc_slice/route.def IMAGE_PNG=$@ IMAGE_RES=3 IMAGE_CELLS='spare_*' \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/lib/image_spares.tcl \
	    > build/tlc_slice/image_spares.log 2>&1 || { tail -20 build/tlc_slice/image_spares.log; exit 1; }

doc-images: doc/images/tlc_slice_placed.png doc/images/tlc_placed.png doc/images/tlc_slice_spares.png doc/images/tlc_spares.png

# ===== sign-off of both levels, outside CI =====
.PHONY: signoff handoff
signoff:
	bash tests/signoff_all.sh

# ===== hand-off views =====
include flow/handoff/handoff.mk
