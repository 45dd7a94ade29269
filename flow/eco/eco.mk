# The repair and ECO stages of the routed block, and the tests of their wire check and route-log
# listing. The flow does not include this file and CI does not run it: the final database of the
# RTL of commit d7e24da was made with these stages (repair stage of commit c10d522, ECO stage of
# commits 8b62eab and a970a02), and the layout of the repaired RTL is routed without them. The
# files run as they stand at commit 6870d86, where they lie in flow/ and tests/wire_check/, the
# Makefile includes these rules from flow/route.mk, flow/config.mk and tests/tests.mk, and
# `make post-route`, `make eco` and `make wire-check-test` run them; the paths below are those of
# that commit.

# settings, as in flow/config.mk at that commit
# no antenna round in the repair stage: one round of repair on the routed block put 8,113 diodes
# on it, and its incremental route stood at 28,043 violations after four iterations (build folder
# flowX)
export ANTENNA_ROUNDS = 0

# repair on the routed database
export POST_ROUTE_HOLD_MARGIN = 0.05
# the routed block is repaired on its extracted parasitics (1: design rules, setup by sizing and
# cloning, hold by buffers, then the incremental route and the ECO of its last violations), or
# passed on unedited (0)
export POST_ROUTE_REPAIR ?= 1
# repeaters (buf_8) on the nets that the extracted routes leave over the slew or capacitance limit
# after repair_design: a buffer for each tile of loads, and repeaters no further apart than the span,
# in um (flow/eco_repeaters.tcl)
export POST_ROUTE_REPEATERS ?= 0
# the ECO stage buffers, beside them, the drivers on failing setup paths (up to 50 an endpoint)
# whose slew is over this many ns on the routed database's extracted parasitics (0: none); at
# 1.5 ns, the limit, only two drivers qualified on the final database and setup moved from
# -1.292 to -1.250 ns, as the next entry_valid bit took the worst path (build folder flowS5); at
# 1.3 ns, 21 drivers, -0.995 ns (flowS6); at 1.0 ns on that, 42 drivers, -0.683 ns (flowS7, the
# final database, seventh sign-off run)
export ECO_SETUP_SLEW ?= 1.3
# a net on a failing setup path whose load pin there is over ECO_SETUP_SLEW and over its driver's
# slew by more than this many ns is slow in its wire; the ECO stage routes it anew on spanning-tree
# guides (guides), gives it repeaters (repeaters) or leaves it (none), and the same for the nets
# over the slew or capacitance limit (ECO_LIMIT_FIX); repeaters on those corridors made setup worse
# (flowS10), and neither the slow wires (flowS12) nor the nets over the limits (flowS13, flowS15)
# on spanning-tree guides routed to the end within a session, so both are off (none)
export ECO_WIRE_SLEW ?= 0.3
export ECO_WIRE_FIX ?= none
export ECO_LIMIT_FIX ?= none
# the ECO stage puts a diode_2 beside each gate pin over the antenna ratio on the detailed routes
# (1); off, since on the final database 2,168 diodes left the ECO route short of its end when it
# was stopped (build folder flowS11)
export ECO_ANTENNA_DIODES ?= 0
export POST_ROUTE_REPEATER_TILE ?= 300
export POST_ROUTE_REPEATER_SPAN ?= 400
# every net on a reset or set pin is routed anew ahead of each incremental route (1), or only those
# that a stopped try names (0)
export POST_ROUTE_RESET_WIRES ?= 1
# guides of the nets that the repair changed: from an incremental global route (global), or their
# own guides extended to each pin (pins)
export POST_ROUTE_GUIDES ?= pins
# gcells added on each side of every guide strip and pin box that the pins option makes, so that
# the detailed router has room beside a one-gcell strip
export POST_ROUTE_GUIDE_HALO ?= 0
# the repair stage's edit and route, and the ECO of the last violations, each at a pinned thread
# count, since the router repeats a run exactly only at the same count
POST_ROUTE_THREADS ?= 8
ECO_THREADS ?= 4


# rules, as in flow/route.mk at that commit, where the fill stage read $(FLOW_RESULTS)/5_4_eco.odb
# repair on extracted parasitics of the routed database, then an incremental route and extraction
# again; the route runs in sessions of its own from the edited database, up to four tries: after a
# try that stops on DRT-1010 or DRT-1231, flow/stop_nets.py lists the pins and nets that its log
# names for the next one to route anew, and the tries end when a try passes or the list stops
# growing
post-route: $(FLOW_RESULTS)/5_3_post_route.odb

$(FLOW_RESULTS)/5_3_edited.odb: $(FLOW_RESULTS)/5_2_detail_route.odb flow/post_route.tcl flow/eco_route.tcl \
  flow/wire_check.py flow/extract.tcl flow/extract_routed.tcl flow/eco_guides.tcl flow/eco_repeaters.tcl
	$(subst -threads $(FLOW_THREADS),-threads $(POST_ROUTE_THREADS),$(STAGE)) flow/post_route.tcl
	$(CHECK_CELLS) $@

DESTROY_LIST = $(FLOW_RESULTS)/5_3_destroy.txt
ROUTE_TRY = $(FLOW_ENV) STAGE_INPUT=$< STAGE_OUTPUT=$@ \
            time -a -o $(FLOW_LOGS)/runtime.txt -f "$(notdir $@) %e s %M kB" \
            openroad -exit -no_init -no_splash -threads $(ROUTE_TRY_THREADS) -log $(FLOW_LOGS)/$(basename $(notdir $@)).log

$(FLOW_RESULTS)/5_3_post_route.odb: ROUTE_TRY_THREADS = $(POST_ROUTE_THREADS)
$(FLOW_RESULTS)/5_3_post_route.odb: $(FLOW_RESULTS)/5_3_edited.odb flow/post_route_route.tcl flow/eco_route.tcl \
  flow/extract.tcl flow/stop_nets.py
	@rm -f $(DESTROY_LIST); for try in 1 2 3 4; do \
	  echo "$(notdir $@) from $<, try $$try, $$(cat $(DESTROY_LIST) 2>/dev/null | wc -l) pins and nets listed"; \
	  $(ROUTE_TRY) flow/post_route_route.tcl && exit 0; \
	  grep -q "FLW-0063" $(FLOW_LOGS)/5_3_post_route.log || exit 1; \
	  new=$$(python3 flow/stop_nets.py $(FLOW_LOGS)/5_3_post_route.log $(DESTROY_LIST)) || exit 1; \
	  test "$$new" -gt 0 || exit 1; \
	done; exit 1
	$(CHECK_CELLS) $@

# the ECO of the last routing violations: the nets in the repair stage's markers are given new
# guides and routed again, with the same tries as the stage before; a route with no violation
# passes through
eco: $(FLOW_RESULTS)/5_4_eco.odb

$(FLOW_RESULTS)/5_4_eco.odb: ROUTE_TRY_THREADS = $(ECO_THREADS)
$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_post_route.odb flow/route_eco.tcl flow/eco_route.tcl \
  flow/eco_guides.tcl flow/eco_repeaters.tcl flow/extract.tcl flow/stop_nets.py
	@rm -f $(FLOW_RESULTS)/5_4_destroy.txt; for try in 1 2 3 4; do \
	  echo "$(notdir $@) from $<, try $$try, $$(cat $(FLOW_RESULTS)/5_4_destroy.txt 2>/dev/null | wc -l) pins and nets listed"; \
	  $(ROUTE_TRY) flow/route_eco.tcl && exit 0; \
	  grep -q "FLW-0063" $(FLOW_LOGS)/5_4_eco.log || exit 1; \
	  new=$$(python3 flow/stop_nets.py $(FLOW_LOGS)/5_4_eco.log $(FLOW_RESULTS)/5_4_destroy.txt) || exit 1; \
	  test "$$new" -gt 0 || exit 1; \
	done; exit 1
	$(CHECK_CELLS) $@

# as in tests/tests.mk at that commit
# the repair stage's wire check (flow/wire_check.py) on four small DEFs written for it: a clean
# one, one with a diagonal step, one with an extended point after two points of its path, and one
# without a NETS section, which must fail; and the listing of a stopped route's pins and nets
# (flow/stop_nets.py) on two short logs, one with a pin without access point named twice and an
# unreadable wire, one with neither, which must fail
.PHONY: wire-check-test
wire-check-test:
	@mkdir -p $(CHECKS_BUILD)/wire_check
	@test "$$(python3 flow/wire_check.py tests/wire_check/good.def $(CHECKS_BUILD)/wire_check/good.txt)" = 0
	@test "$$(python3 flow/wire_check.py tests/wire_check/diagonal.def $(CHECKS_BUILD)/wire_check/diagonal.txt)" = 1
	@grep -qx 'a' $(CHECKS_BUILD)/wire_check/diagonal.txt
	@test "$$(python3 flow/wire_check.py tests/wire_check/extension.def $(CHECKS_BUILD)/wire_check/extension.txt)" = 1
	@grep -qxF 'b\[0\]' $(CHECKS_BUILD)/wire_check/extension.txt
	@! python3 flow/wire_check.py tests/wire_check/no_nets.def $(CHECKS_BUILD)/wire_check/no_nets.txt 2>/dev/null
	@rm -f $(CHECKS_BUILD)/wire_check/stop.txt
	@test "$$(python3 flow/stop_nets.py tests/wire_check/stop.log $(CHECKS_BUILD)/wire_check/stop.txt)" = 2
	@test "$$(python3 flow/stop_nets.py tests/wire_check/stop.log $(CHECKS_BUILD)/wire_check/stop.txt)" = 0
	@grep -qxF 'pin u_tracker.entry_successor_valid\[11\]$$_DFFE_PN0P_/RESET_B' $(CHECKS_BUILD)/wire_check/stop.txt
	@grep -qxF 'net u_replay.g_half\[0\].u_replay.select0_n' $(CHECKS_BUILD)/wire_check/stop.txt
	@test "$$(wc -l < $(CHECKS_BUILD)/wire_check/stop.txt)" = 2
	@! python3 flow/stop_nets.py tests/wire_check/no_stop.log $(CHECKS_BUILD)/wire_check/stop.txt 2>/dev/null
	@echo "wire-check-test: PASS, 4 wire cases and 2 route-log cases"
