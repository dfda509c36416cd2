.PHONY: ci test

# the test command of every landing
ci test:
	scripts/ci.sh

.PHONY: signoff

# both levels to GDS, each signed off whole, then the project checks
signoff:
	scripts/signoff.sh
