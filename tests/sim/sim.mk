# -----------------------------------------------------------------------------
# sim.mk : own simulation tests outside the sign-off bench
# -----------------------------------------------------------------------------

ifndef SIM
include tools/tools.mk
endif

# =============================================================================
# Sources
# =============================================================================
SIM_DIR      ?= build/tb/sim
RTL_DIR      ?= rtl
SRAM_MODELS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DESIGN_FILES  = $(wildcard tb/cells/*.v) $(wildcard $(RTL_DIR)/*.v)
KIT_MEMORY    = -DFUNCTIONAL \
                $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
FAULT_MEMORY  = tests/sim/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# one test: name, top, memory model, plusargs; it passes on exit 0 with
# TEST PASS in its log
sim_run = mkdir -p $(SIM_DIR) && \
    printf '%s\n' -Itb -Itests/sim tests/sim/$(2).sv $(3) $(DESIGN_FILES) > $(SIM_DIR)/$(1).f && \
    { $(SIM) $(SIM_FLAGS) -f $(SIM_DIR)/$(1).f --top $(2) $(4) > $(SIM_DIR)/$(1).log 2>&1; \
      status=$$?; \
      tail -n 6 $(SIM_DIR)/$(1).log; \
      test $$status -eq 0 && grep -q '^TEST PASS' $(SIM_DIR)/$(1).log; }

# =============================================================================
# Tests
# =============================================================================
.PHONY: sim-tests sim-bist-fault sim-error-latency sim-four-state

sim-tests: sim-bist-fault sim-error-latency sim-four-state

# planted faults as partition:lane:bit:value
BIST_FAULTS     = 0:0:0:1 2:1:17:0 3:3:31:1
BIST_FAULT_ARGS ?=

sim-bist-fault:
	@for fault in $(BIST_FAULTS); do \
	    set -- $$(echo $$fault | tr ':' ' '); \
	    $(call sim_run,bist_fault_$$1_$$2,tlc_bist_fault_tb,$(FAULT_MEMORY),+fault_partition=$$1 +fault_lane=$$2 +fault_bit=$$3 +fault_value=$$4 $(BIST_FAULT_ARGS)) || exit 1; \
	done

sim-error-latency:
	@$(call sim_run,error_latency,tlc_error_latency_tb,$(KIT_MEMORY),)

FOUR_STATE_ARGS ?=

sim-four-state:
	@$(call sim_run,four_state,tlc_four_state_tb,$(KIT_MEMORY),$(FOUR_STATE_ARGS))
