.PHONY: ci test

# the test command of every landing
ci test:
	scripts/ci.sh
