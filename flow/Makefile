# run from the project root: make -f flow/Makefile place
DESIGN = cormorant_trm
BUILD = build/$(DESIGN)
FLOW_CPUS ?= 7-14
FLOW_THREADS ?= 8

# The platform's config.mk overwrites DONT_USE_CELLS, so it goes on the command line. Its ban on
# the weak *xp* cells is kept, except for the HB*xp67 delay cells, which mend a scan input's hold
# with one cell where two or three buffers were needed.
DONT_USE = *x1p*_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp25_ASAP7* *xp75_ASAP7* *xp2_ASAP7* \
  INVxp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* \
  SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(BUILD) \
  RESULTS_DIR=$(BUILD) \
  LOG_DIR=$(BUILD)/logs \
  REPORTS_DIR=$(BUILD)/reports \
  OBJECTS_DIR=$(BUILD)/objects \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place report-place check-floorplan cts grt route final report-timing eco eco-stage metal metal-stage clean-synth clean-floorplan clean-place

synth:
	$(ORFS) $(BUILD)/1_synth.odb

floorplan:
	$(ORFS) $(BUILD)/2_floorplan.odb

# global placement (3_3_place_gp.odb), then repair and legalization (3_place.odb)
place:
	$(ORFS) $(BUILD)/3_place.odb

cts:
	$(ORFS) $(BUILD)/4_cts.odb

grt:
	$(ORFS) $(BUILD)/5_1_grt.odb

route:
	$(ORFS) $(BUILD)/5_route.odb

# 6_final.odb, its GDS and the final report
final:
	$(ORFS) finish

report-place: place
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_report

# timing of one database in each mode, each in a session of its own
REPORT_STAGE ?= 3_place
report-timing:
	for mode in fast reduced shift; do \
	  $(ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE)_$$mode \
	    REPORT_ODB=$(BUILD)/$(REPORT_STAGE).odb REPORT_MODE=$$mode || exit 1; \
	done

check-floorplan: place
	FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb PLACED_ODB=$(BUILD)/3_place.odb NOSCAN_FILE=$(BUILD)/1_2_yosys.noscan \
	  scripts/check_floorplan

# Timing ECO on the routed database, in a build folder of its own: make -f flow/Makefile eco
# It reads the slow and fast SPEF of the hand-off views of the main build. The ECO build then
# goes on with the flow's final report and GDS steps.
ECO_BUILD ?= build/$(DESIGN)_eco
# the third full pass missed hold at sign-off by up to 4.3 ps with a flow margin of 5 ps; a
# margin of 12 ps on its extracted parasitics asked for 2,307 hold buffers
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 8
ECO_ROUTE_END_ITERATION ?= 10
eco: $(BUILD)/views/$(DESIGN)_slow.spef $(BUILD)/views/$(DESIGN)_fast.spef
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/objects
	cp $(BUILD)/5_route.odb $(BUILD)/5_route.sdc $(BUILD)/clock_period.txt $(ECO_BUILD)/
	$(MAKE) -f flow/Makefile BUILD=$(ECO_BUILD) eco-stage \
	  ECO_SPEF_slow=$(abspath $(BUILD)/views/$(DESIGN)_slow.spef) ECO_SPEF_fast=$(abspath $(BUILD)/views/$(DESIGN)_fast.spef)

eco-stage:
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SPEF_slow=$(ECO_SPEF_slow) ECO_SPEF_fast=$(ECO_SPEF_fast) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION)
	cp $(BUILD)/6_1_fill.sdc $(BUILD)/6_final.sdc
	$(ORFS) do-6_report do-gds
	$(ORFS) run RUN_SCRIPT=flow/eco_report.tcl RUN_LOG_NAME_STEM=6_2_eco_report
	@grep -h "^eco:" $(BUILD)/logs/6_0_eco.log $(BUILD)/logs/6_2_eco_report.log
	@echo "eco: detailed route iterations: $$(grep -c 'DRT-0195' $(BUILD)/logs/6_0_eco.log)"

# Metal-only change on a release's routed database, in a build folder of its own:
# make -f flow/Makefile metal METAL_CHANGE=eco/NAME.txt
# The start is rebuilt from the committed files where it is missing, and its SHA-256 is compared
# with the release record. No cell is added, moved or resized and the fill stays.
METAL_START ?= build/$(DESIGN)_eco/6_final.odb
METAL_BUILD ?= build/$(DESIGN)_metal
METAL_RELEASE ?= eco/release.sha256
METAL_ROUTE_END_ITERATION ?= 10
metal:
	@test -n "$(METAL_CHANGE)" || { echo "metal: METAL_CHANGE names no change list"; exit 1; }
	test -f $(METAL_START) || { $(MAKE) -f flow/Makefile final && $(MAKE) -f flow/Makefile eco; }
	scripts/release_sha $(METAL_RELEASE) $(METAL_START) $(basename $(METAL_START)).gds
	rm -rf $(METAL_BUILD)
	mkdir -p $(METAL_BUILD)/logs $(METAL_BUILD)/reports $(METAL_BUILD)/objects
	cp $(METAL_START) $(METAL_BUILD)/6_start.odb
	cp $(dir $(METAL_START))6_final.sdc $(METAL_BUILD)/6_start.sdc
	cp $(dir $(METAL_START))clock_period.txt $(METAL_BUILD)/
	$(MAKE) -f flow/Makefile BUILD=$(METAL_BUILD) metal-stage METAL_CHANGE=$(abspath $(METAL_CHANGE))

METAL_PY = taskset -c $(FLOW_CPUS) openroad -python -exit -no_splash -threads $(FLOW_THREADS)
metal-stage:
	@started=$$(date +%s); \
	$(ORFS) run RUN_SCRIPT=flow/eco_metal.tcl RUN_LOG_NAME_STEM=7_1_metal_change METAL_CHANGE=$(METAL_CHANGE) && \
	$(ORFS) run RUN_SCRIPT=flow/eco_metal_slack.tcl RUN_LOG_NAME_STEM=7_0_metal_before \
	  METAL_SLACK_DB=6_start.odb METAL_SLACK_STAGE="before the change" && \
	METAL_LEFS=$(BUILD)/objects/metal_lefs.txt METAL_DEF=$(BUILD)/objects/7_1_metal_change.def \
	  METAL_NETS=$(BUILD)/reports/metal_nets.txt METAL_OUT=$(BUILD)/objects/7_2_metal_scratch.odb \
	  METAL_DRC=$(BUILD)/reports/metal_drc.rpt METAL_ROUTE_END_ITERATION=$(METAL_ROUTE_END_ITERATION) \
	  $(METAL_PY) flow/eco_metal_route.py > $(BUILD)/logs/7_2_metal_route.log 2>&1 || \
	  { tail -30 $(BUILD)/logs/7_2_metal_route.log; exit 1; }; \
	METAL_CHANGED=$(BUILD)/7_1_metal_change.odb METAL_SCRATCH=$(BUILD)/objects/7_2_metal_scratch.odb \
	  METAL_NETS=$(BUILD)/reports/metal_nets.txt METAL_OUT=$(BUILD)/7_3_metal_spliced.odb \
	  $(METAL_PY) flow/eco_metal_splice.py > $(BUILD)/logs/7_3_metal_splice.log 2>&1 || \
	  { tail -30 $(BUILD)/logs/7_3_metal_splice.log; exit 1; }; \
	$(ORFS) run RUN_SCRIPT=flow/eco_metal_finish.tcl RUN_LOG_NAME_STEM=7_4_metal_finish && \
	$(ORFS) run RUN_SCRIPT=flow/eco_metal_slack.tcl RUN_LOG_NAME_STEM=7_5_metal_after \
	  METAL_SLACK_DB=6_1_fill.odb METAL_SLACK_STAGE="after the change" && \
	cp $(BUILD)/6_1_fill.sdc $(BUILD)/6_final.sdc && \
	$(ORFS) do-6_report do-gds && \
	grep -h "^metal:" $(BUILD)/logs/7_1_metal_change.log $(BUILD)/logs/7_0_metal_before.log \
	  $(BUILD)/logs/7_2_metal_route.log $(BUILD)/logs/7_3_metal_splice.log \
	  $(BUILD)/logs/7_4_metal_finish.log $(BUILD)/logs/7_5_metal_after.log && \
	python3 scripts/route_diff $(BUILD)/reports/metal_before.def $(BUILD)/reports/metal_after.def \
	  --nets $(BUILD)/reports/metal_nets.txt && \
	echo "metal: $$(( $$(date +%s) - started )) s from the start database to GDS"

include flow/views.mk

clean-synth: clean-floorplan
	$(ORFS) clean_synth

clean-floorplan: clean-place
	$(ORFS) clean_floorplan

clean-place:
	$(ORFS) clean_place
