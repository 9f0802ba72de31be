# Unknown-value check after reset

.PHONY: xcheck test-xcheck

xcheck:
	$(ROOT)/scripts/xcheck.sh --work $(BUILD)/xcheck

test-xcheck:
	$(ROOT)/scripts/test_xcheck.sh $(BUILD)/xcheck
