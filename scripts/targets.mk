# Target checks on the final databases

TARGETS_THREADS ?= 2
CHECK_TARGETS = $(OPENROAD) -python -exit $(ROOT)/scripts/check_targets.py

.PHONY: check-targets check-targets-psr_lane check-targets-psr_hash check-targets-psr_top test-check-targets
check-targets: check-targets-psr_lane check-targets-psr_hash check-targets-psr_top

check-targets-psr_lane: final-psr_lane
	$(CHECK_TARGETS) psr_lane --threads $(TARGETS_THREADS)

check-targets-psr_hash: final-psr_hash
	$(CHECK_TARGETS) psr_hash --threads $(TARGETS_THREADS)

# The top's clock check reads the partitions' final databases as well
check-targets-psr_top: final-psr_top final-psr_lane final-psr_hash
	$(CHECK_TARGETS) psr_top --threads $(TARGETS_THREADS)

# Every check on the final databases and on faulty copies of them
test-check-targets: final-psr_lane final-psr_hash final-psr_top
	OPENROAD=$(OPENROAD) THREADS=$(TARGETS_THREADS) $(ROOT)/scripts/test_check_targets.sh
