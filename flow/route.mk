.PHONY: cts global-route detail-route post-route eco fill final gds clock-report route picture

# clock trees
cts: $(FLOW_RESULTS)/4_1_cts.odb

$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/3_5_detail_place.odb flow/cts.tcl
	$(STAGE) flow/cts.tcl
	$(CHECK_CELLS) $@

# routing
global-route: $(FLOW_RESULTS)/5_1_global_route.odb
detail-route: $(FLOW_RESULTS)/5_2_detail_route.odb

$(FLOW_RESULTS)/5_1_global_route.odb: $(FLOW_RESULTS)/4_1_cts.odb flow/global_route.tcl flow/global_route_round.tcl \
  flow/global_route_setup.tcl
	$(STAGE) flow/global_route.tcl
	$(CHECK_CELLS) $@

# a thread count of its own, which a target-specific FLOW_THREADS would pass to every earlier stage
$(FLOW_RESULTS)/5_2_detail_route.odb: $(FLOW_RESULTS)/5_1_global_route.odb flow/detail_route.tcl
	$(subst -threads $(FLOW_THREADS),-threads $(DETAIL_ROUTE_THREADS),$(STAGE)) flow/detail_route.tcl
	$(CHECK_CELLS) $@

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

# fill and the final database, with its layout, netlist and parasitics at each corner
fill: $(FLOW_RESULTS)/6_1_fill.odb
final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_4_eco.odb flow/fill.tcl
	$(STAGE) flow/fill.tcl
	$(CHECK_CELLS) $@

# the database is written ahead of extraction, so a failed stage must not leave it behind
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_1_fill.odb flow/final.tcl
	$(STAGE) flow/final.tcl || { rm -f $@; exit 1; }
	$(CHECK_CELLS) $@

# GDS from the final DEF, with the SRAMs' own layout merged in
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
KLAYOUT_TECH = $(FLOW_BUILD)/klayout/tou.lyt
LAYOUT_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_8x1024_8.gds \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

gds: $(FLOW_RESULTS)/6_final.gds

# the technology's LEF paths count from the DEF's folder, or the GDS loses its vias
$(KLAYOUT_TECH): $(PLATFORM_DIR)/sky130hd.lyt $(SRAM_LEFS)
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(SRAM_LEFS) --reference-dir $(FLOW_RESULTS)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb $(KLAYOUT_TECH)
	@echo "$(notdir $@) from $(FLOW_RESULTS)/6_final.def" && mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) time -a -o $(FLOW_LOGS)/runtime.txt -f "$(notdir $@) %e s %M kB" \
	  klayout -zz -rd design_name=tou -rd in_def=$(FLOW_RESULTS)/6_final.def -rd in_files="$(LAYOUT_FILES)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/6_final_gds.log 2>&1 || \
	  { rm -f $@; tail -20 $(FLOW_LOGS)/6_final_gds.log; exit 1; }

# insertion delay and skew at the port registers; CLOCK_STAGE names another database
CLOCK_STAGE ?= 6_final

clock-report: $(FLOW_RESULTS)/$(CLOCK_STAGE).odb scripts/clock_report.tcl
	@for corner in slow fast; do \
	  $(FLOW_ENV) STAGE_INPUT=$< CLOCK_CORNER=$$corner openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	    -log $(FLOW_LOGS)/clock_report_$(CLOCK_STAGE)_$$corner.log scripts/clock_report.tcl || exit 1; \
	done

# layout picture of the routed block, under a name of its own so that its log leaves the final stage's alone
picture: $(FLOW_REPORTS)/6_layout.png

$(FLOW_REPORTS)/6_layout.png: $(FLOW_RESULTS)/6_final.odb flow/report_final.tcl
	$(STAGE) flow/report_final.tcl

route: gds picture
