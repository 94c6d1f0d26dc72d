# -----------------------------------------------------------------------------
# eco.mk : patched copy of the sources for the metal-only ECO rehearsal
# -----------------------------------------------------------------------------

.PHONY: eco-tree eco-model-tests

ECO_DIR     := build/eco
ECO_PATCH   := eco/rehearsal.patch
ECO_SOURCES := rtl model tb tests/model tests/sim tests/cases/README.rst
ECO_FILES   := $(shell find $(ECO_SOURCES) -type f -not -name '*.pyc' | sort)

# The release's sources stay as they are; the patch applies to a copy, and
# the patched model writes the copy's cases.
$(ECO_DIR)/tree.stamp: FORCE
	@flow/lib/stamp.sh $@ $(ECO_PATCH) $(ECO_FILES)

$(ECO_DIR)/applied: $(ECO_DIR)/tree.stamp
	rm -rf $(addprefix $(ECO_DIR)/,rtl model tb tests)
	mkdir -p $(ECO_DIR)/tests/cases
	cp -r rtl model tb $(ECO_DIR)/
	cp -r tests/model tests/sim $(ECO_DIR)/tests/
	cp tests/cases/README.rst $(ECO_DIR)/tests/cases/
	find $(ECO_DIR) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -s -d $(ECO_DIR) --no-backup-if-mismatch < $(ECO_PATCH)
	# the copy's bench reads the copy's cases
	sed -i 's#"tests/cases/"#"$(ECO_DIR)/tests/cases/"#' $(ECO_DIR)/tb/tlc_tb.sv
	python3 $(ECO_DIR)/model/gen_cases.py > $(ECO_DIR)/cases.log
	@tail -1 $(ECO_DIR)/cases.log
	touch $@

eco-tree: $(ECO_DIR)/applied

eco-model-tests: $(ECO_DIR)/applied
	python3 $(ECO_DIR)/tests/model/test_model.py
