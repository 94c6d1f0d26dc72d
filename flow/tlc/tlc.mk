# -----------------------------------------------------------------------------
# tlc.mk : make rules of the top level
# -----------------------------------------------------------------------------

.PHONY: synth-top floorplan-top grid-top place-top detail-top clock-top eco-top image-top check-floorplan-top clean-top

TLC_DIR       := build/tlc
TLC_FLOW      := flow/tlc
TLC_SDC       := constraints/tlc/tlc_func_150.sdc
TLC_SDCS      := $(wildcard constraints/tlc/*.sdc constraints/tlc/*.tcl) constraints/grades.tcl

# Partition views from the partition flow
TLC_SLICE_LEF ?= build/tlc_slice/views/tlc_slice.lef
TLC_SLICE_LIB ?= build/tlc_slice/views/tlc_slice_slow.lib
TLC_SLICE_FAST_LIB ?= build/tlc_slice/views/tlc_slice_fast.lib

# Every RTL file: synthesis keeps tlc_slice as a black box, so the modules
# below it drop out and tlc_slice.v only gives the partition's ports.
TLC_SOURCES   ?= $(wildcard rtl/*.v)
TLC_NETLIST   ?= $(TLC_DIR)/synth.v

TLC_ENV = TLC_BUILD=$(TLC_DIR) TLC_NETLIST=$(TLC_NETLIST) TLC_SDC=$(TLC_SDC) \
          TLC_SLICE_LEF=$(TLC_SLICE_LEF) TLC_SLICE_LIB=$(TLC_SLICE_LIB) TLC_SLICE_FAST_LIB=$(TLC_SLICE_FAST_LIB)
TLC_SCRIPTS = $(addprefix $(TLC_FLOW)/,settings.tcl setup.tcl checks.tcl regions.tcl spine.tcl ties.tcl diodes.tcl) \
              $(wildcard flow/lib/*.tcl)

$(TLC_DIR)/files.txt: FORCE
	@mkdir -p $(TLC_DIR)
	@printf '%s\n' $(TLC_SOURCES) | cmp -s - $@ || printf '%s\n' $(TLC_SOURCES) > $@

# Synthesis, with the partition as a black box
# The late derate leaves room for the spine's wires, which synthesis does
# not see (specification, section 18.3); the settings are an input of the
# stage like the sources.
TLC_SYNTH_SETTINGS := SYNTH_BLACKBOXES=tlc_slice SYNTH_LATE_DERATE=1.10 SYNTH_EFFORT=high \
                      SYNTH_BUDGETS=constraints/tlc/synthesis_budgets.sdc

$(TLC_DIR)/synth_settings.txt: FORCE
	@mkdir -p $(TLC_DIR)
	@printf '%s\n' $(TLC_SYNTH_SETTINGS) | cmp -s - $@ || printf '%s\n' $(TLC_SYNTH_SETTINGS) > $@

$(TLC_DIR)/synth.stamp: $(TLC_DIR)/files.txt $(TLC_DIR)/synth_settings.txt FORCE
	@flow/lib/stamp.sh $@ $(TLC_DIR)/files.txt $(TLC_DIR)/synth_settings.txt $(TLC_SOURCES) tools/synth.tcl $(TLC_SDCS)

# The revision byte's tie cells stay, the open ones too.
TLC_SYNTH_KEEP := *u_revision*u_high *u_revision*u_low

$(TLC_DIR)/synth.v: $(TLC_DIR)/synth.stamp
	SYNTH_DONT_TOUCH='$(TLC_SYNTH_KEEP)' $(TLC_SYNTH_SETTINGS) $(call SYNTH,tlc,$(TLC_DIR)/files.txt,$(TLC_SDC),$(TLC_DIR)) > $(TLC_DIR)/synth.log 2>&1 \
	    || { tail -20 $(TLC_DIR)/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(TLC_DIR)/synth.log)

synth-top: $(TLC_DIR)/synth.v

# Floorplan: outline from the partitions, notch, pins and regions
$(TLC_DIR)/1_floorplan.stamp: $(TLC_NETLIST) $(TLC_SLICE_LEF) $(TLC_SLICE_LIB) $(TLC_SLICE_FAST_LIB) FORCE
	@flow/lib/stamp.sh $@ $(TLC_NETLIST) $(TLC_SLICE_LEF) $(TLC_SLICE_LIB) $(TLC_SLICE_FAST_LIB) $(TLC_SDCS) $(TLC_SCRIPTS) $(TLC_FLOW)/floorplan.tcl

$(TLC_DIR)/1_floorplan.odb: $(TLC_DIR)/1_floorplan.stamp
	$(TLC_ENV) $(call PNR,$(TLC_FLOW)/floorplan.tcl,$(TLC_DIR)/1_floorplan.log)
	$(PNR_LOG_CHECK) $(TLC_DIR)/1_floorplan.log

floorplan-top: $(TLC_DIR)/1_floorplan.odb

# Power grid on TopMetal1 and TopMetal2
$(TLC_DIR)/2_grid.stamp: $(TLC_DIR)/1_floorplan.odb FORCE
	@flow/lib/stamp.sh $@ $(TLC_DIR)/1_floorplan.odb $(TLC_SDCS) $(TLC_SCRIPTS) $(TLC_FLOW)/grid.tcl

$(TLC_DIR)/2_grid.odb: $(TLC_DIR)/2_grid.stamp
	$(TLC_ENV) $(call PNR,$(TLC_FLOW)/grid.tcl,$(TLC_DIR)/2_grid.log)
	$(PNR_LOG_CHECK) $(TLC_DIR)/2_grid.log

grid-top: $(TLC_DIR)/2_grid.odb

# Port buffers and global placement
$(TLC_DIR)/3_global.stamp: $(TLC_DIR)/2_grid.odb FORCE
	@flow/lib/stamp.sh $@ $(TLC_DIR)/2_grid.odb $(TLC_SDCS) $(TLC_SCRIPTS) $(TLC_FLOW)/global_place.tcl

$(TLC_DIR)/3_global.odb: $(TLC_DIR)/3_global.stamp
	$(TLC_ENV) $(call PNR,$(TLC_FLOW)/global_place.tcl,$(TLC_DIR)/3_global.log)
	$(PNR_LOG_CHECK) $(TLC_DIR)/3_global.log

place-top: $(TLC_DIR)/3_global.odb

# Repair and detailed placement
$(TLC_DIR)/4_detail.stamp: $(TLC_DIR)/3_global.odb FORCE
	@flow/lib/stamp.sh $@ $(TLC_DIR)/3_global.odb $(TLC_SDCS) $(TLC_SCRIPTS) $(TLC_FLOW)/detail_place.tcl

$(TLC_DIR)/4_detail.odb: $(TLC_DIR)/4_detail.stamp
	$(TLC_ENV) $(call PNR,$(TLC_FLOW)/detail_place.tcl,$(TLC_DIR)/4_detail.log)
	$(PNR_LOG_CHECK) $(TLC_DIR)/4_detail.log

detail-top: $(TLC_DIR)/4_detail.odb

# Layout picture of the placed top
$(TLC_DIR)/tlc_placed.png: $(TLC_DIR)/4_detail.odb $(TLC_FLOW)/image.tcl
	TLC_SLICE_LEF=$(TLC_SLICE_LEF) TLC_DEF=$(TLC_DIR)/4_detail.def TLC_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(TLC_FLOW)/image.tcl > $(TLC_DIR)/image.log 2>&1 \
	    || { tail -20 $(TLC_DIR)/image.log; exit 1; }

image-top: $(TLC_DIR)/tlc_placed.png

# Floorplan targets, held against the placed top
check-floorplan-top: $(TLC_DIR)/4_detail.odb
	TLC_SLICE_LEF=$(TLC_SLICE_LEF) TLC_DEF=$(TLC_DIR)/4_detail.def \
	    openroad -no_init -no_splash -exit tests/floorplan_top/check_floorplan.tcl

clean-top:
	rm -f $(TLC_DIR)/*.odb $(TLC_DIR)/*.def $(TLC_DIR)/*.log $(TLC_DIR)/*.rpt $(TLC_DIR)/*.png

# Clock trees and repair after them
$(TLC_DIR)/5_clock.stamp: $(TLC_DIR)/4_detail.odb FORCE
	@flow/lib/stamp.sh $@ $(TLC_DIR)/4_detail.odb $(TLC_SDCS) $(TLC_SCRIPTS) $(TLC_FLOW)/clock.tcl tools/pnr_hooks.tcl

$(TLC_DIR)/5_clock.odb: $(TLC_DIR)/5_clock.stamp
	$(TLC_ENV) $(call PNR,$(TLC_FLOW)/clock.tcl,$(TLC_DIR)/5_clock.log)
	$(PNR_LOG_CHECK) $(TLC_DIR)/5_clock.log

clock-top: $(TLC_DIR)/5_clock.odb

# Repair round on the clocked stage
eco-top: $(TLC_DIR)/5_clock.odb $(TLC_FLOW)/eco.tcl
	$(TLC_ENV) TLC_ECO_FROM=5_clock $(call PNR,$(TLC_FLOW)/eco.tcl,$(TLC_DIR)/5_clock_eco.log)
	$(PNR_LOG_CHECK) $(TLC_DIR)/5_clock_eco.log

# Small picture of the placed top for the documents (generated, committed)
doc/images/tlc_placed.png: $(TLC_DIR)/4_detail.odb $(TLC_FLOW)/image.tcl
	@mkdir -p doc/images
	TLC_SLICE_LEF=$(TLC_SLICE_LEF) TLC_DEF=$(TLC_DIR)/4_detail.def TLC_IMAGE=$@ TLC_IMAGE_RES=6 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(TLC_FLOW)/image.tcl > $(TLC_DIR)/image_doc.log 2>&1 \
	    || { tail -20 $(TLC_DIR)/image_doc.log; exit 1; }

doc-image-top: doc/images/tlc_placed.png

# Global route, repair on its wires and antenna diodes
$(TLC_DIR)/6_groute.stamp: $(TLC_DIR)/5_clock.odb FORCE
	@flow/lib/stamp.sh $@ $(TLC_DIR)/5_clock.odb $(TLC_SDCS) $(TLC_SCRIPTS) $(TLC_FLOW)/groute.tcl

$(TLC_DIR)/6_groute.odb: $(TLC_DIR)/6_groute.stamp
	$(TLC_ENV) $(call PNR,$(TLC_FLOW)/groute.tcl,$(TLC_DIR)/6_groute.log)
	$(PNR_LOG_CHECK) $(TLC_DIR)/6_groute.log

groute-top: $(TLC_DIR)/6_groute.odb

# Detailed route and fill
$(TLC_DIR)/7_route.stamp: $(TLC_DIR)/6_groute.odb FORCE
	@flow/lib/stamp.sh $@ $(TLC_DIR)/6_groute.odb $(TLC_SDCS) $(TLC_SCRIPTS) $(TLC_FLOW)/route.tcl $(TLC_FLOW)/route_steps.tcl tools/pnr_hooks.tcl

$(TLC_DIR)/7_route.odb: $(TLC_DIR)/7_route.stamp
	$(TLC_ENV) $(call PNR,$(TLC_FLOW)/route.tcl,$(TLC_DIR)/7_route.log)
	$(PNR_LOG_CHECK) $(TLC_DIR)/7_route.log

route-top: $(TLC_DIR)/7_route.odb

# ECO on the routed database: weak drivers on near-critical paths upsized
$(TLC_DIR)/8_eco.stamp: $(TLC_DIR)/7_route.odb FORCE
	@flow/lib/stamp.sh $@ $(TLC_DIR)/7_route.odb $(TLC_SDCS) $(TLC_SCRIPTS) $(TLC_FLOW)/eco_route.tcl $(TLC_FLOW)/route_steps.tcl $(TLC_FLOW)/eco_steps.tcl \
	    flow/lib/joints.tcl flow/lib/spef_parts.py

$(TLC_DIR)/8_eco.odb: $(TLC_DIR)/8_eco.stamp
	$(TLC_ENV) $(call PNR,$(TLC_FLOW)/eco_route.tcl,$(TLC_DIR)/8_eco.log)
	$(PNR_LOG_CHECK) $(TLC_DIR)/8_eco.log

eco-route-top: $(TLC_DIR)/8_eco.odb

# the last stage, which the GDS, the checks and sign-off take
TLC_FINAL := 8_eco

# GDS: the routed top with the kit's cells and the partition's layout, once
# the partition flow has written it
TLC_SLICE_GDS ?= $(wildcard build/tlc_slice/tlc_slice.gds)

$(TLC_DIR)/gds.stamp: $(TLC_DIR)/$(TLC_FINAL).odb $(TLC_SLICE_GDS) FORCE
	@flow/lib/stamp.sh $@ $(TLC_DIR)/$(TLC_FINAL).odb $(TLC_FLOW)/gds.py $(TLC_SLICE_GDS)

$(TLC_DIR)/tlc.gds: $(TLC_DIR)/gds.stamp
	klayout -zz -r $(TLC_FLOW)/gds.py -rd layout_def=$(TLC_DIR)/$(TLC_FINAL).def -rd layout_gds=$@ \
	    -rd partition_lef=$(TLC_SLICE_LEF) -rd partition_gds="$(TLC_SLICE_GDS)" > $(TLC_DIR)/gds.log 2>&1 \
	    || { tail -20 $(TLC_DIR)/gds.log; exit 1; }
	@tail -1 $(TLC_DIR)/gds.log

gds-top: $(TLC_DIR)/tlc.gds

# ===== Checks of the routed top that sign-off does not make =====
# The IR split reads both levels' sign-off reports of the grade; the other
# checks read the layout alone, the same at every grade.
TLC_REPORT       := build/signoff/tlc$(SIGNOFF_SUFFIX)/report.json
TLC_SLICE_REPORT := build/signoff/tlc_slice$(SIGNOFF_SUFFIX)/report.json
TLC_IR_LEVEL     := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/tlc.limits.toml)
TLC_IR_TOTAL     := 3.0

.PHONY: gds-top groute-top route-top eco-route-top doc-image-top doc-image-routed-top check-topmetal2-top check-channels-top check-ir-split-top check-routed-top check-negative-top check-spares-top check-spares-negative check-spare-capacity-top

# TopMetal2 lines wider than 5 um keep 5 um where they run side by side
check-topmetal2-top: $(TLC_DIR)/tlc.gds
	klayout -zz -r tests/floorplan_top/check_topmetal2.py -rd layout_gds=$<

# Plain channels and the rest of the floorplan, on the routed layout
check-channels-top: $(TLC_DIR)/$(TLC_FINAL).odb
	TLC_SLICE_LEF=$(TLC_SLICE_LEF) TLC_DEF=$(TLC_DIR)/$(TLC_FINAL).def \
	    openroad -no_init -no_splash -exit tests/floorplan_top/check_floorplan.tcl

# Static drop of both levels per rail, from their sign-off reports
check-ir-split-top:
	tclsh tests/floorplan_top/check_ir_split.tcl $(TLC_REPORT) $(TLC_DIR)/$(TLC_FINAL).def $(TLC_SLICE_REPORT) \
	    $(TLC_IR_LEVEL) $(TLC_IR_TOTAL)

check-routed-top: check-topmetal2-top check-channels-top check-ir-split-top

# Spare groups and their distance to every register of the top
check-spares-top: $(TLC_DIR)/$(TLC_FINAL).odb
	DEF=$(TLC_DIR)/$(TLC_FINAL).def SETTINGS=$(TLC_FLOW)/settings.tcl LEFS=$(TLC_SLICE_LEF) \
	    openroad -no_init -no_splash -exit tests/layout/check_spares.tcl

# Release 1.2's seed change (162 registers) run through the ECO stage's
# choice of spares on the routed top, and once with a reach of 40 um, where
# it must fail
check-spare-capacity-top: $(TLC_DIR)/$(TLC_FINAL).odb
	python3 tests/layout/check_spare_capacity.py $(TLC_DIR)/$(TLC_FINAL).def $(TLC_FLOW)/settings.tcl
	! python3 tests/layout/check_spare_capacity.py $(TLC_DIR)/$(TLC_FINAL).def $(TLC_FLOW)/settings.tcl 40 \
	    > $(TLC_DIR)/negative_capacity.log
	@echo "negative case: the capacity check failed with a 40 um reach, as it must"

# The spare check must fail where a group stands farther than the plan
# allows: here every bound is 60 um short.
check-spares-negative: $(TLC_DIR)/$(TLC_FINAL).odb
	! DEF=$(TLC_DIR)/$(TLC_FINAL).def SETTINGS=$(TLC_FLOW)/settings.tcl LEFS=$(TLC_SLICE_LEF) SPARE_ALLOWANCE=-60 \
	    openroad -no_init -no_splash -exit tests/layout/check_spares.tcl > $(TLC_DIR)/negative_spares.log 2>&1
	@grep -m3 '^FAIL' $(TLC_DIR)/negative_spares.log
	@echo "negative case: the spare check failed as it must"

# Each check must fail on a bad input.
check-negative-top:
	@mkdir -p $(TLC_DIR)/negative
	klayout -zz -r tests/floorplan_top/bad_topmetal2.py -rd layout_gds=$(TLC_DIR)/negative/topmetal2.gds
	! klayout -zz -r tests/floorplan_top/check_topmetal2.py -rd layout_gds=$(TLC_DIR)/negative/topmetal2.gds
	python3 tests/floorplan_top/bad_ir_report.py $(TLC_DIR)/$(TLC_FINAL).def $(TLC_DIR)/negative/top_ir.json $(TLC_DIR)/negative/partition_ir.json
	! tclsh tests/floorplan_top/check_ir_split.tcl $(TLC_DIR)/negative/top_ir.json $(TLC_DIR)/$(TLC_FINAL).def \
	    $(TLC_DIR)/negative/partition_ir.json $(TLC_IR_LEVEL) $(TLC_IR_TOTAL)
	@echo "negative cases: every check failed as it must"

# Small picture of the routed top for the documents (generated, committed)
doc/images/tlc_routed.png: $(TLC_DIR)/$(TLC_FINAL).odb $(TLC_FLOW)/image.tcl
	@mkdir -p doc/images
	TLC_SLICE_LEF=$(TLC_SLICE_LEF) TLC_DEF=$(TLC_DIR)/$(TLC_FINAL).def TLC_IMAGE=$@ TLC_IMAGE_RES=6 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(TLC_FLOW)/image.tcl > $(TLC_DIR)/image_routed.log 2>&1 \
	    || { tail -20 $(TLC_DIR)/image_routed.log; exit 1; }

doc-image-routed-top: doc/images/tlc_routed.png

# Spare groups of the routed top for the documents (generated, committed)
doc/images/tlc_spares.png: $(TLC_DIR)/$(TLC_FINAL).odb flow/lib/image_spares.tcl
	@mkdir -p doc/images
	IMAGE_LEFS="$(KIT_LEFS) $(TLC_SLICE_LEF)" IMAGE_DEF=$(TLC_DIR)/$(TLC_FINAL).def IMAGE_PNG=$@ IMAGE_RES=6 \
	    IMAGE_CELLS='spare_*' QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash -exit flow/lib/image_spares.tcl > $(TLC_DIR)/image_spares.log 2>&1 \
	    || { tail -20 $(TLC_DIR)/image_spares.log; exit 1; }

doc-image-spares-top: doc/images/tlc_spares.png

# ===== Metal-only ECO rehearsal on the routed top =====
# The patched RTL (eco/eco.mk) is synthesized as the top was; the ECO stage
# carries the change into the final database by spare cells and revision
# sources, in metal and via layers alone.
REHEARSAL_DIR     := build/tlc_rehearsal
REHEARSAL_SOURCES  = $(addprefix $(ECO_DIR)/,$(TLC_SOURCES))

.PHONY: synth-rehearsal eco-rehearsal eco-rehearsal-negative gds-rehearsal check-routed-rehearsal check-ir-split-rehearsal doc-image-rehearsal

$(REHEARSAL_DIR)/files.txt: $(ECO_DIR)/applied
	@mkdir -p $(REHEARSAL_DIR)
	@printf '%s\n' $(REHEARSAL_SOURCES) > $@

$(REHEARSAL_DIR)/synth.stamp: $(REHEARSAL_DIR)/files.txt $(TLC_DIR)/synth_settings.txt FORCE
	@flow/lib/stamp.sh $@ $(REHEARSAL_DIR)/files.txt $(TLC_DIR)/synth_settings.txt $(REHEARSAL_SOURCES) tools/synth.tcl $(TLC_SDCS)

$(REHEARSAL_DIR)/synth.v: $(REHEARSAL_DIR)/synth.stamp
	SYNTH_DONT_TOUCH='$(TLC_SYNTH_KEEP)' $(TLC_SYNTH_SETTINGS) \
	    $(call SYNTH,tlc,$(REHEARSAL_DIR)/files.txt,$(TLC_SDC),$(REHEARSAL_DIR)) > $(REHEARSAL_DIR)/synth.log 2>&1 \
	    || { tail -20 $(REHEARSAL_DIR)/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(REHEARSAL_DIR)/synth.log)

synth-rehearsal: $(REHEARSAL_DIR)/synth.v

# The ECO stage on the top's final routed database
REHEARSAL_ENV = TLC_BUILD=$(REHEARSAL_DIR) TLC_NETLIST=$(REHEARSAL_DIR)/synth.v TLC_START_NETLIST=$(TLC_NETLIST) TLC_SDC=$(TLC_SDC) \
                TLC_SLICE_LEF=$(TLC_SLICE_LEF) TLC_SLICE_LIB=$(TLC_SLICE_LIB) TLC_SLICE_FAST_LIB=$(TLC_SLICE_FAST_LIB)

$(REHEARSAL_DIR)/start.odb: $(TLC_DIR)/$(TLC_FINAL).odb
	@mkdir -p $(REHEARSAL_DIR)
	cp $< $@

$(REHEARSAL_DIR)/eco.stamp: $(REHEARSAL_DIR)/start.odb $(REHEARSAL_DIR)/synth.v FORCE
	@flow/lib/stamp.sh $@ $(REHEARSAL_DIR)/start.odb $(REHEARSAL_DIR)/synth.v $(TLC_NETLIST) $(TLC_SDCS) $(TLC_SCRIPTS) \
	    tools/pnr_hooks.tcl $(addprefix $(TLC_FLOW)/,eco_metal.tcl route_steps.tcl)

$(REHEARSAL_DIR)/eco.odb: $(REHEARSAL_DIR)/eco.stamp
	$(REHEARSAL_ENV) $(call PNR,$(TLC_FLOW)/eco_metal.tcl,$(REHEARSAL_DIR)/eco.log)
	$(PNR_LOG_CHECK) $(REHEARSAL_DIR)/eco.log

eco-rehearsal: $(REHEARSAL_DIR)/eco.odb

$(REHEARSAL_DIR)/gds.stamp: $(REHEARSAL_DIR)/eco.odb $(TLC_SLICE_GDS) FORCE
	@flow/lib/stamp.sh $@ $(REHEARSAL_DIR)/eco.odb $(TLC_FLOW)/gds.py $(TLC_SLICE_GDS)

$(REHEARSAL_DIR)/tlc.gds: $(REHEARSAL_DIR)/gds.stamp
	klayout -zz -r $(TLC_FLOW)/gds.py -rd layout_def=$(REHEARSAL_DIR)/eco.def -rd layout_gds=$@ \
	    -rd partition_lef=$(TLC_SLICE_LEF) -rd partition_gds="$(TLC_SLICE_GDS)" > $(REHEARSAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(REHEARSAL_DIR)/gds.log; exit 1; }
	@tail -1 $(REHEARSAL_DIR)/gds.log

gds-rehearsal: $(REHEARSAL_DIR)/tlc.gds

# The stage must stop where the spares lie out of reach: here 5 um.
eco-rehearsal-negative: $(REHEARSAL_DIR)/start.odb $(REHEARSAL_DIR)/synth.v
	@mkdir -p $(REHEARSAL_DIR)/negative
	ln -sfn ../start.odb $(REHEARSAL_DIR)/negative/start.odb
	! ECO_SPARE_REACH=5 $(subst TLC_BUILD=$(REHEARSAL_DIR),TLC_BUILD=$(REHEARSAL_DIR)/negative,$(REHEARSAL_ENV)) \
	    $(call PNR,$(TLC_FLOW)/eco_metal.tcl,$(REHEARSAL_DIR)/negative/eco.log)
	@grep -m1 'FLOW STOP' $(REHEARSAL_DIR)/negative/eco.log
	@echo "negative case: the ECO stage stopped, as it must"

# Checks of the changed top that sign-off does not make; the drop split
# reads the grade's sign-off reports
REHEARSAL_REPORT := build/signoff/tlc_rehearsal$(SIGNOFF_SUFFIX)/report.json

check-ir-split-rehearsal:
	tclsh tests/floorplan_top/check_ir_split.tcl $(REHEARSAL_REPORT) $(REHEARSAL_DIR)/eco.def $(TLC_SLICE_REPORT) \
	    $(TLC_IR_LEVEL) $(TLC_IR_TOTAL)

check-routed-rehearsal: $(REHEARSAL_DIR)/tlc.gds
	klayout -zz -r tests/floorplan_top/check_topmetal2.py -rd layout_gds=$(REHEARSAL_DIR)/tlc.gds
	TLC_SLICE_LEF=$(TLC_SLICE_LEF) TLC_DEF=$(REHEARSAL_DIR)/eco.def \
	    openroad -no_init -no_splash -exit tests/floorplan_top/check_floorplan.tcl
	$(MAKE) --no-print-directory check-ir-split-rehearsal

# Picture of the rehearsal's spares for the documents (generated,
# committed); the highlight needs the GUI's session, drawn offscreen
doc/images/tlc_rehearsal_eco.png: $(REHEARSAL_DIR)/eco.odb $(TLC_FLOW)/image_eco.tcl
	@mkdir -p doc/images
	TLC_SLICE_LEF=$(TLC_SLICE_LEF) TLC_DEF=$(REHEARSAL_DIR)/eco.def TLC_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash -exit $(TLC_FLOW)/image_eco.tcl > $(REHEARSAL_DIR)/image.log 2>&1 \
	    || { tail -20 $(REHEARSAL_DIR)/image.log; exit 1; }

doc-image-rehearsal: doc/images/tlc_rehearsal_eco.png
