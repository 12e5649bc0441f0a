# ============================================================================
# Makefile
# Rate model and Murphi protocol models
# ============================================================================

MODEL_DIR     := $(dir $(lastword $(MAKEFILE_LIST)))
ROOT          := $(abspath $(MODEL_DIR)..)
BUILD         := $(ROOT)/build/model
PYTHON        ?= python3
RUMUR         ?= rumur
CC            ?= cc
MODEL_TIME    ?= 300
MODEL_THREADS ?= 4
MURPHI         = $(PYTHON) model/murphi/run_models.py --build $(BUILD)/murphi --rumur $(RUMUR) --cc $(CC) \
                 --time-limit $(MODEL_TIME) --threads $(MODEL_THREADS)

.PHONY: rate model model-self-test

rate:
	mkdir -p $(BUILD)
	cd $(ROOT) && $(PYTHON) model/swc_rate.py --threads $(MODEL_THREADS) --json $(BUILD)/rate.json > $(BUILD)/rate.log; \
	status=$$?; cat $(BUILD)/rate.log; exit $$status

# The Murphi variants that must fail run here too, so that every check of
# the message and pipeline models is seen to fail on a faulty design.
model-self-test:
	cd $(ROOT) && $(PYTHON) -m model.swc_model --self-test
	mkdir -p $(BUILD)
	cd $(ROOT) && $(MURPHI) --expected fail

model: model-self-test
	mkdir -p $(BUILD)
	cd $(ROOT) && $(MURPHI)
