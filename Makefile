# Dutar-DDA build and check targets

SIGNOFF_CONFIG := signoff/dda_chip.toml
THREADS ?= 8

.PHONY: all cases model-test bench four-state ci signoff clean

all: place

# Sources keep the date at which their content was first seen, so a new
# checkout rebuilds only the stages whose inputs changed
CONTENT_DATES := $(shell python3 scripts/content_mtimes.py)

include flow/flow.mk

# Reference model and bench cases
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# Function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# No control output unknown after reset, in four-state simulation
four-state:
	tests/four_state/run.sh

# What CI runs at every landing
ci: model-test four-state
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/function
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf build/dda_chip build/signoff
