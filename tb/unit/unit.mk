UNIT_BUILD ?= build/unit
UNIT_JOBS ?= 2
UNIT_TESTS := tou_voter tou_regs tou_reg_port tou_reg_port_reset

unit_sources_tou_voter := rtl/tou_voter.sv rtl/tou_register_slice.sv
unit_sources_tou_regs := rtl/tou_regs.sv
unit_sources_tou_reg_port := rtl/tou_reg_port.sv rtl/tou_sync.sv rtl/tou_reset_sync.sv
unit_sources_tou_reg_port_reset := rtl/tou_reg_port.sv rtl/tou_sync.sv rtl/tou_reset_sync.sv

.PHONY: unit
unit: $(foreach test,$(UNIT_TESTS),$(UNIT_BUILD)/$(test)/$(test)_tb)
	@passed=0; failed=0; \
	for test in $(UNIT_TESTS); do \
	  $(UNIT_BUILD)/$$test/$${test}_tb +verilator+quiet > $(UNIT_BUILD)/$$test.log 2>&1; \
	  verdict=$$(grep -E '^UNIT (PASS|FAIL)$$' $(UNIT_BUILD)/$$test.log | tail -n 1); \
	  if [ "$$verdict" = "UNIT PASS" ] && ! grep -q '^ERROR' $(UNIT_BUILD)/$$test.log; then \
	    passed=$$((passed + 1)); echo "$$test: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "$$test: fail, see $(UNIT_BUILD)/$$test.log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.SECONDEXPANSION:
$(UNIT_BUILD)/%_tb: tb/unit/$$(notdir $$@).sv $$(unit_sources_$$(notdir $$*))
	mkdir -p $(UNIT_BUILD)
	verilator --binary --timing -j $(UNIT_JOBS) --top-module $(notdir $@) \
	  --Mdir $(UNIT_BUILD)/$(notdir $*) -o $(notdir $@) $^ > $(UNIT_BUILD)/$(notdir $*).build.log 2>&1 \
	  || { cat $(UNIT_BUILD)/$(notdir $*).build.log; exit 1; }
