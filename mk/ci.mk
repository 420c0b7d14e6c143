# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	tests/ci.sh
