NUM_CORES ?= 8

# Magic, which sign-off's LVS runs, stops with a segmentation fault when HOME is unset
ifeq ($(HOME),)
export HOME := $(shell mktemp -d)
endif
FLOW_DIR ?= build/flow
# ECO 1's folder, set here because rules above its section (signoff, views) name files in it
ECO_DIR = build/eco1
DESIGN_JSON ?= design.json
PYTHON_EXE ?= python3
# the flow's settings: release 1.x's, or a grade's file that includes them (FLOW_CONFIG), with the settings of its
# stage scripts in a file of their own (STAGE_SETTINGS), which every stage stamp but synthesis hashes
FLOW_CONFIG ?= flow/config.mk
STAGE_SETTINGS ?=
# and the settings of the rounds on the routed database in a file that only their stamps hash (ECO_SETTINGS), read
# here so that every stage's environment has them
ECO_SETTINGS ?=
ifneq ($(ECO_SETTINGS),)
include $(ECO_SETTINGS)
endif

FLOW_PATH := $(abspath $(FLOW_DIR))
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	WORK_HOME=$(FLOW_PATH)/orfs FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) FLOW_DIR=$(FLOW_PATH) \
	LOG_DIR=$(FLOW_PATH)/logs REPORTS_DIR=$(FLOW_PATH)/reports
RTL_FILES = $(shell $(PYTHON_EXE) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON) 2>/dev/null)
SDC_FILES = $(wildcard constraints/*.sdc)
# the forwarded clock's flow exception applies from the clock tree on
PLACE_SDC_FILES = $(filter-out constraints/flow_clocked.sdc,$(SDC_FILES))
VIEW_SCRIPT = flow/scripts/views.tcl

.PHONY: gds ir-map synth floorplan place scan cts report-paths report-llr-port check-tm2 check-power-ratio test-tm2 grt route eco close final views check-clock check-scan check-xprop project-checks signoff signoff-release signoff-eco1 ci-flow check-floorplan check-constraints images clean-flow FORCE

synth: $(FLOW_DIR)/1_synth.odb
floorplan: $(FLOW_DIR)/2_4_pdn.odb
place: $(FLOW_DIR)/3_place.odb
scan: $(FLOW_DIR)/3_5_scan.odb
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_4_eco.odb
close: $(FLOW_DIR)/5_7_close.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# content stamps
# a stamp is rewritten only when the hashes of its files change, so a touched but unchanged file redoes no stage
define stamp
@mkdir -p $(dir $@)
@sha256sum $(filter-out FORCE,$^) > $@.new 2>/dev/null || (rm -f $@.new; exit 1)
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis depends on the design's top and files, not on the bench entries of the design file
$(FLOW_DIR)/stamps/design_synth.json: $(DESIGN_JSON) FORCE
	@mkdir -p $(dir $@)
	@$(PYTHON_EXE) -c "import json, sys; d = json.load(open(sys.argv[1])); print(json.dumps({k: d.get(k) for k in ('top', 'files', 'inc', 'defines', 'clocks', 'reset', 'platform')}, sort_keys=True))" $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/stamps/synth.sha: $(FLOW_DIR)/stamps/design_synth.json $(RTL_FILES) flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG)) FORCE
	$(stamp)

# the stages up to placement read none of the settings in STAGE_SETTINGS, so their stamps leave it out
$(FLOW_DIR)/stamps/%.sha: flow/scripts/%.tcl $(VIEW_SCRIPT) FORCE
	$(stamp)

$(FLOW_DIR)/stamps/place.sha: flow/scripts/place.tcl $(VIEW_SCRIPT) $(PLACE_SDC_FILES) FORCE
	$(stamp)

$(FLOW_DIR)/stamps/clock_tree.sha: flow/scripts/clock_tree.tcl $(VIEW_SCRIPT) $(SDC_FILES) $(STAGE_SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/stamps/global_route.sha: flow/scripts/global_route.tcl $(VIEW_SCRIPT) $(SDC_FILES) $(STAGE_SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/stamps/scan_stitch.sha: flow/scripts/scan_stitch.tcl flow/scripts/spare_cells.tcl $(VIEW_SCRIPT) $(STAGE_SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/stamps/detail_route.sha: flow/scripts/detail_route.tcl flow/scripts/antenna_rounds.tcl $(VIEW_SCRIPT) $(STAGE_SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/stamps/eco.sha: flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/antenna_rounds.tcl $(VIEW_SCRIPT) $(SDC_FILES) $(STAGE_SETTINGS) $(ECO_SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/stamps/reroute_opens.sha: flow/scripts/reroute_opens.tcl flow/scripts/antenna_rounds.tcl $(VIEW_SCRIPT) $(SDC_FILES) $(STAGE_SETTINGS) $(ECO_SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/stamps/eco_close.sha: flow/scripts/eco_close.tcl flow/scripts/extract_corners.tcl flow/scripts/antenna_rounds.tcl $(VIEW_SCRIPT) $(SDC_FILES) $(STAGE_SETTINGS) $(ECO_SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/stamps/final.sha: flow/scripts/final.tcl $(VIEW_SCRIPT) $(SDC_FILES) $(STAGE_SETTINGS) $(ECO_SETTINGS) FORCE
	$(stamp)

# sram views
# the kit's SRAM Liberty gives A_DOUT a load limit of 6.4e-14 in a file whose unit is pF, which stops repair_design (RSZ-0169), so a run-time copy states it as 0.064 pF
SRAM_LIBS = $(foreach cell,RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(FLOW_DIR)/views/$(cell)_$(corner).lib))

$(FLOW_DIR)/views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# stages
$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/stamps/synth.sha | $(SRAM_LIBS)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(FLOW_PATH)/orfs/results/ihp-sg13g2/camborne_demod/base/1_synth.odb $@.new
	cp $(FLOW_PATH)/orfs/results/ihp-sg13g2/camborne_demod/base/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	mv $@.new $@

$(FLOW_DIR)/2_1_pads.odb: $(FLOW_DIR)/1_synth.odb $(FLOW_DIR)/stamps/pad_ring.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/pad_ring.tcl RUN_LOG_NAME_STEM=2_1_pads

$(FLOW_DIR)/2_2_floorplan.odb: $(FLOW_DIR)/2_1_pads.odb $(FLOW_DIR)/stamps/floorplan.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/floorplan.tcl RUN_LOG_NAME_STEM=2_2_floorplan

$(FLOW_DIR)/2_3_scan.odb: $(FLOW_DIR)/2_2_floorplan.odb $(FLOW_DIR)/stamps/scan_replace.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_replace.tcl RUN_LOG_NAME_STEM=2_3_scan

$(FLOW_DIR)/2_4_pdn.odb: $(FLOW_DIR)/2_3_scan.odb $(FLOW_DIR)/stamps/power_grid.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/power_grid.tcl RUN_LOG_NAME_STEM=2_4_pdn

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_4_pdn.odb $(FLOW_DIR)/stamps/place.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place.tcl RUN_LOG_NAME_STEM=3_place

$(FLOW_DIR)/3_5_scan.odb: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/stamps/scan_stitch.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_stitch.tcl RUN_LOG_NAME_STEM=3_5_scan

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_5_scan.odb $(FLOW_DIR)/stamps/clock_tree.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=4_cts

# worst paths by kind on a stage's database (REPORT_DB, default the clock tree's), into reports/paths_STAGE.txt
REPORT_DB ?= 4_cts.odb
report-paths: $(FLOW_DIR)/$(REPORT_DB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tools/path_report.tcl RUN_LOG_NAME_STEM=paths_$(basename $(REPORT_DB)) REPORT_DB=$(REPORT_DB)

# the LLR port one corner at a time, after the tree and on the final layout
report-llr-port: $(FLOW_DIR)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/llr_port.tcl RUN_LOG_NAME_STEM=llr_port_slow PORT_CORNER=slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/llr_port.tcl RUN_LOG_NAME_STEM=llr_port_fast PORT_CORNER=fast

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/stamps/global_route.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_grt.odb $(FLOW_DIR)/stamps/detail_route.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route

# timing repair on the routed database, with extracted parasitics
# The second round repairs what the first one's new wires broke, against their extraction, reroutes any net whose wire misses a pin, and delays the early clk registers.
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/stamps/eco.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract.tcl RUN_LOG_NAME_STEM=5_2_extract EXTRACT_DB=5_2_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_3_eco ECO_INPUT=5_2_route.odb ECO_OUTPUT=5_3_eco.odb

$(FLOW_DIR)/5_4_eco.odb: $(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/stamps/eco.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract.tcl RUN_LOG_NAME_STEM=5_3_extract EXTRACT_DB=5_3_eco.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT=5_3_eco.odb ECO_OUTPUT=5_4_eco.odb ECO_SKEW=1

# nets whose wire misses a pin after the antenna rounds, found by extraction and routed again
$(FLOW_DIR)/5_5_opens.odb: $(FLOW_DIR)/5_4_eco.odb $(FLOW_DIR)/stamps/reroute_opens.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract.tcl RUN_LOG_NAME_STEM=5_4_extract EXTRACT_DB=5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/reroute_opens.tcl RUN_LOG_NAME_STEM=5_5_opens

# the closing rounds: the routed layout extracted at sign-off's slow and fast factors, and only the changes that this extraction asks for
# The second round catches nets that the first one's new wires pushed over a limit by coupling (signoff-6: one bank 0 address bit from 251 to 316 fF).
$(FLOW_DIR)/5_6_close.odb: $(FLOW_DIR)/5_5_opens.odb $(FLOW_DIR)/stamps/eco_close.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_corners.tcl RUN_LOG_NAME_STEM=5_5_extract EXTRACT_DB=5_5_opens.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_close.tcl RUN_LOG_NAME_STEM=5_6_close ECO_INPUT=5_5_opens.odb ECO_OUTPUT=5_6_close.odb

$(FLOW_DIR)/5_7_close.odb: $(FLOW_DIR)/5_6_close.odb $(FLOW_DIR)/stamps/eco_close.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_corners.tcl RUN_LOG_NAME_STEM=5_6_extract EXTRACT_DB=5_6_close.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_close.tcl RUN_LOG_NAME_STEM=5_7_close ECO_INPUT=5_6_close.odb ECO_OUTPUT=5_7_close.odb

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_7_close.odb $(FLOW_DIR)/stamps/final.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/final.tcl RUN_LOG_NAME_STEM=6_final

# gds
# the stock merge streams the final DEF with the kit's cell, SRAM and pad layouts, and the project's script adds the seal ring and fill
ORFS_RESULTS = $(FLOW_PATH)/orfs/results/ihp-sg13g2/camborne_demod/base
$(FLOW_DIR)/6_1_merged.gds: $(FLOW_DIR)/6_final.odb
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_1_merged.gds $@

# seal ring and fill
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_1_merged.gds flow/scripts/finish_gds.sh flow/scripts/finish_gds.py
	PYTHON_EXE=$(PYTHON_EXE) flow/scripts/finish_gds.sh $< $@ $(FLOW_DIR)/gds

# hand-off views
# GDS, LEF, Liberty and SPEF at each corner, netlist, each mode's SDC, the scan chain list, and a manifest that names the run given as HANDOFF_RUN
# To take the views of a layout built elsewhere, link its 6_final files and reports/scan_chains.txt into a folder and name those with -o, so that make does not rebuild them from the stages (make views FLOW_DIR=X -o X/6_final.odb -o X/6_final.gds -o X/reports/scan_chains.txt).
HANDOFF = $(FLOW_DIR)/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func mbist shift capture
HANDOFF_RUN ?= $(notdir $(FLOW_PATH))
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/camborne_demod,.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _scan_chains.txt)
# and release 1.1's views (eco1-views below) and release 2.0's (g100-handoff below); the hand-off's views are release
# 2.0's alone (make handoff)
VIEWS_ECO1 ?= 1
VIEWS_G100 ?= 1
views: $(HANDOFF)/manifest.txt $(if $(VIEWS_ECO1),eco1-views) $(if $(VIEWS_G100),g100-handoff)


# written on every call, so that it names the run and commit given
$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) tools/views_manifest.py FORCE
	$(PYTHON_EXE) tools/views_manifest.py --run $(HANDOFF_RUN) --database $(FLOW_DIR)/6_final.odb --output $@ $(HANDOFF_VIEWS)

$(HANDOFF)/camborne_demod.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/camborne_demod_scan_chains.txt: $(FLOW_DIR)/reports/scan_chains.txt
	@mkdir -p $(dir $@)
	cp $< $@

# The flow extracts once, with the kit's nominal rules. Sign-off times its max and min RC corners on that extraction with the capacitance scaled by 1.12 and 0.88, so the slow and fast views state the same scale in the header's unit.
$(HANDOFF)/camborne_demod_typ.spef: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(dir $@)
	grep -q '^\*C_UNIT 1 PF$$' $(FLOW_DIR)/6_final.spef
	cp $(FLOW_DIR)/6_final.spef $@

SPEF_SCALE_slow = 1.12
SPEF_SCALE_fast = 0.88
$(HANDOFF)/camborne_demod_%.spef: $(HANDOFF)/camborne_demod_typ.spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@.new
	grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF$$' $@.new
	mv $@.new $@

$(HANDOFF)/camborne_demod_%.lib: $(FLOW_DIR)/6_final.odb $(HANDOFF)/camborne_demod_%.spef flow/scripts/handoff.tcl $(SDC_FILES) | $(SRAM_LIBS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff.tcl RUN_LOG_NAME_STEM=handoff_$* HANDOFF_CORNER=$*

# the typical session also writes the LEF and the netlist
$(HANDOFF)/camborne_demod.lef $(HANDOFF)/camborne_demod.v: $(HANDOFF)/camborne_demod_typ.lib ;

$(HANDOFF)/camborne_demod_%.sdc: $(FLOW_DIR)/6_final.odb flow/scripts/handoff.tcl $(SDC_FILES) | $(SRAM_LIBS)
	@mkdir -p $(dir $@)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff.tcl RUN_LOG_NAME_STEM=handoff_$* HANDOFF_MODE=$*

# checks
check-floorplan: $(FLOW_DIR)/3_5_scan.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-final: $(FLOW_DIR)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final CHECK_DB=6_final.odb

MODES = func mbist shift capture
check-constraints: $(addprefix check-constraints-,$(MODES))

check-constraints-%: $(FLOW_DIR)/3_5_scan.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_$* MODE=$*

# project checks on the final layout
# CHECK_WORK holds their simulation folders and CHECK_DESIGN names the bench, so that the ECO database is checked with its own
CHECK_WORK ?= build
CHECK_DESIGN ?= design.json
# at the slow corner's extraction factor, as sign-off times it
$(FLOW_DIR)/6_final_slow.spef: $(FLOW_DIR)/6_final.odb flow/scripts/extract_corners.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_corners.tcl RUN_LOG_NAME_STEM=6_extract EXTRACT_DB=6_final.odb

check-clock: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final_slow.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tools/clock_insertion.tcl RUN_LOG_NAME_STEM=check_clock CHECK_DB=6_final.odb CHECK_SPEF=6_final_slow.spef

# the chain list is written by the scan stage, whose order the later stages keep
$(FLOW_DIR)/reports/scan_chains.txt: $(FLOW_DIR)/3_5_scan.odb ;

check-scan: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/reports/scan_chains.txt
	$(PYTHON_EXE) tools/scan_shift.py $^ --work $(CHECK_WORK)/scan/final --jobs 2

check-xprop: $(FLOW_DIR)/6_final.odb
	$(PYTHON_EXE) tools/reset_xcheck.py --netlist $< --work $(CHECK_WORK)/scan/xprop

check-tm2: $(FLOW_DIR)/6_final.gds
	$(PYTHON_EXE) tools/tm2_spacing.py $<

test-tm2:
	PYTHON_EXE=$(PYTHON_EXE) sh tests/cases/tm2_cases.sh $(FLOW_DIR)/tm2_cases

# virus-to-workload core power ratio on the final netlist, with its parasitics
check-power-ratio: $(FLOW_DIR)/6_final.odb
	$(PYTHON_EXE) tools/power_ratio.py --odb $(FLOW_DIR)/6_final.odb --spef $(FLOW_DIR)/6_final.spef --design $(CHECK_DESIGN) --work $(CHECK_WORK)/power/final

# signal and clock wires and vias on Metal1 to Metal5 only
check-layers: $(FLOW_DIR)/6_final.odb
	CHECK_DB=$< openroad -no_init -no_splash -exit tools/signal_layers.tcl

LAYERS_CASES ?= build/layers/cases
test-layers: $(FLOW_DIR)/6_final.odb
	sh tests/cases/signal_layers_cases.sh $< $(LAYERS_CASES)

PROJECT_CHECKS = check-floorplan-final check-clock check-scan check-xprop check-tm2 check-power-ratio check-layers
project-checks: $(PROJECT_CHECKS)

# sign-off
# The two configurations run one after the other: each run holds about 20 GB while it reads the virus activity,
# and side by side on a 48 GB machine one was killed for want of memory. The project's own checks run on both
# databases whatever the verdicts. A whole run records its figures in runs/signoff.csv.
SIGNOFF_FLAGS ?= --record
# The hand-off is release 2.0, the 100 MHz grade (signoff-2.0 below). Releases 1.0 and 1.1 are withdrawn: their
# targets (signoff-1.0, signoff-1.1) stay for their records and are not part of this one.
signoff: signoff-2.0

signoff-release: $(FLOW_DIR)/6_final.gds
	signoff run signoff/camborne_demod.toml $(SIGNOFF_FLAGS) > build/signoff_camborne_demod.log 2>&1; \
	status=$$?; \
	tail -n 3 build/signoff_camborne_demod.log; \
	exit $$status

signoff-eco1: $(ECO_DIR)/6_final.gds $(ECO_DIR)/synth/1_synth.v $(ECO_DIR)/reports/scan_chains.txt
	signoff run signoff/camborne_demod_eco1.toml $(SIGNOFF_FLAGS) > build/signoff_camborne_demod_eco1.log 2>&1; \
	status=$$?; \
	tail -n 3 build/signoff_camborne_demod_eco1.log; \
	exit $$status

ci-flow: scan check-floorplan check-constraints

# the VDD and VSS drop maps of a sign-off run, drawn from its voltage tables
# The limit applies at 1.25 times the virus power, and static drop scales with the current, so each map also gives its worst drop scaled by 1.25.
SIGNOFF_OUT ?= build/signoff/camborne_demod
ir-map:
	$(PYTHON_EXE) tools/ir_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv doc/ir_vdd.png --supply 1.2 --scale 1.25
	$(PYTHON_EXE) tools/ir_map.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv doc/ir_vss.png --supply 1.2 --scale 1.25 --ground

# worst paths and port budgets of a sign-off run, from its own timing reports, into the record named after SIGNOFF_RUN
SIGNOFF_RUN ?= $(notdir $(SIGNOFF_OUT))
SIGNOFF_CONFIG ?= signoff/camborne_demod.toml
timing-excerpts:
	$(PYTHON_EXE) tools/timing_excerpts.py $(SIGNOFF_OUT) --run $(SIGNOFF_RUN) --config $(SIGNOFF_CONFIG) --output runs/timing-$(SIGNOFF_RUN).rst

# the pinout document, generated from the final database, and its comparison seen to fail on a copy with one side changed
pinout: $(FLOW_DIR)/6_final.odb
	PINOUT_DB=$< PINOUT_OUTPUT=doc/pinout.rst openroad -no_init -no_splash -exit tools/pinout.tcl

test-pinout: $(FLOW_DIR)/6_final.odb
	sh tests/cases/pinout_cases.sh $< $(FLOW_DIR)/pinout_cases

.PHONY: pinout test-pinout timing-excerpts

images: $(FLOW_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_PATH) openroad -no_init -exit flow/scripts/save_images.tcl

# the stitched placement, at 2 um a pixel so that the cells are drawn, scaled down for the documents
image-place: $(FLOW_DIR)/3_5_scan.odb
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_PATH) IMAGE_DB=3_5_scan.odb IMAGE_OUT=placement.png IMAGE_RESOLUTION=2 \
	  openroad -no_init -exit flow/scripts/save_images.tcl
	convert $(FLOW_DIR)/placement.png -resize 1000x1000 doc/placement.png

clean-flow:
	rm -rf $(FLOW_DIR)

# ECO 1
# release 1.0's sources with the patches of eco/ applied, in the build folder (ECO_DIR, set at the top)
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(wildcard rtl/*.sv tb/*.sv model/*.sv)

.PHONY: eco-src
eco-src: $(ECO_DIR)/src/patched

$(ECO_DIR)/src/patched: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r rtl tb model $(ECO_DIR)/src/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_DIR)/src -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

# the patched RTL synthesized alone: the netlist that the ECO database must equal
$(ECO_DIR)/synth/1_synth.v: $(ECO_DIR)/src/patched
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_DIR)/synth DESIGN_JSON=eco/design.json NUM_CORES=$(NUM_CORES)

# the ECO stage on release 1.0's final database, in a flow folder of its own
ECO_PATH := $(abspath $(ECO_DIR))
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(abspath eco/design.json) \
	WORK_HOME=$(ECO_PATH)/orfs FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) FLOW_DIR=$(ECO_PATH) \
	LOG_DIR=$(ECO_PATH)/logs REPORTS_DIR=$(ECO_PATH)/reports
ECO_SRAM_LIBS = $(subst $(FLOW_DIR)/,$(ECO_DIR)/,$(SRAM_LIBS))

$(ECO_DIR)/views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

$(ECO_DIR)/stamps/start.sha: $(FLOW_DIR)/6_final.odb FORCE
	$(stamp)

$(ECO_DIR)/stamps/eco1.sha: eco/eco1.tcl $(VIEW_SCRIPT) $(SDC_FILES) FORCE
	$(stamp)

$(ECO_DIR)/stamps/eco1_final.sha: eco/eco1_final.tcl $(VIEW_SCRIPT) $(SDC_FILES) FORCE
	$(stamp)

.PHONY: eco1 eco1-final
eco1: $(ECO_DIR)/6_eco.odb
eco1-final: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_eco.odb: $(ECO_DIR)/stamps/start.sha $(ECO_DIR)/stamps/eco1.sha | $(ECO_SRAM_LIBS) $(ECO_DIR)/src/patched
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=6_eco ECO_START=$(FLOW_PATH)/6_final.odb

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_eco.odb $(ECO_DIR)/stamps/eco1_final.sha
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1_final.tcl RUN_LOG_NAME_STEM=6_final

# seal ring and fill on the ECO database, as on release 1.0's
$(ECO_DIR)/6_1_merged.gds: $(ECO_DIR)/6_final.odb
	$(ECO_ORFS) do-gds
	cp $(ECO_PATH)/orfs/results/ihp-sg13g2/camborne_demod/base/6_1_merged.gds $@

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_1_merged.gds flow/scripts/finish_gds.sh flow/scripts/finish_gds.py
	PYTHON_EXE=$(PYTHON_EXE) flow/scripts/finish_gds.sh $< $@ $(ECO_DIR)/gds

# the chains are release 1.0's, which the ECO keeps
$(ECO_DIR)/reports/scan_chains.txt: $(FLOW_DIR)/reports/scan_chains.txt
	@mkdir -p $(dir $@)
	cp $< $@

# project checks on the ECO database: the same targets with the ECO folder as the flow folder, whose built files are taken as they are
.PHONY: eco1-checks
eco1-checks: $(ECO_DIR)/6_final.gds $(ECO_DIR)/reports/scan_chains.txt
	$(MAKE) -k project-checks FLOW_DIR=$(ECO_DIR) CHECK_WORK=$(ECO_DIR)/checks CHECK_DESIGN=eco/design.json \
	  -o $(ECO_DIR)/6_final.odb -o $(ECO_DIR)/6_final.gds -o $(ECO_DIR)/reports/scan_chains.txt

# release 1.1's hand-off views: the same targets on the ECO folder, whose built files are taken as they are, in build/eco1/handoff
# The sub-make takes the database as old (-o), so views of an earlier ECO database would stand: the manifest's database checksum tells them apart.
ECO1_HANDOFF_RUN ?= eco1
ECO_HANDOFF = $(ECO_DIR)/handoff
.PHONY: eco1-views
eco1-views: $(ECO_DIR)/6_final.gds $(ECO_DIR)/reports/scan_chains.txt
	@if [ -d $(ECO_HANDOFF) ] && ! grep -qs "sha256 $$(sha256sum < $(ECO_DIR)/6_final.odb | cut -c1-64)" $(ECO_HANDOFF)/manifest.txt; then \
	  echo "eco1-views: $(ECO_HANDOFF) holds views of another database, written again"; rm -rf $(ECO_HANDOFF); fi
	$(MAKE) views FLOW_DIR=$(ECO_DIR) DESIGN_JSON=eco/design.json VIEWS_ECO1= HANDOFF_RUN=$(ECO1_HANDOFF_RUN) \
	  -o $(ECO_DIR)/6_final.odb -o $(ECO_DIR)/6_final.gds -o $(ECO_DIR)/reports/scan_chains.txt

# Release 2.0: the 100 MHz grade
# Release 1.1's patched sources with the grade's own patches (grade100/*.patch, none so far), laid out again by the same
# stages in build/g100 with clk at 10.0 ns: make g100-TARGET runs any target above on the grade's folder, design file,
# flow settings and period (make g100-final, g100-project-checks, g100-views and so on).
G100_DIR = build/g100
G100_PERIOD_NS = 10.0
# the grade's runs are pinned to seven threads, so that they repeat exactly
G100_CORES = 7
G100_PATCHES = $(sort $(wildcard grade100/*.patch))
G100_HANDOFF_RUN ?= g100
G100_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(G100_DIR) DESIGN_JSON=grade100/design.json \
	FLOW_CONFIG=flow/config_100.mk STAGE_SETTINGS=flow/stages_100.mk ECO_SETTINGS=flow/eco_100.mk CORE_PERIOD_NS=$(G100_PERIOD_NS) \
	CHECK_WORK=$(G100_DIR)/checks CHECK_DESIGN=grade100/design.json VIEWS_ECO1= VIEWS_G100= HANDOFF_RUN=$(G100_HANDOFF_RUN) \
	NUM_CORES=$(G100_CORES)

.PHONY: g100-src
g100-src: $(G100_DIR)/src/patched

$(G100_DIR)/src/patched: $(ECO_DIR)/src/patched $(G100_PATCHES)
	rm -rf $(G100_DIR)/src
	mkdir -p $(G100_DIR)/src
	cp -r $(ECO_DIR)/src/rtl $(ECO_DIR)/src/tb $(ECO_DIR)/src/model $(G100_DIR)/src/
	for patch in $(G100_PATCHES); do patch -d $(G100_DIR)/src -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

g100-%: $(G100_DIR)/src/patched FORCE
	$(G100_MAKE) $*

# release 2.0's hand-off views in build/g100/handoff, with a manifest that names G100_HANDOFF_RUN
.PHONY: g100-handoff handoff
g100-handoff: $(G100_DIR)/src/patched
	$(G100_MAKE) views

handoff: g100-handoff

# sign-off of the grade, and of each release with its project checks, one configuration a target
.PHONY: signoff-100 signoff-1.0 signoff-1.1 signoff-2.0
signoff-100: $(G100_DIR)/src/patched
	$(G100_MAKE) $(G100_DIR)/6_final.gds
	signoff run signoff/camborne_demod_100.toml $(SIGNOFF_FLAGS) > build/signoff_camborne_demod_100.log 2>&1; \
	status=$$?; \
	tail -n 3 build/signoff_camborne_demod_100.log; \
	exit $$status

signoff-1.0: $(FLOW_DIR)/6_final.gds
	$(MAKE) -j1 -k signoff-release project-checks NUM_CORES=$(NUM_CORES)

signoff-1.1: $(FLOW_DIR)/6_final.gds $(ECO_DIR)/6_final.gds $(ECO_DIR)/synth/1_synth.v $(ECO_DIR)/reports/scan_chains.txt
	$(MAKE) -j1 -k signoff-eco1 eco1-checks NUM_CORES=$(NUM_CORES)

signoff-2.0: $(G100_DIR)/src/patched
	$(MAKE) -j1 -k signoff-100 g100-project-checks
