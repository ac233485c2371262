# TRP build

SIGNOFF_CONFIG = signoff/trp.toml
PYTHON ?= python3

.PHONY: all ci function model cases signoff help

all: final

include flow/Makefile.flow
include scripts/Makefile.checks
include scripts/Makefile.views
include scripts/Makefile.eco
include scripts/Makefile.grade

help:
	@echo "make ci        function checks, flow through placement, early sign-off, floorplan check"
	@echo "make function  sign-off lock, design, bench, coverage and mutants on the RTL (make function-grade: of the 1.1 GHz grade)"
	@echo "make model     Murphi models of the transfer protocol and the bin-table pipeline (make model-eco: of the ECO revision)"
	@echo "make cases     regenerate tests/cases from the reference model"
	@echo "make synth|floorplan|place|cts|route|final   flow stages"
	@echo "make signoff   every level (trp, trp_eco, trp_1100) to GDS, every sign-off check and the own checks on each"
	@echo "make own-checks  scan shift, unknown outputs after reset, SLVT share, ECO room, insertion delay and skew"
	@echo "make eco-wires  the nets whose wires differ between the two revisions, each with its reason"
	@echo "make ring-report  where the ring-side cells lie and the per-pipe figures of the base layout"
	@echo "make views     hand-off views of the final layout: LEF, Liberty at SS and FF, netlists, SPEF, SDC"

# Function checks
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) --no-print-directory check-control-word

# Continuous integration
# The base's and the grade's flows through placement run side by side, eight threads each.
ci: function function-grade
	scripts/grade_sdc.sh --check
	@mkdir -p build/ci
	@status=0; \
	scripts/ci_flow.sh >build/ci/flow_base.log 2>&1 & base=$$!; \
	CI_GRADE=trp_1100 scripts/ci_flow.sh >build/ci/flow_grade.log 2>&1 & grade=$$!; \
	wait $$base || status=1; wait $$grade || status=1; \
	cat build/ci/flow_base.log build/ci/flow_grade.log; \
	$(MAKE) --no-print-directory ci-eco || status=1; \
	exit $$status

# Models
model:
	model/run.sh

cases:
	$(PYTHON) tests/gen_cases.py

# Sign-off
# Build every level, run the command and the project's own checks on each, and fail if any fails.
signoff: final eco-final grade-final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-cases || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) --record || status=1; \
	$(MAKE) --no-print-directory own-checks CHECKS_RESULTS=$(ECO_RESULTS) CHECKS_WORK=build/checks/trp_eco || status=1; \
	$(MAKE) --no-print-directory eco-wires || status=1; \
	$(MAKE) --no-print-directory grade-tree || status=1; \
	signoff run $(GRADE_SIGNOFF_CONFIG) --record || status=1; \
	$(MAKE) --no-print-directory own-checks CHECKS_RESULTS=$(GRADE_RESULTS) CHECKS_WORK=build/checks/trp_1100 || status=1; \
	exit $$status
