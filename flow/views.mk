.PHONY: views

# hand-off views of the final database in a folder of their own, with a timing model for each mode and corner
VIEWS = $(FLOW_RESULTS)/views
VIEW_MODES = func shift
VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(VIEWS)/tou_$(mode)_$(corner).lib))
VIEW_FILES = $(VIEWS)/tou.gds $(VIEWS)/tou.lef $(VIEWS)/tou.v $(VIEWS)/tou_physical.v $(VIEW_LIBERTY) \
             $(foreach corner,$(CORNERS),$(VIEWS)/tou_$(corner).spef) $(foreach mode,$(VIEW_MODES),$(VIEWS)/tou_$(mode).sdc)
VIEW_CHECKS = $(patsubst $(VIEWS)/%.lib,$(FLOW_REPORTS)/views_%.txt,$(VIEW_LIBERTY))

views: $(VIEW_FILES) $(VIEW_CHECKS) $(FLOW_RESULTS)/tou.lef $(FLOW_RESULTS)/tou_slow.lib $(FLOW_RESULTS)/tou_fast.lib \
       $(FLOW_RESULTS)/tou.sdc

# layout and parasitics as the gds and final stages wrote them
$(VIEWS)/tou.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	ln -f $< $@

$(VIEWS)/tou_%.spef: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(VIEWS)
	ln -f $(FLOW_RESULTS)/6_final_$*.spef $@

# abstract and both netlists in one session
$(VIEWS)/tou.lef $(VIEWS)/tou.v $(VIEWS)/tou_physical.v &: $(FLOW_RESULTS)/6_final.odb flow/abstract.tcl
	@mkdir -p $(VIEWS)
	$(STAGE) flow/abstract.tcl

# each model is written from a copy of its mode's constraints, which goes to the reports
$(VIEWS)/tou_func_%.lib: export VIEW_SDC = constraints/tou_func.sdc
$(VIEWS)/tou_shift_%.lib: export VIEW_SDC = constraints/tou_shift.sdc
$(VIEWS)/%_slow.lib: export VIEW_CORNER = slow
$(VIEWS)/%_fast.lib: export VIEW_CORNER = fast

$(VIEWS)/tou_func_%.lib: $(FLOW_RESULTS)/6_final.odb constraints/tou_func.sdc flow/views.tcl
	@mkdir -p $(VIEWS)
	$(STAGE) flow/views.tcl

$(VIEWS)/tou_shift_%.lib: $(FLOW_RESULTS)/6_final.odb constraints/tou_shift.sdc flow/views.tcl
	@mkdir -p $(VIEWS)
	$(STAGE) flow/views.tcl

$(VIEWS)/tou_%.sdc: constraints/tou_%.sdc
	mkdir -p $(VIEWS)
	cp $< $@

# read-back of the abstract and one model in a fresh session, linked under a wrapper
$(FLOW_REPORTS)/views_%.txt: export VIEW_LIBERTY = $(VIEWS)/$*.lib

$(FLOW_REPORTS)/views_%.txt: $(VIEWS)/%.lib $(VIEWS)/tou.lef scripts/check_views.tcl
	$(STAGE) scripts/check_views.tcl

# the earlier result names, kept for the functional mode
$(FLOW_RESULTS)/tou.lef: $(VIEWS)/tou.lef
$(FLOW_RESULTS)/tou_slow.lib: $(VIEWS)/tou_func_slow.lib
$(FLOW_RESULTS)/tou_fast.lib: $(VIEWS)/tou_func_fast.lib
$(FLOW_RESULTS)/tou.sdc: $(VIEWS)/tou_func.sdc

$(FLOW_RESULTS)/tou.lef $(FLOW_RESULTS)/tou_slow.lib $(FLOW_RESULTS)/tou_fast.lib $(FLOW_RESULTS)/tou.sdc:
	ln -f $< $@
