# One case of tests/cts/check_tree.tcl with the flow's settings, read
# beside the project's Makefile by tests/cts/run.sh

.PHONY: cts-check

cts-check:
	FAULT=$(FAULT) DATABASE=$(DATABASE) REPORT=$(REPORT) $(OPENROAD) tests/cts/check_tree.tcl
