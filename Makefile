# TRP build

SIGNOFF_CONFIG = signoff/trp.toml
PYTHON ?= python3

.PHONY: all ci function model cases signoff help

all: final

include flow/Makefile.flow

help:
	@echo "make ci        function checks, flow through placement, early sign-off, floorplan check"
	@echo "make function  sign-off lock, design, bench and mutants on the RTL"
	@echo "make model     Murphi models of the transfer protocol and the bin-table pipeline"
	@echo "make cases     regenerate tests/cases from the reference model"
	@echo "make synth|floorplan|place|cts|route|final   flow stages"
	@echo "make signoff   the whole flow to GDS and every sign-off check"

# Function checks
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# Continuous integration
ci: function
	scripts/ci_flow.sh

# Models
model:
	model/run.sh

cases:
	$(PYTHON) tests/gen_cases.py

# Sign-off
signoff: final
	signoff run $(SIGNOFF_CONFIG)
