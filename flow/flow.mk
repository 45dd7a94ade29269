include flow/config.mk

# the flow's settings reach its own commands only, not every recipe of the including makefile
FLOW_SETTINGS := $(shell sed -n 's/^export \([A-Z_0-9]*\) .*/\1/p' flow/config.mk) FLOW_BUILD FLOW_THREADS
unexport $(FLOW_SETTINGS)
FLOW_ENV = env $(foreach name,$(FLOW_SETTINGS),$(name)="$($(name))") FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen

FLOW_RESULTS = $(FLOW_BUILD)/results
FLOW_REPORTS = $(FLOW_BUILD)/reports
FLOW_LOGS = $(FLOW_BUILD)/logs
ORFS = $(FLOW_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(FLOW_BUILD)/orfs FLOW_RTL="$(FLOW_RTL)" FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) \
       LIB_FILES="$(SLOW_LIB_FILES)"
ORFS_OUT = $(FLOW_BUILD)/orfs/%/sky130hd/tou/base
CHECK_CELLS = python3 scripts/check_cells.py --approved $(APPROVED_CELLS) \
              --macro sky130_sram_1kbyte_1rw1r_8x1024_8 --macro sky130_sram_1kbyte_1rw1r_32x256_8

# each stage reads the database before it and writes its own
STAGE = @echo "$(notdir $@) from $<" && mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS) && \
        $(FLOW_ENV) STAGE_INPUT=$< STAGE_OUTPUT=$@ \
        time -a -o $(FLOW_LOGS)/runtime.txt -f "$(notdir $@) %e s %M kB" \
        openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/$(basename $(notdir $@)).log

.PHONY: cells cells-check synth floorplan macros pins taps pdn scan global-place stitch resize \
        detail-place place congestion place-check early

# approved cells
cells: build/flow/cells/approved.txt

build/flow/cells/approved.txt: scripts/approved_cells.py
	python3 scripts/approved_cells.py --out build/flow/cells

# the checker must refuse a netlist with a removed cell
cells-check: cells
	! $(CHECK_CELLS) tests/cases/removed_cell.v

build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef: scripts/sram_views.py
	python3 scripts/sram_views.py --out build/flow/views

# synthesis
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RTL) $(SDC_FILE) flow/config.mk build/flow/cells/approved.txt \
                             build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
	rm -rf $(FLOW_BUILD)/orfs
	mkdir -p $(FLOW_RESULTS)
	$(ORFS) synth
	$(CHECK_CELLS) $(subst %,results,$(ORFS_OUT))/1_2_yosys.v
	grep "Chip area" $(subst %,reports,$(ORFS_OUT))/synth_stat.txt
	cp $(subst %,results,$(ORFS_OUT))/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v
	cp $(subst %,results,$(ORFS_OUT))/1_synth.odb $@

# floorplan
floorplan: $(FLOW_RESULTS)/2_1_floorplan.odb
macros: $(FLOW_RESULTS)/2_2_macros.odb
pins: $(FLOW_RESULTS)/2_3_pins.odb
taps: $(FLOW_RESULTS)/2_4_taps.odb
pdn: $(FLOW_RESULTS)/2_5_pdn.odb

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/floorplan.tcl flow/open.tcl flow/checks.tcl
	$(STAGE) flow/floorplan.tcl

$(FLOW_RESULTS)/2_2_macros.odb: $(FLOW_RESULTS)/2_1_floorplan.odb flow/macros.tcl
	$(STAGE) flow/macros.tcl

$(FLOW_RESULTS)/2_3_pins.odb: $(FLOW_RESULTS)/2_2_macros.odb flow/pins.tcl
	$(STAGE) flow/pins.tcl

$(FLOW_RESULTS)/2_4_taps.odb: $(FLOW_RESULTS)/2_3_pins.odb flow/taps.tcl
	$(STAGE) flow/taps.tcl

$(FLOW_RESULTS)/2_5_pdn.odb: $(FLOW_RESULTS)/2_4_taps.odb flow/pdn.tcl
	$(STAGE) flow/pdn.tcl

# placement
scan: $(FLOW_RESULTS)/3_1_scan.odb
global-place: $(FLOW_RESULTS)/3_2_global_place.odb
stitch: $(FLOW_RESULTS)/3_3_stitch.odb
resize: $(FLOW_RESULTS)/3_4_resize.odb
detail-place: $(FLOW_RESULTS)/3_5_detail_place.odb
place: detail-place $(FLOW_REPORTS)/3_place.png

$(FLOW_RESULTS)/3_1_scan.odb: $(FLOW_RESULTS)/2_5_pdn.odb flow/scan_replace.tcl
	$(STAGE) flow/scan_replace.tcl

$(FLOW_RESULTS)/3_2_global_place.odb: $(FLOW_RESULTS)/3_1_scan.odb flow/global_place.tcl
	$(STAGE) flow/global_place.tcl

$(FLOW_RESULTS)/3_3_stitch.odb: $(FLOW_RESULTS)/3_2_global_place.odb flow/scan_stitch.tcl
	$(STAGE) flow/scan_stitch.tcl

$(FLOW_RESULTS)/3_4_resize.odb: $(FLOW_RESULTS)/3_3_stitch.odb flow/resize.tcl
	$(STAGE) flow/resize.tcl

$(FLOW_RESULTS)/3_5_detail_place.odb: $(FLOW_RESULTS)/3_4_resize.odb flow/detail_place.tcl
	$(STAGE) flow/detail_place.tcl
	$(CHECK_CELLS) $@

$(FLOW_REPORTS)/3_place.png: $(FLOW_RESULTS)/3_5_detail_place.odb flow/report_place.tcl
	$(STAGE) flow/report_place.tcl

congestion: $(FLOW_REPORTS)/3_place_congestion.rpt

$(FLOW_REPORTS)/3_place_congestion.rpt: $(FLOW_RESULTS)/3_5_detail_place.odb flow/congestion.tcl
	$(STAGE) flow/congestion.tcl

# the placed design against the floorplan and scan targets, then once against a damaged copy
PLACE_CHECK = $(FLOW_ENV) PLACED_DB=$(FLOW_RESULTS)/3_5_detail_place.odb FLOORPLAN_DB=$(FLOW_RESULTS)/2_1_floorplan.odb \
              openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) scripts/check_placement.tcl

place-check: $(FLOW_RESULTS)/3_5_detail_place.odb
	@$(PLACE_CHECK)
	@echo "a damaged copy must fail"
	@! PLACED_DB_EDIT=tests/cases/misplaced.tcl $(PLACE_CHECK)

# constraints and taps before routing
early: $(FLOW_RESULTS)/3_5_detail_place.odb
	signoff run signoff/tou.toml --early $<
