# CONTINUOUS INTEGRATION
# Two queues run side by side: the top's function checks, which take longest, and the rest in order.
# Each step runs on its own, so that one miss does not hide the others; its log is printed when the
# queues are done, and the closing line counts the steps.
CI_LOGS := $(BUILD)/ci
CI_QUEUE_1 := ci-function-tianguis_ndp
CI_QUEUE_2 := model-unit bench-chains bench-sweep_refresh bench-bad unit-bad unit-gating unit-before bench-mends-before \
    ci-function-ndp_rdlane place equiv early floorplan
CI_STEPS := $(CI_QUEUE_2) $(CI_QUEUE_1)

.PHONY: ci ci-queue-1 ci-queue-2
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory ci-queue-1 > $(CI_LOGS)/queue_1.log 2>&1 & \
	$(MAKE) --no-print-directory ci-queue-2 > $(CI_LOGS)/queue_2.log 2>&1; \
	wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== ci step $$step"; \
	    cat $(CI_LOGS)/$$step.log; \
	    if grep -qx PASS $(CI_LOGS)/$$step.result; then \
	        passed=$$((passed + 1)); echo "=== ci step $$step: PASS"; \
	    else \
	        failed=$$((failed + 1)); echo "=== ci step $$step: FAIL"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

define ci_queue
ci-queue-$(1):
	@for step in $$(CI_QUEUE_$(1)); do \
	    if $$(MAKE) --no-print-directory $$$$step > $$(CI_LOGS)/$$$$step.log 2>&1; then \
	        echo PASS > $$(CI_LOGS)/$$$$step.result; \
	    else \
	        echo FAIL > $$(CI_LOGS)/$$$$step.result; \
	    fi; \
	done
endef
$(foreach queue,1 2,$(eval $(call ci_queue,$(queue))))

# Function checks of the sign-off at each level, coverage and mutants included since the RTL freeze;
# misses listed in signoff/pending leave the verdict OPEN.
ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_$*
