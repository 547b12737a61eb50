OUT := build/flow
STAMPS := $(OUT)/stamps
REPORTS := $(OUT)/reports
THREADS := 8

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard flow/sdc/*.sdc)
COMMON := flow/scripts/libraries.tcl flow/scripts/settings.py
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: views bsdl check-bsdl check-bsdl-fails check-pin-map check-pin-map-placed check-pin-map-fails check-four-state-final scan-swap cts repair groute groute-repair hold route eco shift-hold final gds check-scan-shift check-capture check-activity check-activity-fails check-ir check-ir-fails check-utilization check-utilization-fails check-antennas check-antennas-fails check-tm2-space check-tm2-space-fails signoff ci ci-bench ci-early check-pads check-four-state views check-clocks check-hold-buffers check-chains synth synth-engines floorplan pdn place ci-flow check-floorplan check-floorplan-fails check-constraints layout-image clean-flow FORCE
FORCE:

# A stage reruns when the hash of its inputs changes, never on timestamps alone. Its inputs are the
# files it depends on and the sections of the flow settings that it reads.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) && python3 flow/scripts/settings.py flow/config.tcl $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(OUT)/1_synth.v

$(STAMPS)/synth.sha: $(RTL_FILES) flow/yosys/synth.tcl flow/yosys/abc_delay.script flow/scripts/settings.py FORCE
	$(call stamp,KIT SYNTHESIS)

$(OUT)/1_synth.v: $(STAMPS)/synth.sha
	SYNTH_OUT=$(OUT) RTL_FILES="$(RTL_FILES)" yosys -q -l $(OUT)/1_synth.log -c flow/yosys/synth.tcl
	python3 flow/scripts/cell_count.py $(OUT)/synth_stat.txt > $(OUT)/1_synth_count.txt
	cat $(OUT)/1_synth_count.txt

# The engine count is a package constant, so the other engine count is synthesized from a copy of the
# package with N_BFLY changed: make synth-engines ENGINES=2.
ENGINES ?= 2
VARIANT := $(OUT)/nbfly$(ENGINES)
VARIANT_RTL := $(patsubst rtl/pma_pkg.sv,$(VARIANT)/pma_pkg.sv,$(RTL_FILES))

synth-engines: $(VARIANT)/1_synth.v

$(VARIANT)/pma_pkg.sv: rtl/pma_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int N_BFLY = )[0-9]+;/\1$(ENGINES);/' $< > $@
	grep -q 'N_BFLY = $(ENGINES);' $@

$(STAMPS)/synth-nbfly$(ENGINES).sha: $(VARIANT_RTL) flow/yosys/synth.tcl flow/yosys/abc_delay.script \
    flow/scripts/settings.py FORCE
	$(call stamp,KIT SYNTHESIS)

$(VARIANT)/1_synth.v: $(STAMPS)/synth-nbfly$(ENGINES).sha
	SYNTH_OUT=$(VARIANT) RTL_FILES="$(VARIANT_RTL)" yosys -q -l $(VARIANT)/1_synth.log -c flow/yosys/synth.tcl
	python3 flow/scripts/cell_count.py $(VARIANT)/synth_stat.txt > $(VARIANT)/1_synth_count.txt
	cat $(VARIANT)/1_synth_count.txt

# FLOORPLAN
# Scan flops are to be swapped in between the floorplan and the grid, because scan_replace crashes
# on IHP once the grid exists. PDN_INPUT is that hook.
NETLIST ?= $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb

$(STAMPS)/floorplan.sha: $(NETLIST) $(COMMON) $(SDC_FILES) flow/scripts/floorplan.tcl flow/scripts/place_macros.py FORCE
	$(call stamp,KIT FLOORPLAN)

$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	NETLIST=$(NETLIST) SDC=flow/sdc/func.sdc OUT=$(OUT)/2_1_pads.odb \
	  $(OPENROAD) -log $(OUT)/2_1_pads.log flow/scripts/floorplan.tcl
	STAGE_IN=$(OUT)/2_1_pads.odb OUT=$@ \
	  openroad -python -exit -log $(OUT)/2_2_macros.log flow/scripts/place_macros.py

# SCAN FLOPS
# Every core flop becomes its scan twin ahead of the grid, because scan_replace crashes on IHP once
# the grid exists. The chains are stitched after global placement, by location.
scan-swap: $(OUT)/2_3_scan.odb

$(STAMPS)/scan_swap.sha: $(OUT)/2_floorplan.odb flow/scripts/scan_swap.py $(COMMON) FORCE
	$(call stamp,KIT)

$(OUT)/2_3_scan.odb: $(STAMPS)/scan_swap.sha
	STAGE_IN=$(OUT)/2_floorplan.odb OUT=$@ openroad -python -exit -log $(OUT)/2_3_scan.log flow/scripts/scan_swap.py

# POWER GRID
PDN_INPUT := $(OUT)/2_3_scan.odb
pdn: $(OUT)/3_pdn.odb

$(STAMPS)/pdn.sha: $(PDN_INPUT) $(COMMON) flow/scripts/pdn.tcl FORCE
	$(call stamp,KIT "POWER GRID")

$(OUT)/3_pdn.odb: $(STAMPS)/pdn.sha
	STAGE_IN=$(PDN_INPUT) OUT=$@ $(OPENROAD) -log $(OUT)/3_pdn.log flow/scripts/pdn.tcl

# PLACEMENT
place: $(OUT)/4_place.odb

$(STAMPS)/global_place.sha: $(OUT)/3_pdn.odb $(COMMON) $(SDC_FILES) flow/scripts/global_place.tcl \
    flow/scripts/pad_strip.py flow/scripts/pad_registers.py FORCE
	$(call stamp,KIT FLOORPLAN PLACEMENT)

# The pad registers are fixed opposite their pads for global placement, and the edge-strip fence
# goes in after it.
$(OUT)/4_1_global_place.odb: $(STAMPS)/global_place.sha
	PHASE=fix STAGE_IN=$(OUT)/3_pdn.odb OUT=$(OUT)/4_0_fixed.odb \
	  openroad -python -exit -log $(OUT)/4_0_fixed.log flow/scripts/pad_strip.py
	STAGE_IN=$(OUT)/4_0_fixed.odb OUT=$(OUT)/4_0_global.odb SDC=flow/sdc/func.sdc \
	  $(OPENROAD) -log $(OUT)/4_0_global.log flow/scripts/global_place.tcl
	PHASE=fence STAGE_IN=$(OUT)/4_0_global.odb OUT=$@ \
	  openroad -python -exit -log $(OUT)/4_1_pad_strip.log flow/scripts/pad_strip.py

# The chain order is the hand-off view of the scan chains.
$(STAMPS)/scan_stitch.sha: $(OUT)/4_1_global_place.odb flow/scripts/scan_stitch.py flow/scripts/scan_swap.py $(COMMON) FORCE
	$(call stamp,KIT)

$(OUT)/4_2_scan.odb: $(STAMPS)/scan_stitch.sha
	STAGE_IN=$(OUT)/4_1_global_place.odb OUT=$@ CHAINS=$(OUT)/pma_chip.scan_chains \
	  openroad -python -exit -log $(OUT)/4_2_scan.log flow/scripts/scan_stitch.py

$(STAMPS)/place.sha: $(OUT)/4_2_scan.odb $(COMMON) $(SDC_FILES) flow/scripts/place.tcl flow/scripts/pad_fence.tcl FORCE
	$(call stamp,KIT FLOORPLAN PLACEMENT)

$(OUT)/4_place.odb: $(STAMPS)/place.sha
	STAGE_IN=$(OUT)/4_2_scan.odb OUT=$@ SDC=flow/sdc/func.sdc REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(OUT)/4_place.log flow/scripts/place.tcl

# CLOCK TREES, REPAIR AND ROUTING
POST_PLACE := flow/scripts/two_corners.tcl flow/scripts/clock_network.tcl flow/scripts/pad_fence.tcl $(COMMON) $(SDC_FILES)
cts: $(OUT)/5_1_cts.odb
repair: $(OUT)/5_2_repair.odb
groute: $(OUT)/5_3_groute.odb
groute-repair: $(OUT)/5_4_groute_repair.odb
route: $(OUT)/5_5_route.odb
final: $(OUT)/6_final.odb

$(STAMPS)/cts.sha: $(OUT)/4_place.odb flow/scripts/5_cts.tcl $(POST_PLACE) FORCE
	$(call stamp,KIT FLOORPLAN)

$(OUT)/5_1_cts.odb: $(STAMPS)/cts.sha
	STAGE_IN=$(OUT)/4_place.odb OUT=$@ SDC=flow/sdc/func.sdc REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(OUT)/5_1_cts.log flow/scripts/5_cts.tcl

$(STAMPS)/repair.sha: $(OUT)/5_1_cts.odb flow/scripts/5_repair.tcl $(POST_PLACE) FORCE
	$(call stamp,KIT FLOORPLAN)

$(OUT)/5_2_repair.odb: $(STAMPS)/repair.sha
	STAGE_IN=$(OUT)/5_1_cts.odb OUT=$@ SDC=flow/sdc/func.sdc REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(OUT)/5_2_repair.log flow/scripts/5_repair.tcl

$(STAMPS)/groute.sha: $(OUT)/5_2_repair.odb flow/scripts/6_groute.tcl $(POST_PLACE) FORCE
	$(call stamp,KIT FLOORPLAN)

$(OUT)/5_3_groute.odb: $(STAMPS)/groute.sha
	STAGE_IN=$(OUT)/5_2_repair.odb OUT=$@ SDC=flow/sdc/func.sdc REPORTS=$(REPORTS) SPEF=$(OUT)/5_3_groute.spef \
	  $(OPENROAD) -log $(OUT)/5_3_groute.log flow/scripts/6_groute.tcl

$(STAMPS)/groute_repair.sha: $(OUT)/5_3_groute.odb flow/scripts/6_repair.tcl $(POST_PLACE) FORCE
	$(call stamp,KIT FLOORPLAN)

$(OUT)/5_4_groute_repair.odb: $(STAMPS)/groute_repair.sha
	STAGE_IN=$(OUT)/5_3_groute.odb OUT=$@ SDC=flow/sdc/func.sdc REPORTS=$(REPORTS) SPEF=$(OUT)/5_4_groute_repair.spef \
	  $(OPENROAD) -log $(OUT)/5_4_groute_repair.log flow/scripts/6_repair.tcl

# Hold is repaired once more one corner a session, in func and then in shift.
hold: $(OUT)/5_4_hold.odb

$(STAMPS)/hold.sha: $(OUT)/5_4_groute_repair.odb flow/scripts/6_hold.tcl flow/scripts/pad_fence.tcl $(COMMON) $(SDC_FILES) FORCE
	$(call stamp,KIT FLOORPLAN HOLD)

$(OUT)/5_4_hold.odb: $(STAMPS)/hold.sha
	STAGE_IN=$(OUT)/5_4_groute_repair.odb OUT=$(OUT)/5_4_hold_1.odb CORNER=fast MODE=func REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(OUT)/5_4_hold_1.log flow/scripts/6_hold.tcl
	STAGE_IN=$(OUT)/5_4_hold_1.odb OUT=$(OUT)/5_4_hold_2.odb CORNER=slow MODE=func REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(OUT)/5_4_hold_2.log flow/scripts/6_hold.tcl
	STAGE_IN=$(OUT)/5_4_hold_2.odb OUT=$(OUT)/5_4_hold_3.odb CORNER=slow MODE=shift REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(OUT)/5_4_hold_3.log flow/scripts/6_hold.tcl
	STAGE_IN=$(OUT)/5_4_hold_3.odb OUT=$@ CORNER=fast MODE=shift REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(OUT)/5_4_hold_4.log flow/scripts/6_hold.tcl

$(STAMPS)/route.sha: $(OUT)/5_4_hold.odb flow/scripts/7_route.tcl $(COMMON) FORCE
	$(call stamp,KIT FLOORPLAN ROUTING)

$(OUT)/5_5_route.odb: $(STAMPS)/route.sha
	STAGE_IN=$(OUT)/5_4_hold.odb OUT=$@ REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(OUT)/5_5_route.log flow/scripts/7_route.tcl

# ECO after routing: repair of setup, hold and the electrical limits against the routed parasitics,
# then an incremental route with antenna repair. The later rounds start from the extraction of the
# round before and change nothing where that is clean. A round stops with an error if routing or
# antennas are left unclean.
eco: $(OUT)/5_8_eco.odb

$(STAMPS)/eco_1.sha: $(OUT)/5_5_route.odb flow/scripts/7_eco.tcl $(POST_PLACE) FORCE
	$(call stamp,KIT FLOORPLAN HOLD ROUTING)

$(OUT)/5_6_eco.odb: $(STAMPS)/eco_1.sha
	STAGE_IN=$(OUT)/5_5_route.odb OUT=$@ ROUND=1 SDC=flow/sdc/func.sdc SPEF=$(OUT)/5_6_eco.spef REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(OUT)/5_6_eco.log flow/scripts/7_eco.tcl

$(STAMPS)/eco_2.sha: $(OUT)/5_6_eco.odb flow/scripts/7_eco.tcl $(POST_PLACE) FORCE
	$(call stamp,KIT FLOORPLAN HOLD ROUTING)

$(OUT)/5_7_eco.odb: $(STAMPS)/eco_2.sha
	STAGE_IN=$(OUT)/5_6_eco.odb OUT=$@ ROUND=2 SDC=flow/sdc/func.sdc SPEF=$(OUT)/5_7_eco.spef REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(OUT)/5_7_eco.log flow/scripts/7_eco.tcl

$(STAMPS)/eco_3.sha: $(OUT)/5_7_eco.odb flow/scripts/7_eco.tcl $(POST_PLACE) FORCE
	$(call stamp,KIT FLOORPLAN HOLD ROUTING)

$(OUT)/5_8_eco.odb: $(STAMPS)/eco_3.sha
	STAGE_IN=$(OUT)/5_7_eco.odb OUT=$@ ROUND=3 SDC=flow/sdc/func.sdc SPEF=$(OUT)/5_8_eco.spef REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(OUT)/5_8_eco.log flow/scripts/7_eco.tcl

# Hold in shift after the ECO rounds (flow/scripts/7_shift_hold.tcl): the endpoints under the margin at
# the fast corner, their setup slack at the slow corner in every mode, one corner and mode a session
# on the last round's extraction, then delay cells and an incremental route, and the output's
# extraction with the hold in shift read again.
SHIFT_HOLD := $(OUT)/5_9_shift_hold
shift-hold: $(SHIFT_HOLD).odb

$(STAMPS)/shift_hold.sha: $(OUT)/5_8_eco.odb flow/scripts/7_shift_hold.tcl flow/scripts/pad_fence.tcl $(COMMON) $(SDC_FILES) FORCE
	$(call stamp,KIT FLOORPLAN ROUTING "SHIFT HOLD")

$(SHIFT_HOLD).odb: $(STAMPS)/shift_hold.sha
	PHASE=list CORNER=fast MODE=shift STAGE_IN=$(OUT)/5_8_eco.odb SPEF=$(OUT)/5_8_eco_fast.spef \
	  OUT=$(SHIFT_HOLD)_candidates.txt $(OPENROAD) -log $(SHIFT_HOLD)_candidates.log flow/scripts/7_shift_hold.tcl
	for mode in $(MODES); do \
	  PHASE=list CORNER=slow MODE=$$mode STAGE_IN=$(OUT)/5_8_eco.odb SPEF=$(OUT)/5_8_eco_slow.spef \
	    CANDIDATES=$(SHIFT_HOLD)_candidates.txt OUT=$(SHIFT_HOLD)_setup_$$mode.txt \
	    $(OPENROAD) -log $(SHIFT_HOLD)_setup_$$mode.log flow/scripts/7_shift_hold.tcl || exit 1; \
	done
	PHASE=repair STAGE_IN=$(OUT)/5_8_eco.odb OUT=$@ CANDIDATES=$(SHIFT_HOLD)_candidates.txt \
	  SETUPS="$(foreach mode,$(MODES),$(SHIFT_HOLD)_setup_$(mode).txt)" REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(SHIFT_HOLD).log flow/scripts/7_shift_hold.tcl
	PHASE=extract STAGE_IN=$@ SPEF=$(SHIFT_HOLD) $(OPENROAD) -log $(SHIFT_HOLD)_extract.log flow/scripts/7_shift_hold.tcl
	PHASE=list CORNER=fast MODE=shift STAGE_IN=$@ SPEF=$(SHIFT_HOLD)_fast.spef OUT=$(SHIFT_HOLD)_after.txt \
	  $(OPENROAD) -log $(SHIFT_HOLD)_after.log flow/scripts/7_shift_hold.tcl
	grep -h "^shift hold\|^hold fast shift" $(SHIFT_HOLD).log $(SHIFT_HOLD)_candidates.log $(SHIFT_HOLD)_after.log

# The final netlist is the hand-off netlist for simulation; the parasitics file serves the project's
# own reports.
$(STAMPS)/final.sha: $(SHIFT_HOLD).odb flow/scripts/8_final.tcl $(COMMON) FORCE
	$(call stamp,KIT ROUTING)

$(OUT)/6_final.odb: $(STAMPS)/final.sha
	STAGE_IN=$(SHIFT_HOLD).odb OUT=$@ NETLIST=$(OUT)/6_final.v SPEF=$(OUT)/6_final.spef REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(OUT)/6_final.log flow/scripts/8_final.tcl

# GDS
# The stream carries the database's cells, wires and vias as they are, and adds the seal ring and
# the density fill as shapes of the top cell alone. The kit's seal-ring PCell needs its technology
# and macro path, hence -n sg13g2 and KLAYOUT_PATH.
gds: $(OUT)/6_final.gds

$(STAMPS)/gds.sha: $(OUT)/6_final.odb flow/scripts/gds.py flow/scripts/gds_def.tcl flow/scripts/settings.py FORCE
	$(call stamp,KIT SYNTHESIS ROUTING GDS)

$(OUT)/6_final.gds: $(STAMPS)/gds.sha
	STAGE_IN=$(OUT)/6_final.odb OUT=$@ openroad -exit -no_init -threads 1 -log $(OUT)/6_gds_def.log flow/scripts/gds_def.tcl
	STAGE_IN=$(OUT)/6_final.odb OUT=$@ PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/scripts/gds.py > $(OUT)/6_gds.log 2>&1 || { tail -5 $(OUT)/6_gds.log; rm -f $@; exit 1; }
	grep '^\[gds' $(OUT)/6_gds.log

# CHECKS
MODES := func shift capture mbist
PLACED ?= $(OUT)/4_2_scan.odb

# One session per mode; make -j4 runs them side by side.
CONSTRAINT_LOGS := $(foreach mode,$(MODES),$(REPORTS)/constraints_$(mode).log)
check-constraints: $(CONSTRAINT_LOGS)
	for log in $(CONSTRAINT_LOGS); do python3 flow/scripts/check_log.py $$log || exit 1; done

$(REPORTS)/constraints_%.log: $(PLACED) $(SDC_FILES) flow/scripts/check_constraints.tcl FORCE
	@mkdir -p $(REPORTS)
	STAGE_IN=$(PLACED) MODE=$* openroad -exit -no_init -threads 1 -log $@ flow/scripts/check_constraints.tcl > /dev/null

check-floorplan: $(PLACED)
	openroad -python -exit scripts/check_floorplan.py $(PLACED)

# The floorplan check must fail on a copy of the placed design with one macro turned.
check-floorplan-fails: $(PLACED)
	@mkdir -p $(REPORTS)
	STAGE_IN=$(PLACED) OUT=$(OUT)/bad_rotated.odb openroad -python -exit tests/cases/floorplan/rotate_macro.py
	if openroad -python -exit scripts/check_floorplan.py $(OUT)/bad_rotated.odb > $(REPORTS)/bad_rotated.log 2>&1; then \
	  echo "the floorplan check passed a turned macro"; exit 1; fi
	grep -q "orientation R90" $(REPORTS)/bad_rotated.log

ci-flow: check-constraints check-floorplan check-floorplan-fails

# HAND-OFF VIEWS
# The abstract and the parasitics at each corner from the final database, each mode's constraints in
# one file, and a timing model of func mode at each corner. Each timing model is written in a session
# with only its own corner loaded.
VIEWS := $(OUT)/views
VIEW_CORNERS := slow typ fast
BSDL := $(VIEWS)/pma_chip.bsdl
VIEW_FILES := $(VIEWS)/pma_chip.lef $(VIEW_CORNERS:%=$(VIEWS)/pma_chip_%.lib) $(MODES:%=$(VIEWS)/pma_chip_%.sdc) $(BSDL)
views: $(VIEW_FILES)

$(STAMPS)/views.sha: $(OUT)/6_final.odb flow/scripts/9_views.tcl $(COMMON) FORCE
	$(call stamp,KIT)

$(VIEWS)/pma_chip.lef: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS)
	STAGE_IN=$(OUT)/6_final.odb VIEW=physical VIEWS=$(VIEWS) \
	  $(OPENROAD) -log $(VIEWS)/physical.log flow/scripts/9_views.tcl > /dev/null

$(VIEWS)/pma_chip_%.lib: $(VIEWS)/pma_chip.lef $(VIEWS)/pma_chip_func.sdc
	STAGE_IN=$(OUT)/6_final.odb VIEW=timing CORNER=$* VIEWS=$(VIEWS) \
	  openroad -exit -no_init -threads 2 -log $(VIEWS)/timing_$*.log flow/scripts/9_views.tcl > /dev/null
	grep -q 'cell ("\?pma_chip' $@

$(VIEWS)/pma_chip_%.sdc: flow/sdc/%.sdc $(SDC_FILES) flow/scripts/sdc_view.py
	@mkdir -p $(VIEWS)
	python3 flow/scripts/sdc_view.py $< > $@

# The BSDL file comes from the RTL, the pad ring and the clocks alone, so it needs no layout.
bsdl: $(BSDL)

$(BSDL): scripts/gen_bsdl.py $(shell python3 scripts/gen_bsdl.py --sources)
	@mkdir -p $(VIEWS)
	python3 scripts/gen_bsdl.py -o $@.new
	mv $@.new $@

# PROJECT CHECKS
# Targets that the sign-off tool does not measure. They judge the final database unless told
# otherwise. The clock check reads the shift-hold stage's extraction at the slow and fast corners,
# which scales capacitance as sign-off does (1.12 and 0.88), and the final extraction at the typical
# corner.
CHECKS := $(OUT)/checks
TREE_DB ?= $(OUT)/6_final.odb
TREE_LOG ?= $(OUT)/5_2_repair.log
TREE_SPEF ?= $(OUT)/6_final.spef
TREE_SPEF_SLOW ?= $(SHIFT_HOLD)_slow.spef
TREE_SPEF_FAST ?= $(SHIFT_HOLD)_fast.spef

check-pads: $(OUT)/1_synth.v
	python3 scripts/check_pads.py $<

check-four-state:
	python3 scripts/check_four_state.py --work $(CHECKS)/four_state

# The BSDL file against an Icarus run of the RTL top driven at its pins.
check-bsdl: $(BSDL)
	python3 scripts/check_bsdl.py $(BSDL) --work $(CHECKS)/bsdl

# The BSDL check must fail on a copy whose boundary cells 46 and 47 name each other's pads.
check-bsdl-fails: $(BSDL)
	@mkdir -p $(REPORTS) $(CHECKS)
	python3 tests/cases/checks/bsdl_swap.py $(BSDL) $(CHECKS)/bad_swapped.bsdl --cells 46 47
	if python3 scripts/check_bsdl.py $(CHECKS)/bad_swapped.bsdl --work $(CHECKS)/bsdl_bad \
	    > $(REPORTS)/bad_swapped_bsdl.log 2>&1; then \
	  echo "the BSDL check passed two swapped cells"; exit 1; fi
	grep -q "cell 46 (car_chan(1)) read" $(REPORTS)/bad_swapped_bsdl.log
	grep "^FAIL" $(REPORTS)/bad_swapped_bsdl.log

# The pad numbers of the BSDL pin map against the pads of a database, the final one unless told
# otherwise. The placed database is taken as it stands when it exists, because as a prerequisite it
# would start the flow wherever the stage stamps are missing.
PIN_MAP_DB ?= $(OUT)/6_final.odb
PLACED_IF_MISSING := $(if $(wildcard $(PLACED)),,$(PLACED))
PIN_MAP := openroad -python -exit -threads 1 scripts/check_pin_map.py

check-pin-map: $(BSDL)
	$(PIN_MAP) $(BSDL) $(PIN_MAP_DB)

check-pin-map-placed: $(BSDL) $(PLACED_IF_MISSING)
	$(PIN_MAP) $(BSDL) $(PLACED)

# The pin map check must fail on copies of the BSDL file with car_re(0) and car_re(1) on each other's
# pads, and with tdo and VSS(1) exchanged.
check-pin-map-fails: $(BSDL) $(PLACED_IF_MISSING)
	@mkdir -p $(REPORTS) $(CHECKS)
	python3 tests/cases/checks/pin_map_swap.py $(BSDL) $(CHECKS)/bad_pin_map.bsdl --ports "car_re(0)" "car_re(1)"
	if $(PIN_MAP) $(CHECKS)/bad_pin_map.bsdl $(PLACED) > $(REPORTS)/bad_pin_map.log 2>&1; then \
	  echo "the pin map check passed car_re(0) and car_re(1) on each other's pads"; exit 1; fi
	grep -q "^pad 82 (west, .*) is car_re\[0\], DIE82 gives it to car_re(1)$$" $(REPORTS)/bad_pin_map.log
	grep "^FAIL" $(REPORTS)/bad_pin_map.log
	python3 tests/cases/checks/pin_map_swap.py $(BSDL) $(CHECKS)/bad_pin_map_supply.bsdl --ports tdo "VSS(1)"
	if $(PIN_MAP) $(CHECKS)/bad_pin_map_supply.bsdl $(PLACED) > $(REPORTS)/bad_pin_map_supply.log 2>&1; then \
	  echo "the pin map check passed tdo on a VSS pad"; exit 1; fi
	grep -q "^pad 18 (south, .*) is VSS, DIE82 gives it to tdo$$" $(REPORTS)/bad_pin_map_supply.log
	grep "^FAIL" $(REPORTS)/bad_pin_map_supply.log

# The same on the final netlist, whose clock trees, scan flops and repair buffers the RTL run cannot show.
check-four-state-final:
	python3 scripts/check_four_state.py $(OUT)/6_final.v --work $(CHECKS)/four_state_final

check-clocks:
	openroad -python -exit scripts/check_clocks.py $(TREE_DB) \
	  $(if $(wildcard $(TREE_SPEF)),--spef slow=$(TREE_SPEF_SLOW) --spef typical=$(TREE_SPEF) --spef fast=$(TREE_SPEF_FAST))

check-hold-buffers:
	openroad -python -exit scripts/check_hold_buffers.py $(TREE_DB) --log $(TREE_LOG)

check-chains:
	openroad -python -exit scripts/check_chains.py $(TREE_DB)

# Scan simulations on the final netlist and its chain view.
FINAL_NETLIST ?= $(OUT)/6_final.v
CHAINS ?= $(OUT)/pma_chip.scan_chains

# The shift simulation also records the nets' activity over its last cycles, which the IR check
# takes as the shift load.
SHIFT_VCD_OUT := $(CHECKS)/scan_shift/shift.vcd

check-scan-shift:
	python3 scripts/sim_scan_shift.py $(FINAL_NETLIST) $(CHAINS) --work $(CHECKS)/scan_shift --vcd $(SHIFT_VCD_OUT)

check-capture:
	python3 scripts/sim_capture.py $(FINAL_NETLIST) $(CHAINS) --work $(CHECKS)/scan_capture

# The bench runs workload and mbist on the final netlist, each with a VCD of its measured window, which
# the IR check takes as the full and MBIST loads.
ACTIVITY := $(CHECKS)/activity
ACTIVITY_JOBS ?= 4

check-activity:
	python3 scripts/sim_activity.py $(FINAL_NETLIST) --work $(ACTIVITY) --jobs $(ACTIVITY_JOBS)

# The activity run must fail on a copy of the final netlist whose MBIST done flop never sets.
check-activity-fails:
	@mkdir -p $(REPORTS) $(CHECKS)
	python3 tests/cases/checks/activity_done_stuck.py $(FINAL_NETLIST) $(CHECKS)/bad_done_stuck.v
	if python3 scripts/sim_activity.py $(CHECKS)/bad_done_stuck.v --runs mbist --work $(CHECKS)/activity_bad --jobs $(ACTIVITY_JOBS) \
	    > $(REPORTS)/bad_done_stuck.log 2>&1; then \
	  echo "the activity run passed a netlist whose MBIST never shows done"; exit 1; fi
	grep -q "^FAIL: mbist: no BENCH PASS" $(REPORTS)/bad_done_stuck.log

# The static drop is judged at 1.25 times the highest of the full, shift and MBIST loads. Each load
# needs its activity: a VCD on the netlist of the database, the sign-off report for the full load, or
# an explicit vectorless estimate (IR_ESTIMATES="--func-vectorless --mbist-vectorless"). The shift load
# is estimated when no SHIFT_VCD is given. make signoff gives the VCDs that check-scan-shift and
# check-activity record.
IR_DB ?= $(OUT)/6_final.odb
IR_SPEF ?=
FUNC_VCD ?=
FUNC_REPORT ?= $(wildcard build/signoff/pma_chip/report.json)
SHIFT_VCD ?=
MBIST_VCD ?=
VCD_SCOPE ?= pma_chip_tb/dut
IR_ESTIMATES ?=
IR_ARGUMENTS = $(if $(IR_SPEF),--spef $(IR_SPEF)) $(if $(FUNC_VCD),--func-vcd $(FUNC_VCD)) \
  $(if $(FUNC_REPORT),--func-report $(FUNC_REPORT)) $(if $(SHIFT_VCD),--shift-vcd $(SHIFT_VCD)) \
  $(if $(MBIST_VCD),--mbist-vcd $(MBIST_VCD)) --scope $(VCD_SCOPE) $(IR_ESTIMATES)

check-ir:
	python3 scripts/check_ir.py $(IR_DB) $(IR_ARGUMENTS) --work $(CHECKS)/ir --threads 2

# The IR check must fail on a copy of the database whose VDD ring meets the pad rails at one link only.
check-ir-fails:
	@mkdir -p $(REPORTS) $(CHECKS)
	STAGE_IN=$(IR_DB) OUT=$(CHECKS)/bad_pad_links.odb openroad -python -exit -threads 1 tests/cases/checks/ir_pad_links.py
	if python3 scripts/check_ir.py $(CHECKS)/bad_pad_links.odb $(IR_ARGUMENTS) --work $(CHECKS)/ir_bad \
	    --threads 2 > $(REPORTS)/bad_pad_links.log 2>&1; then \
	  echo "the IR check passed a ring with one link to the pad rails"; exit 1; fi
	grep -q "^FAIL: VDD drop" $(REPORTS)/bad_pad_links.log

UTIL_DB ?= $(OUT)/6_final.odb

check-utilization:
	openroad -python -exit -threads 1 scripts/check_utilization.py $(UTIL_DB)

# The utilization check must fail on a copy of the database with the top quarter of the core cut off.
check-utilization-fails:
	@mkdir -p $(REPORTS) $(CHECKS)
	STAGE_IN=$(UTIL_DB) OUT=$(CHECKS)/bad_shrunk_core.odb openroad -python -exit -threads 1 \
	  tests/cases/checks/utilization_shrunk_core.py
	if openroad -python -exit -threads 1 scripts/check_utilization.py $(CHECKS)/bad_shrunk_core.odb \
	    > $(REPORTS)/bad_shrunk_core.log 2>&1; then \
	  echo "the utilization check passed a shrunk core"; exit 1; fi
	grep -q "^FAIL: utilization" $(REPORTS)/bad_shrunk_core.log

# The antenna ratios of the final GDS, with a diffusion counted at a layer only once the layers up to it
# join it (scripts/check_antennas.py). The run-time copy of the kit's deck goes under build/. It takes
# about 45 minutes on this die.
ANTENNA_GDS ?= $(OUT)/6_final.gds

check-antennas:
	python3 scripts/check_antennas.py $(ANTENNA_GDS) --work $(CHECKS)/antennas --threads 2

# The antenna check must fail on a report that holds one flagged gate.
check-antennas-fails:
	@mkdir -p $(REPORTS)
	if python3 scripts/check_antennas.py --report tests/cases/checks/antenna_markers.lyrdb \
	    > $(REPORTS)/bad_antenna_report.log 2>&1; then \
	  echo "the antenna check passed a report with a flagged gate"; exit 1; fi
	grep -q "^FAIL: 1 gates over the antenna limit" $(REPORTS)/bad_antenna_report.log

# The kit's rule TM2.bR in the final GDS: space beside TopMetal2 lines wider than 5.0 um
# (scripts/check_tm2_space.py). The kit's deck as run here gives no marker for it.
TM2_GDS ?= $(OUT)/6_final.gds

check-tm2-space:
	python3 scripts/check_tm2_space.py $(TM2_GDS)

# The check must fail on a GDS with two wide lines too close over a long run, and count only that pair.
check-tm2-space-fails:
	@mkdir -p $(CHECKS) $(REPORTS)
	python3 tests/cases/checks/tm2_close_lines.py $(CHECKS)/bad_tm2_close_lines.gds
	if python3 scripts/check_tm2_space.py $(CHECKS)/bad_tm2_close_lines.gds > $(REPORTS)/bad_tm2_space.log 2>&1; then \
	  echo "the TopMetal2 space check passed two wide lines 2 um apart"; exit 1; fi
	grep -q "^FAIL: 1 TM2.bR markers$$" $(REPORTS)/bad_tm2_space.log

# SIGN-OFF
# Everything from a clean checkout: the flow to GDS, the sign-off run in full, and the project's own
# checks on the final database. An own check that fails does not stop the others. The antenna check
# runs beside the sign-off command, since it takes the longest.
OWN_CHECKS := check-pads check-four-state check-four-state-final check-bsdl check-pin-map check-clocks check-hold-buffers check-chains check-utilization \
  check-scan-shift check-activity check-ir check-capture check-tm2-space

# SIGNOFF_ARGS passes options to the command, such as -j 12 --record.
SIGNOFF_ARGS ?=

signoff: $(OUT)/6_final.gds views
	@mkdir -p $(REPORTS)
	status=0; \
	$(MAKE) --no-print-directory check-antennas > $(REPORTS)/check_antennas.log 2>&1 & antennas=$$!; \
	signoff run signoff/pma_chip.toml $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SHIFT_VCD=$(SHIFT_VCD_OUT) FUNC_VCD=$(ACTIVITY)/workload.vcd \
	    MBIST_VCD=$(ACTIVITY)/mbist.vcd \
	    || { echo "OWN CHECK FAILED: $$check"; status=1; }; \
	done; \
	wait $$antennas || { echo "OWN CHECK FAILED: check-antennas"; status=1; }; \
	cat $(REPORTS)/check_antennas.log; \
	exit $$status

# CONTINUOUS INTEGRATION
# The bench with its lock and design checks, the flow through global placement
# with its checks, the early sign-off run on the placed database, and the
# project checks that need no tree.
ci-bench:
	signoff run signoff/pma_chip.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci-early: ci-flow
	signoff run signoff/pma_chip.toml --early $(PLACED) --out build/signoff-early

ci: ci-bench ci-flow ci-early check-pads check-four-state check-bsdl check-bsdl-fails check-pin-map-placed \
  check-pin-map-fails check-antennas-fails check-tm2-space-fails

# A small picture of the placed design for the run records: make layout-image RUN=04_place
layout-image: $(OUT)/4_place.odb
	@mkdir -p runs/$(RUN)
	STAGE_IN=$< IMAGE=runs/$(RUN)/layout.png $(OPENROAD) flow/scripts/layout_image.tcl

clean-flow:
	rm -rf $(OUT)
