# Kakamega-IFP build

SIGNOFF_CONFIG = signoff/kakamega_ifp.toml
JOBS          ?= 8
PYTHON        ?= python3

include flow/flow.mk
include flow/own_checks.mk

.PHONY: cases cases-check model-test test mutants guard early ci signoff signoff-release drc-extra power-whole-run

# Regenerate the testbench cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) tests/gen_extra_cases.py

# Hold the committed cases to their generator
cases-check:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) tests/gen_extra_cases.py --check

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

ci: model-test cases-check test mutants layout-check-samples place guard check early

# The whole release: GDS, views, sign-off, own checks and the views read back
signoff: signoff-release

# The IR feed points held to the final database, the whole sign-off on it, the project's own checks
# and the read-back of the hand-off views; all four always run. RECORD=1 writes the run's figures to runs/signoff.csv.
signoff-release: gds views
	status=0; \
	openroad -python -exit scripts/power_sources.py --odb $(RESULTS)/6_final.odb --check $(SIGNOFF_CONFIG) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out build/signoff/full $(if $(RECORD),--record) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -f flow/flow.mk views-check || status=1; \
	exit $$status

# The kit's extra DRC rules on the final GDS, which sign-off leaves out at release for a design of
# over 10,000 cells. The configuration beside the release one is generated from it with only
# decks.extra_rules turned on, and the run stops if the edit did not take.
EXTRA_CONFIG = build/signoff_extra/kakamega_ifp.toml
drc-extra: $(STAMPS)/gds.done
	mkdir -p $(dir $(EXTRA_CONFIG))
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(EXTRA_CONFIG)
	grep -qx 'extra_rules = true' $(EXTRA_CONFIG)
	signoff run $(EXTRA_CONFIG) -j $(JOBS) --only drc --out build/signoff/extra_rules

# Power over the whole workload run, beside sign-off's power-virus window. The configuration beside
# the release one is generated from it without the window, and the run stops if the edit did not take.
WHOLE_CONFIG = build/signoff_whole/kakamega_ifp.toml
power-whole-run: $(STAMPS)/gds.done
	mkdir -p $(dir $(WHOLE_CONFIG))
	sed '/^from_ns = /d; /^to_ns = /d' $(SIGNOFF_CONFIG) > $(WHOLE_CONFIG)
	! grep -q '_ns = ' $(WHOLE_CONFIG)
	grep -q '^from_ns = ' $(SIGNOFF_CONFIG)
	signoff run $(WHOLE_CONFIG) -j $(JOBS) --only power --out build/signoff/power_whole_run
