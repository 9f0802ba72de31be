# Scanout read lead of the composer, from the base bench

.PHONY: read-lead test-read-lead

read-lead:
	$(ROOT)/scripts/read_lead.sh --work $(BUILD)/read_lead/design

test-read-lead:
	$(ROOT)/scripts/test_read_lead.sh $(BUILD)/read_lead
