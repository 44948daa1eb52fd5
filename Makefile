# Bayeux-CSITX build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_DIR)/flow/flow.mk

PYTHON ?= python3
SIGNOFF ?= signoff
CI_DIR = $(BUILD_DIR)/ci

.PHONY: all cases model-test function-slice function-csitx ci signoff clean

all: layout

# Test cases from the reference model
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py

# Testbench on the RTL, at each level
function-slice:
	$(SIGNOFF) run signoff/slice.toml --only lock,design,bench --out $(CI_DIR)/slice-function

function-csitx:
	$(SIGNOFF) run signoff/csitx.toml --only lock,design,bench --out $(CI_DIR)/csitx-function

# Continuous integration
ci: model-test function-csitx function-slice

# Full rebuild and sign-off of both levels
signoff: layout
	$(SIGNOFF) run signoff/slice.toml
	$(SIGNOFF) run signoff/csitx.toml

clean:
	rm -rf $(BUILD_DIR)/slice $(BUILD_DIR)/csitx $(CI_DIR)
