# Kakamega-IFP build

SIGNOFF_CONFIG = signoff/kakamega_ifp.toml
JOBS          ?= 8
PYTHON        ?= python3

include flow/flow.mk
include flow/own_checks.mk

.PHONY: cases cases-check model-test test mutants guard early ci signoff

# Regenerate the testbench cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# Hold the committed cases to their generator
cases-check:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) -m pytest -q model

# RTL against the testbench, as sign-off runs it
test:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only mutants,coverage --out build/signoff/mutants

# Legal macros and connected supplies on the placed database
guard: place
	openroad -python -exit scripts/check_placed.py --odb $(RESULTS)/3_place.odb

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(RESULTS)/3_place.odb --out build/signoff/early

ci: model-test cases-check test mutants place guard check early

# The IR feed points held to the final database, the whole sign-off on it, the project's own checks
# and the read-back of the hand-off views; all four always run. RECORD=1 writes the run's figures to runs/signoff.csv.
signoff: gds views
	status=0; \
	openroad -python -exit scripts/power_sources.py --odb $(RESULTS)/6_final.odb --check $(SIGNOFF_CONFIG) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out build/signoff/full $(if $(RECORD),--record) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -f flow/flow.mk views-check || status=1; \
	exit $$status
