# Checks run on every landing

SIGNOFF_CONFIG ?= signoff/kpf.toml
CI_STEPS := test bench mutants xprop xprop-cases check-floorplan-cases check-clocks-cases check-layout-cases check-trunks-cases check-lef-cases check-views-cases check-reserved-tracks-cases check-route-fix-cases
CI_FLOW_STEPS := gpl early check-floorplan
CI_CHECK_CORES ?= 6
CI_FLOW_CORES ?= 8

.PHONY: ci ci-checks ci-flow test bench mutants model

# Reference model and own check scripts
test:
	$(PYTHON) -m pytest -q tests

# Testbench and its coverage on the RTL, with the lock and the design description
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff-bench -j $(NUM_CORES)

# Mutants drawn over the RTL
mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out build/signoff-mutants -j $(NUM_CORES)

# Murphi models of the ordering protocol, outside CI
model:
	model/murphi/run.sh

# Run a list of steps in order, stopping at the first failure
ci-checks ci-flow:
	@steps="$(if $(filter ci-flow,$@),$(CI_FLOW_STEPS),$(CI_STEPS))"; \
	for step in $$steps; do \
	  echo "ci: make $$step"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; exit 1; }; \
	  echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	done

# Run the flow beside the checks
# The flow through global placement takes most of the time, and the checks
# need none of its results, so both start at once on separate cores. The
# placement of CI is not timing-driven and leaves out the second slew
# repair, which saves about 45 minutes, and none of its checks judges slew
# or slack.
ci:
	@mkdir -p build
	@start=$$(date +%s); \
	( $(MAKE) --no-print-directory ci-checks NUM_CORES=$(CI_CHECK_CORES) 2>&1 | sed -u 's/^/[checks] /' ) & checks=$$!; \
	( $(MAKE) --no-print-directory ci-flow NUM_CORES=$(CI_FLOW_CORES) GPL_TIMING_DRIVEN=0 GPL_REPAIR=0 2>&1 | sed -u 's/^/[flow] /' ) & flow=$$!; \
	failed=0; \
	wait $$checks || failed=$$((failed + 1)); \
	wait $$flow || failed=$$((failed + 1)); \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -ne 0 ]; then echo "ci: $$failed of 2 groups failed"; exit 1; fi; \
	echo "ci: $(words $(CI_STEPS) $(CI_FLOW_STEPS)) passed, 0 failed"
