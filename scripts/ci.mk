# CONTINUOUS INTEGRATION
# Each step runs on its own, so that one miss does not hide the others; the closing line counts them.
CI_STEPS := model-unit ci-function-ndp_rdlane ci-function-tianguis_ndp place equiv \
    early floorplan

.PHONY: ci $(filter ci-%,$(CI_STEPS))
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== ci step $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "=== ci step $$step: PASS"; \
	    else \
	        failed=$$((failed + 1)); echo "=== ci step $$step: FAIL"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Function checks of the sign-off at each level, coverage and mutants included since the RTL freeze; misses listed
# in signoff/pending leave the verdict OPEN.
ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_$*
