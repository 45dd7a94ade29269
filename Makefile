SHELL := /bin/bash

.PHONY: all function ci signoff clean

all: place

include proto/proto.mk
include tb/bench.mk
include tb/unit/unit.mk
include flow/flow.mk
include tests/tests.mk

# sign-off's function checks with the locked limits
function:
	signoff run signoff/tou.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-function

# what every landing runs: function checks, unit benches, the cell list, placement and its checks,
# the scan and reset simulations of the placed netlist, and the early sign-off checks
ci: function unit cells-check place place-check gate-checks early

# every level to the last stage built so far, then the whole sign-off
signoff: place gate-checks
	signoff run signoff/tou.toml

clean:
	rm -rf build/*
