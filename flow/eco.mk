# Metal-only ECO on the base layout

ECO_NAME := error_log_first
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCE_INPUTS = $(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard tests/unit/*) scripts/eco_source.py

.PHONY: eco-source eco-unit

# Patched copy of the RTL and the tests
# The base's own files stay as they are, so that the base layout still rebuilds from them.
eco-source: $(ECO_SRC)/design.json

$(ECO_DIR)/source.key: FORCE
	$(call content_key,$(ECO_SOURCE_INPUTS))

$(ECO_SRC)/design.json: $(ECO_DIR)/source.key
	python3 scripts/eco_source.py --dest $(ECO_SRC) $(ECO_PATCHES)

# Unit testbenches on the patched copy
eco-unit: eco-source
	bash tools/unit_tests.sh --source $(ECO_SRC) --build $(ECO_DIR)/units
