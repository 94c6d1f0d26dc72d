# -----------------------------------------------------------------------------
# tools.mk : commands and options of the flow's tools
# -----------------------------------------------------------------------------

THREADS        ?= 8

# Synthesis: SYNTH TOP FILE_LIST SDC OUT_DIR; SYNTH_SUMMARY LOG
# SYNTH_BLACKBOXES names modules kept as black boxes, SYNTH_EXTRA_LIBS their
# Liberty.
SYNTH           = THREADS=$(THREADS) gatesyn --run-record $(4)/synth.record.json tools/synth.tcl $(1) $(2) $(3) $(4)
SYNTH_SUMMARY   = grep -h 'FLOW-040' $(1) && ! grep -h 'SDC-002' $(1)

# Layout: PNR SCRIPT LOG; the hooks give laypnr's own options to the scripts
PNR             = PNR_HOOKS=tools/pnr_hooks.tcl laypnr -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
PNR_LOG_CHECK   = tools/check_log.sh

# Simulation, four-state: $(SIM) $(SIM_FLAGS) -f FILE_LIST --top TOP [plusargs]
SIM             = poppy sim
SIM_FLAGS       = --timescale 1ns/1ps --build-threads 4
# Netlists with the kit's cell models run as zero-delay logic, without the
# models' path delays and timing checks, on at most four threads.
SIM_NETLIST_FLAGS = -nospecify --threads 4

# Equivalence: EQUIV TOP FILE_LIST NETLIST STAGES WORK_DIR; EQUIV_SUMMARY LOG
EQUIV           = THREADS=$(THREADS) EQCHECK_WALL=1800 tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5)
EQUIV_SUMMARY   = grep -h 'Verdict' $(1)
