# Coesite-GTR build

DESIGN := coesite_gtr
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(abspath build/platform/asap7)
FLOW_DIR := build/flow
RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN)/base
KEYS := build/keys
SHELL := /bin/bash

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

.PHONY: all setup synth floorplan place eqcheck early check-floorplan bench model signoff test-withdrawn FORCE
all: place

# Rewrite a key file only when the content of its inputs or settings changes.
# A step that depends on the key then runs again only after a real change.
define content_key
	@mkdir -p $(@D)
	@{ echo '$(2)'; for file in $(1); do echo "$$file"; cat "$$file"; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key: $(notdir $@) changed"; fi
endef

# Technology set-up
setup: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: flow/setup_platform.py
	python3 flow/setup_platform.py --dest $(PLATFORM_DIR)

# Withdrawn SRAM test
TEST_PLATFORM_DIR ?= $(PLATFORM_DIR)

test-withdrawn: setup
	bash tools/check_withdrawn.sh $(TEST_PLATFORM_DIR) tests/cases/withdrawn_macro build/test/withdrawn
