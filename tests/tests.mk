BUILD ?= build
FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= $(BUILD)/checks

# the netlist is written from the placed database unless one is given
CHECKS_DB ?= $(FLOW_BUILD)/results/3_5_detail_place.odb
CHECKS_NAME := $(subst /,_,$(patsubst build/%,%,$(basename $(CHECKS_DB))))
NETLIST ?= $(CHECKS_BUILD)/netlists/$(CHECKS_NAME).v
RESET_NETLIST ?= $(NETLIST)

# chain lengths that the flow reported when it stitched the chains. Set it empty for a netlist
# from elsewhere, whose lengths are then taken from the trace alone.
SCAN_EXPECT ?= $(FLOW_BUILD)/reports/scan_chains.txt

SCAN_DIR = $(CHECKS_BUILD)/scan/$(basename $(notdir $(NETLIST)))
RESET_DIR = $(CHECKS_BUILD)/reset_x/$(basename $(notdir $(RESET_NETLIST)))

# bad inputs
SCAN_FAULT_CHAIN := 3
SCAN_FAULT_DIR = $(CHECKS_BUILD)/scan/skipped_flop

# the rlast flop holds its value until a beat is loaded, so without its reset it stays unknown.
# A flop that reloads from reset logic, such as the one behind reg_ack, recovers at its first
# clock edge while the reset is still asserted and would not show the fault.
RESET_FAULT_OUTPUT ?= ctl0_rlast
RESET_FAULT_DIR = $(CHECKS_BUILD)/reset_x/dropped_reset

KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
CELL_PINS := $(KIT_VERILOG)/sky130_fd_sc_hd__blackbox.v $(SRAM_MODELS)
NETLIST_TOOL := python3 tests/netlist.py

# flops get a unit delay, so that a flop behind a deeper clock buffer never takes the new
# value of the flop before it
GATE_SIM := iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1 $(SRAM_MODELS) \
            $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v

.PHONY: scan-check scan-check-fail reset-x reset-x-fail gate-checks

gate-checks: scan-check scan-check-fail reset-x reset-x-fail

$(CHECKS_BUILD)/netlists/$(CHECKS_NAME).v: $(CHECKS_DB) tests/write_netlist.tcl
	@mkdir -p $(@D)
	CHECKS_DB=$< CHECKS_NETLIST=$@ openroad -exit -no_init -no_splash -threads 1 tests/write_netlist.tcl \
	  > $(@:.v=.log) 2>&1 || { cat $(@:.v=.log); exit 1; }

# scan shift: $(1) netlist, $(2) folder, $(3) chain list with the expected lengths
define scan_shift
	@mkdir -p $(2)
	@rm -f $(2)/tou_ports.svh $(2)/chains.txt $(2)/chains.args $(2)/trace.log $(2)/scan.vvp $(2)/scan.log
	@$(NETLIST_TOOL) ports $(1) --out $(2)/tou_ports.svh > /dev/null
	@$(NETLIST_TOOL) chains $(1) --models $(CELL_PINS) $(if $(3),--expect $(3)) \
	  --out $(2)/chains.txt --plusargs $(2)/chains.args > $(2)/trace.log 2>&1; \
	  echo "trace status $$?" >> $(2)/trace.log; cat $(2)/trace.log
	@$(GATE_SIM) -s scan_tb -I $(2) -o $(2)/scan.vvp tests/scan/scan_tb.sv $(1) > $(2)/compile.log 2>&1 \
	  || { grep -i error $(2)/compile.log | head -20; exit 1; }
	@start=$$(date +%s); vvp -n $(2)/scan.vvp $$(cat $(2)/chains.args) > $(2)/scan.log 2>&1; \
	  grep -e '^scan: ' -e '^SCAN ' $(2)/scan.log; echo "simulation $$(($$(date +%s) - start)) s, log $(2)/scan.log"
endef

scan-check: $(NETLIST)
	$(call scan_shift,$(NETLIST),$(SCAN_DIR),$(SCAN_EXPECT))
	@if ! grep -qx 'trace status 0' $(SCAN_DIR)/trace.log || ! grep -qx 'SCAN PASS' $(SCAN_DIR)/scan.log; then \
	  echo "scan-check: FAIL on $(NETLIST)"; exit 1; fi
	@echo "scan-check: PASS on $(NETLIST)"

# the good netlist's chains are the expectation, so the trace must find the shortened chain,
# and the simulation must show its pattern one cycle early while the seven others pass
scan-check-fail: $(NETLIST)
	@mkdir -p $(SCAN_FAULT_DIR)
	@$(NETLIST_TOOL) chains $(NETLIST) --models $(CELL_PINS) --out $(SCAN_FAULT_DIR)/good_chains.txt \
	  --plusargs $(SCAN_FAULT_DIR)/good_chains.args > $(SCAN_FAULT_DIR)/good_trace.log
	@$(NETLIST_TOOL) skip-flop $(NETLIST) --models $(CELL_PINS) --chain $(SCAN_FAULT_CHAIN) \
	  --out $(SCAN_FAULT_DIR)/tou.v
	$(call scan_shift,$(SCAN_FAULT_DIR)/tou.v,$(SCAN_FAULT_DIR),$(SCAN_FAULT_DIR)/good_chains.txt)
	@length=$$(awk '$$1 == "chain" && $$2 == $(SCAN_FAULT_CHAIN) {print $$4}' $(SCAN_FAULT_DIR)/good_chains.txt); \
	if grep -qx "trace: chain $(SCAN_FAULT_CHAIN) holds $$((length - 1)) flops on clk, $$length on clk expected" \
	    $(SCAN_FAULT_DIR)/trace.log \
	  && grep -qx 'SCAN FAIL' $(SCAN_FAULT_DIR)/scan.log \
	  && grep -q "^scan: chain $(SCAN_FAULT_CHAIN) shows its pattern after $$((length - 1)) cycles" $(SCAN_FAULT_DIR)/scan.log \
	  && [ $$(grep -c '^scan: chain [0-9] of [0-9]* flops passed' $(SCAN_FAULT_DIR)/scan.log) -eq 7 ]; then \
	  echo "scan-check-fail: PASS, chain $(SCAN_FAULT_CHAIN) caught one flop short"; \
	else \
	  echo "scan-check-fail: FAIL, the cut chain was not caught as expected"; exit 1; fi

# four-state reset: $(1) netlist, $(2) folder
define reset_run
	@mkdir -p $(2)
	@rm -f $(2)/tou_ports.svh $(2)/reset_x.vvp $(2)/reset_x.log
	@$(NETLIST_TOOL) ports $(1) --out $(2)/tou_ports.svh > /dev/null
	@$(GATE_SIM) -s reset_x_tb -I $(2) -o $(2)/reset_x.vvp tests/reset_x/reset_x_tb.sv $(1) > $(2)/compile.log 2>&1 \
	  || { grep -i error $(2)/compile.log | head -20; exit 1; }
	@start=$$(date +%s); vvp -n $(2)/reset_x.vvp > $(2)/reset_x.log 2>&1; \
	  grep -e '^reset-x: ' -e '^RESET-X ' $(2)/reset_x.log | head -40; \
	  echo "simulation $$(($$(date +%s) - start)) s, log $(2)/reset_x.log"
endef

reset-x: $(RESET_NETLIST)
	$(call reset_run,$(RESET_NETLIST),$(RESET_DIR))
	@if ! grep -qx 'RESET-X PASS' $(RESET_DIR)/reset_x.log; then echo "reset-x: FAIL on $(RESET_NETLIST)"; exit 1; fi
	@echo "reset-x: PASS on $(RESET_NETLIST)"

reset-x-fail: $(RESET_NETLIST)
	@mkdir -p $(RESET_FAULT_DIR)
	@$(NETLIST_TOOL) drop-reset $(RESET_NETLIST) --models $(CELL_PINS) --output $(RESET_FAULT_OUTPUT) \
	  --out $(RESET_FAULT_DIR)/tou.v
	$(call reset_run,$(RESET_FAULT_DIR)/tou.v,$(RESET_FAULT_DIR))
	@if grep -qx 'RESET-X FAIL' $(RESET_FAULT_DIR)/reset_x.log \
	  && grep -q '^reset-x: [a-z]* output $(RESET_FAULT_OUTPUT) is' $(RESET_FAULT_DIR)/reset_x.log; then \
	  echo "reset-x-fail: PASS, $(RESET_FAULT_OUTPUT) caught unknown"; \
	else \
	  echo "reset-x-fail: FAIL, the flop without reset was not caught"; exit 1; fi

