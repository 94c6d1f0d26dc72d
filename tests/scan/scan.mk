# -----------------------------------------------------------------------------
# scan.mk : scan shift simulation of the layout netlists
# -----------------------------------------------------------------------------

ifndef SIM
include tools/tools.mk
endif

.PHONY: scan-sim-slice scan-sim-top scan-sim-rehearsal

# =============================================================================
# Inputs
# =============================================================================
SCAN_DIR       ?= build/scan
SCAN_KIT        = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS     = -DFUNCTIONAL \
                  $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_BENCH      = tests/scan/scan_shift_tb.sv
SCAN_ARGS      ?=

# The routed partition netlist where it exists, else the placed one
SCAN_SLICE_NETLIST ?= $(firstword $(wildcard build/tlc_slice/route.final.v) build/tlc_slice/placed.v)
SCAN_SLICE_REPORT  ?= build/tlc_slice/scan_chains.rpt

# The top's last stage netlist, with the partition netlist above inside
SCAN_TOP_NETLIST   ?= $(lastword $(sort $(wildcard build/tlc/[0-9]_*.v)))
SCAN_TOP_REPORT    ?= build/tlc/scan_chains.rpt

# The metal-only rehearsal keeps the base's chains
SCAN_REHEARSAL_NETLIST ?= build/tlc_rehearsal/eco.v

# =============================================================================
# Runs
# =============================================================================
# one run: level, defines and netlists; it needs chains.txt in the level's
# folder and passes on exit 0 with TEST PASS in its log
scan_run = printf '%s\n' $(SCAN_MODELS) $(2) $(SCAN_BENCH) > $(SCAN_DIR)/$(1)/files.f && \
    { $(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) -f $(SCAN_DIR)/$(1)/files.f --top scan_shift_tb \
          +chains=$(SCAN_DIR)/$(1)/chains.txt $(SCAN_ARGS) > $(SCAN_DIR)/$(1)/scan.log 2>&1; \
      status=$$?; \
      sed -n '/^chain  measured/,/^macros/p' $(SCAN_DIR)/$(1)/scan.log; \
      grep '^FAIL' $(SCAN_DIR)/$(1)/scan.log | head -20; \
      grep '^TEST' $(SCAN_DIR)/$(1)/scan.log; \
      test $$status -eq 0 && grep -q '^TEST PASS' $(SCAN_DIR)/$(1)/scan.log; }

# chain lengths as "chain length" lines, from the layout flow's reports
scan-sim-slice:
	@test -f "$(SCAN_SLICE_NETLIST)" || { echo "scan: no partition netlist $(SCAN_SLICE_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)/slice
	@awk '$$1 == "chain" { print $$2, $$NF }' $(SCAN_SLICE_REPORT) > $(SCAN_DIR)/slice/chains.txt
	@echo "scan: $(SCAN_SLICE_NETLIST)"
	@$(call scan_run,slice,$(SCAN_SLICE_NETLIST))

# Partition t carries top chains 5t to 5t+4.
scan-sim-top:
	@test -f "$(SCAN_SLICE_NETLIST)" || { echo "scan: no partition netlist $(SCAN_SLICE_NETLIST)"; exit 1; }
	@test -n "$(SCAN_TOP_NETLIST)" -a -f "$(SCAN_TOP_NETLIST)" || { echo "scan: no top netlist in build/tlc"; exit 1; }
	@mkdir -p $(SCAN_DIR)/top
	@{ for partition in 0 1 2 3; do \
	       awk -v partition=$$partition '$$1 == "chain" { print 5 * partition + $$2, $$NF }' $(SCAN_SLICE_REPORT) || exit 1; \
	   done; \
	   awk '$$1 == "chain" { print $$2, $$NF }' $(SCAN_TOP_REPORT); } > $(SCAN_DIR)/top/chains.txt
	@echo "scan: $(SCAN_TOP_NETLIST) with $(SCAN_SLICE_NETLIST)"
	@$(call scan_run,top,-DSCAN_TOP $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST))

# The rehearsal's netlist against the base's chain report
scan-sim-rehearsal:
	@test -f "$(SCAN_REHEARSAL_NETLIST)" || { echo "scan: no rehearsal netlist $(SCAN_REHEARSAL_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory scan-sim-top SCAN_TOP_NETLIST=$(SCAN_REHEARSAL_NETLIST) SCAN_DIR=$(SCAN_DIR)/rehearsal
