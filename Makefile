SHELL := /bin/bash

.PHONY: all function ci signoff clean

all: place

include proto/proto.mk
include tb/bench.mk
include tb/unit/unit.mk
include flow/flow.mk
include flow/route.mk
include flow/views.mk
include tests/tests.mk

# sign-off's function checks with the locked limits
function:
	signoff run signoff/tou.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-function

# what every landing runs: function checks, unit benches, the cell list,
# placement and its checks, the scan and reset simulations of the placed netlist, and the early
# sign-off checks
ci: function unit cells-check place place-check gate-checks early

# every stage to GDS and the hand-off views, the project's own checks of the final database, then the whole sign-off
# (SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures)
signoff: route views
	$(MAKE) place-check
	$(MAKE) gate-checks CHECKS_DB=$(FLOW_RESULTS)/6_final.odb
	$(MAKE) clock-report
	signoff run signoff/tou.toml -D results=$(FLOW_RESULTS) $(SIGNOFF_ARGS)

clean:
	rm -rf build/*
