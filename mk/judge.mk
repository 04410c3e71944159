# JUDGING
.PHONY: judge-test
judge-test:
	python3 -m unittest discover -s tests/judge -p 'test_*.py' -v
