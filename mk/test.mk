.PHONY: test
test:
	scripts/ci/run_steps.sh tests/ci_steps.tsv tests/known_misses.tsv
