.PHONY: cts global-route detail-route fill final gds clock-report route picture

# clock trees
cts: $(FLOW_RESULTS)/4_1_cts.odb

$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/3_5_detail_place.odb flow/cts.tcl
	$(STAGE) flow/cts.tcl
	$(CHECK_CELLS) $@

# routing
global-route: $(FLOW_RESULTS)/5_1_global_route.odb
detail-route: $(FLOW_RESULTS)/5_2_detail_route.odb

$(FLOW_RESULTS)/5_1_global_route.odb: $(FLOW_RESULTS)/4_1_cts.odb flow/global_route.tcl flow/global_route_round.tcl \
  flow/global_route_setup.tcl flow/global_route_antenna.tcl
	$(STAGE) flow/global_route.tcl
	$(CHECK_CELLS) $@

# a thread count of its own, which a target-specific FLOW_THREADS would pass to every earlier stage
$(FLOW_RESULTS)/5_2_detail_route.odb: $(FLOW_RESULTS)/5_1_global_route.odb flow/detail_route.tcl
	$(subst -threads $(FLOW_THREADS),-threads $(DETAIL_ROUTE_THREADS),$(STAGE)) flow/detail_route.tcl
	$(CHECK_CELLS) $@

# fill and the final database, with its layout, netlist and parasitics at each corner
fill: $(FLOW_RESULTS)/6_1_fill.odb
final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_2_detail_route.odb flow/fill.tcl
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

# a detailed route run again on a stopped one, whose build folder CONTINUE_FROM names, into this
# build folder's detailed-route database (flow/continue_route.tcl), up to DETAIL_ROUTE_END_ITERATION
# at DETAIL_ROUTE_THREADS; the earlier stages' results are linked from CONTINUE_FROM, and fill and
# the later stages then run in this build folder with make -o $(FLOW_RESULTS)/5_2_detail_route.odb
CONTINUE_FROM ?=
.PHONY: continue-route
continue-route:
	@test -n "$(CONTINUE_FROM)" || { echo "CONTINUE_FROM must name the build folder of a stopped route"; exit 1; }
	@test "$(abspath $(CONTINUE_FROM))" != "$(abspath $(FLOW_BUILD))" || { echo "FLOW_BUILD must differ from CONTINUE_FROM"; exit 1; }
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	ln -f $(wildcard $(CONTINUE_FROM)/results/[1-4]_* $(CONTINUE_FROM)/results/5_1_*) $(FLOW_RESULTS)/
	$(FLOW_ENV) STAGE_INPUT=$(CONTINUE_FROM)/results/5_2_detail_route.odb STAGE_OUTPUT=$(FLOW_RESULTS)/5_2_detail_route.odb \
	  CONTINUE_MARKERS=$(CONTINUE_FROM)/reports/5_2_route_drc.rpt \
	  openroad -exit -no_init -no_splash -threads $(DETAIL_ROUTE_THREADS) -log $(FLOW_LOGS)/5_2_detail_route.log flow/continue_route.tcl
	$(CHECK_CELLS) $(FLOW_RESULTS)/5_2_detail_route.odb
