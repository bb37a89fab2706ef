# False-event filter build

SHELL := /bin/bash
TOP := fef_top
WINDOW_DEPTH ?= 32
FLOW := $(CURDIR)/build/flow
SYNTH_DIR := $(FLOW)/synth
LOGS := $(FLOW)/logs
KEYS := $(FLOW)/keys
REPORTS := $(FLOW)/reports
SDC := constraints/fef.sdc
RTL_FILES ?= rtl/fef_pkg.sv $(filter-out rtl/fef_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SRAM_VIEW := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
FLOW_SRAM_VIEW := $(FLOW)/views/$(notdir $(SRAM_VIEW))
SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
FLOW_SRAM_LEF := $(FLOW)/views/$(notdir $(SRAM_LEF))
FLOW_SCRIPTS = flow/settings.tcl flow/setup.tcl $(wildcard $(LAYOUT_HOOKS)/settings.tcl)
stage_hooks = $(wildcard $(addprefix $(LAYOUT_HOOKS)/,$(addsuffix .tcl,$(1))))

include tools/tools.mk
.DEFAULT_GOAL := synth

ifeq ($(filter $(WINDOW_DEPTH),$(shell seq 12 40)),)
$(error WINDOW_DEPTH=$(WINDOW_DEPTH) lies outside 12 to 40)
endif

LAYOUT_ENV = FLOW_BUILD=$(FLOW) FLOW_SDC=$(SDC) FLOW_SRAM_LIB=$(FLOW_SRAM_VIEW) FLOW_SRAM_LEF=$(FLOW_SRAM_LEF) \
	SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_HOOKS=$(LAYOUT_HOOKS) \
	$(if $(FLOORPLAN_CELL_AREA),FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA)) \
	$(if $(VIEWS_ALLOW_FAULTS),VIEWS_ALLOW_FAULTS=1)

.PHONY: synth floorplan pdn place cts groute route eco closure final gds views check-cells scan-flush reset-x equiv bench-quiet-gap signoff signoff-run check-floorplan picture ci ci-function ci-early ci-routed doc-picture sram-read timing-report scan-en-window check-models check-capture-skew energy-src energy-synth energy-floorplan energy-pdn energy-place energy-cts energy-groute energy-route energy-eco energy-final energy-gds energy-views energy-check-cells energy-scan-flush energy-reset-x energy-check-capture-skew energy-doc-picture clean FORCE
.DELETE_ON_ERROR:

# Refresh a stage key
# A key holds the hashes of a stage's inputs and settings, and is rewritten only when they
# change, so a stage reruns on a change of content and never on a date alone.
define refresh_key
	@mkdir -p $(KEYS) $(LOGS) $(REPORTS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "key: $(notdir $@) changed"; fi
endef

# Synthesis
synth: $(SYNTH_NETLIST)

$(KEYS)/synth.key: $(RTL_FILES) tools/synth.tcl tools/synth_choices.txt $(SDC) FORCE
	$(call refresh_key,WINDOW_DEPTH=$(WINDOW_DEPTH) $(SYNTH_TOOL_VERSION))

$(SYNTH_NETLIST): $(KEYS)/synth.key
	@mkdir -p $(SYNTH_DIR)
	$(run_synthesis)
	$(report_synthesis)

# Flow copy of the SRAM view
# The copy drops the 0.04 ns pin limit that stalls repair. The flow checks the limit itself at
# placement and on the final layout, and sign-off reads the kit's view.
$(FLOW_SRAM_VIEW): $(SRAM_VIEW)
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Flow copy of the SRAM abstract
# The kit's abstract gives no antenna values, so the router would not protect the nets into the
# macros. The copy gives each input pin a gate area of 0.06 um2, so that antenna repair sees them.
# The copy is then checked, with the cells' abstract that the layout reads, for an input pin
# without a gate area; the cells' abstract states one on each.
$(FLOW_SRAM_LEF): $(SRAM_LEF) scripts/check_gate_areas.py
	@mkdir -p $(dir $@)
	awk '{ print } /DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@
	$(PYTHON_EXE) scripts/check_gate_areas.py $@ $(CELL_LEF)

# Floorplan
floorplan: $(FLOW)/floorplan.odb

$(KEYS)/floorplan.key: $(SYNTH_NETLIST) $(FLOW_SRAM_VIEW) $(FLOW_SRAM_LEF) $(FLOW_SCRIPTS) flow/floorplan.tcl $(SDC) FORCE
	$(call refresh_key,FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA) $(LAYOUT_TOOL_VERSION))

$(FLOW)/floorplan.odb: $(KEYS)/floorplan.key
	$(call run_layout_stage,floorplan)

# Power grid
pdn: $(FLOW)/pdn.odb

$(KEYS)/pdn.key: $(FLOW)/floorplan.odb $(FLOW_SCRIPTS) flow/pdn.tcl FORCE
	$(call refresh_key,$(LAYOUT_TOOL_VERSION))

$(FLOW)/pdn.odb: $(KEYS)/pdn.key
	$(call run_layout_stage,pdn,$(FLOW)/floorplan.odb)

# Placement
place: $(FLOW)/place.odb

$(KEYS)/place.key: $(FLOW)/pdn.odb $(FLOW_SCRIPTS) $(call stage_hooks,report) flow/place.tcl flow/place_guide.txt flow/report.tcl flow/scan.tcl flow/sram_drivers.tcl flow/sram_capture.tcl $(SDC) FORCE
	$(call refresh_key,$(LAYOUT_TOOL_VERSION))

# The timing reports by path group are written in func mode, in a session of their own.
$(FLOW)/place.odb: $(KEYS)/place.key
	$(call run_layout_stage,place,$(FLOW)/pdn.odb)
	$(call run_layout_stage,report,$(FLOW)/place.odb,FLOW_MODE=func FLOW_STAGE=placed,place_report)

# Clock tree
cts: $(FLOW)/cts.odb

$(KEYS)/cts.key: $(FLOW)/place.odb $(FLOW_SCRIPTS) $(call stage_hooks,post_cts report) flow/cts.tcl flow/report.tcl $(SDC) FORCE
	$(call refresh_key,$(LAYOUT_TOOL_VERSION))

$(FLOW)/cts.odb: $(KEYS)/cts.key
	$(call run_layout_stage,cts,$(FLOW)/place.odb)
	$(call run_layout_stage,report,$(FLOW)/cts.odb,FLOW_MODE=func FLOW_STAGE=cts,cts_report)

# Global routing
groute: $(FLOW)/groute.odb

$(KEYS)/groute.key: $(FLOW)/cts.odb $(FLOW_SCRIPTS) flow/groute.tcl $(SDC) FORCE
	$(call refresh_key,$(LAYOUT_TOOL_VERSION))

$(FLOW)/groute.odb: $(KEYS)/groute.key
	$(call run_layout_stage,groute,$(FLOW)/cts.odb)

# Detailed routing
route: $(FLOW)/route.odb

$(KEYS)/route.key: $(FLOW)/groute.odb $(FLOW_SCRIPTS) $(call stage_hooks,post_route report) flow/route.tcl flow/report.tcl $(SDC) FORCE
	$(call refresh_key,$(LAYOUT_TOOL_VERSION))

$(FLOW)/route.odb: $(KEYS)/route.key
	$(call run_layout_stage,route,$(FLOW)/groute.odb)
	$(call run_layout_stage,report,$(FLOW)/route.odb,FLOW_MODE=func FLOW_STAGE=routed,route_report)

# Engineering change on the routed layout
eco: $(FLOW)/eco.odb

$(KEYS)/eco.key: $(FLOW)/route.odb $(FLOW_SCRIPTS) $(call stage_hooks,eco_setup eco_hold) flow/eco.tcl $(SDC) FORCE
	$(call refresh_key,$(LAYOUT_TOOL_VERSION))

$(FLOW)/eco.odb: $(KEYS)/eco.key
	$(call run_layout_stage,eco,$(FLOW)/route.odb)

# Closure on the routed layout
# The stage times the layout on parasitics that OpenROAD extracts as sign-off does, and mends
# setup, recovery, slew and port skew by resizing cells and moving port registers' clock pins.
closure: $(FLOW)/closure.odb

$(KEYS)/closure.key: $(FLOW)/eco.odb $(FLOW_SCRIPTS) $(call stage_hooks,closure_layers) flow/closure.tcl flow/extract_spef.tcl $(SDC) FORCE
	$(call refresh_key,$(LAYOUT_TOOL_VERSION))

$(FLOW)/closure.odb: $(KEYS)/closure.key
	$(call run_layout_stage,closure,$(FLOW)/eco.odb)

# Final layout and netlist
# The final views are written from the closure stage, or from the stage that FINAL_STAGE names.
# The group-energy revision, whose routes do not close, keeps the engineering change's layout.
FINAL_STAGE ?= closure
final: $(FLOW)/final.def

$(KEYS)/final.key: $(FLOW)/$(FINAL_STAGE).odb $(FLOW_SCRIPTS) flow/final.tcl flow/sram_drivers.tcl $(SDC) FORCE
	$(call refresh_key,$(LAYOUT_TOOL_VERSION))

$(FLOW)/final.def: $(KEYS)/final.key
	$(call run_layout_stage,final,$(FLOW)/$(FINAL_STAGE).odb)

# Layout stream
# The kit's layouts replace the cells and macros of the DEF, and the pin shapes are copied to
# the drawing datatype.
PYTHON_EXE ?= python3
TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

gds: $(FLOW)/final.gds

$(KEYS)/gds.key: $(FLOW)/final.def $(FLOW_SRAM_LEF) scripts/stream_gds.py FORCE
	$(call refresh_key,$(PDK_ROOT))

$(FLOW)/final.gds: $(KEYS)/gds.key
	$(PYTHON_EXE) scripts/stream_gds.py --top $(TOP) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(FLOW_SRAM_LEF) \
		$(FLOW)/final.def $@ > $(LOGS)/stream_gds.log 2>&1 || { tail -n 20 $(LOGS)/stream_gds.log; exit 1; }
	tail -n 3 $(LOGS)/stream_gds.log

# Hand-off views
# Each corner is written in a session of its own, with only that corner loaded: the timing model
# of each mode, the parasitics and the constraints of each mode. The slow corner's session also
# writes the abstract, the netlists and the pin order.
VIEWS := $(FLOW)/views/handoff
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_COMMON := $(addprefix $(VIEWS)/$(TOP),.lef .v .pg.v .pins)
view_corner = $(addprefix $(VIEWS)/$(TOP)_,$(1).lib shift_$(1).lib $(1).spef func_$(1).sdc shift_$(1).sdc)

views: $(foreach corner,$(VIEW_CORNERS),$(call view_corner,$(corner))) $(VIEW_COMMON) $(FLOW)/final.gds

$(KEYS)/views.key: $(FLOW)/final.def $(FLOW_SCRIPTS) $(call stage_hooks,views) flow/views.tcl $(SDC) FORCE
	$(call refresh_key,$(LAYOUT_TOOL_VERSION))

$(call view_corner,ss_100C_1v60) $(VIEW_COMMON) &: $(KEYS)/views.key
	$(call run_layout_stage,views,$(FLOW)/final.odb,FLOW_VIEWS=$(VIEWS) FLOW_CORNER=ss_100C_1v60,views_ss_100C_1v60)

$(call view_corner,tt_025C_1v80) &: $(KEYS)/views.key
	$(call run_layout_stage,views,$(FLOW)/final.odb,FLOW_VIEWS=$(VIEWS) FLOW_CORNER=tt_025C_1v80,views_tt_025C_1v80)

$(call view_corner,ff_n40C_1v95) &: $(KEYS)/views.key
	$(call run_layout_stage,views,$(FLOW)/final.odb,FLOW_VIEWS=$(VIEWS) FLOW_CORNER=ff_n40C_1v95,views_ff_n40C_1v95)

# Netlist simulations
# A pattern is flushed through every scan chain of the final netlist, and a four-state run
# checks that no control output is unknown after reset.
NETLIST_SIM_NETLIST ?= $(FLOW)/final.v

NETLIST_SIM_OUT ?= build/netlist_sim

scan-flush reset-x: $(NETLIST_SIM_NETLIST)
	$(call run_netlist_sim,$@,$<,$(NETLIST_SIM_OUT)/$@)

# Equivalence
# The final netlist is proven equal to the RTL with scan_en held low and the scan outputs
# left out, and the macros compared at their pins.
equiv: $(FLOW)/final.def
	$(call run_equivalence,$(FLOW)/final.v,$(FLOW)/equiv)

# Testbench run outside the sign-off set
# Three frames with neither a vector nor an event lie outside the interface, and the lane
# positions can't follow them. The run is kept as a listed miss.
bench-quiet-gap:
	scripts/run_bench.sh +test=wrap +seed=9 +quiet_gap

# Cell count and utilization
# The placed standard cells are counted by class, with the synthesized netlist's own names
# telling its cells from those that the layout added. The synthesized count must stay within 1%
# of the plan's 88,520 and the synthesized area at 53% of the placeable core.
CELLS_DEF ?= $(FLOW)/final.def
check-cells:
	CELLS_DEF=$(CELLS_DEF) CELLS_SUMMARY=$(SYNTH_DIR)/summary.txt CELLS_NETLIST=$(SYNTH_NETLIST) \
		openroad -exit scripts/report_cells.tcl 2>&1 \
		| grep -v "^\[INFO ODB\|NOWIREEXTENSIONATPIN\|^$$" | tee $(REPORTS)/cells.rpt; exit $${PIPESTATUS[0]}

# Floorplan check
check-floorplan: $(FLOW)/place.odb
	CHECK_DEF=$(FLOW)/place.def CHECK_NETLIST=$(SYNTH_NETLIST) openroad -exit scripts/check_floorplan.tcl 2>&1 \
		| grep -v "^\[INFO ODB\|NOWIREEXTENSIONATPIN\|^$$" | tee $(REPORTS)/check_floorplan.rpt; \
		exit $${PIPESTATUS[0]}

# Layout picture
picture: $(REPORTS)/placed.png

$(REPORTS)/placed.png: $(FLOW)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/place.def PICTURE_PNG=$@ CONGESTION_PNG=$(REPORTS)/placed_congestion.png \
		openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	@test -s $@ -a -s $(REPORTS)/placed_congestion.png || { echo "make picture: no image written" >&2; exit 1; }

# Whole sign-off
# Both revisions' layouts and hand-off views are rebuilt where their inputs changed. The sign-off
# command runs every check in both modes at all three corners on the base and then on the
# group-energy revision, one run after the other, each recording its figures, and then the
# project's own checks run on each final layout. A project check that signoff/pending lists under
# its name (dashes as underscores) is a listed miss: its failure is reported and does not fail
# the target, and a pass does, since the list would then be wrong.
SIGNOFF_OUT ?= build/signoff/fef
PROJECT_CHECKS := check-floorplan check-cells scan-flush reset-x equiv bench-quiet-gap check-capture-skew
ENERGY_SIGNOFF_CONFIG := signoff/fef_energy.toml
ENERGY_SIGNOFF_OUT ?= build/signoff/fef_energy
ENERGY_PROJECT_CHECKS := energy-check-cells energy-scan-flush energy-reset-x energy-check-capture-skew

signoff: gds views energy-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT) || status=1; \
	signoff run $(ENERGY_SIGNOFF_CONFIG) --record --out $(ENERGY_SIGNOFF_OUT) || status=1; \
	for step in $(PROJECT_CHECKS) $(ENERGY_PROJECT_CHECKS); do \
		key=$$(echo $$step | tr - _); \
		listed=$$(grep -c "^$$key " signoff/pending || true); \
		echo "signoff: $$step"; \
		if $(MAKE) --no-print-directory $$step > $(LOGS)/signoff_$$key.log 2>&1; then \
			if [ "$$listed" -gt 0 ]; then echo "signoff: $$step passed, but signoff/pending lists it"; status=1; \
			else echo "signoff: $$step passed"; fi; \
		elif [ "$$listed" -gt 0 ]; then echo "signoff: $$step fails, listed in signoff/pending"; \
		else echo "signoff: $$step FAILED"; tail -n 20 $(LOGS)/signoff_$$key.log; status=1; fi; \
	done; \
	exit $$status

# Continuous integration
# Sign-off's function checks, the flow at full size through detailed routing, the early sign-off
# run on the placed layout, the floorplan check, sign-off's constraint, macro, supply, routing
# and slack checks on the routed layout, and the proof of the final netlist against the RTL.
# Each step reports, and the last line counts them. A failure that signoff/pending lists leaves a
# sign-off step open, not failed, and a listed project check counts as make signoff counts it.
SIGNOFF_CONFIG := signoff/fef.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_ROUTED_CHECKS ?= sdc,constrained,macros,grid,routing,slack

CI_FUNCTION_JOBS ?= 4
CI_ROUTED_JOBS ?= 6

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_JOBS) --only $(CI_CHECKS) --out build/signoff/ci-function

ci-early: $(FLOW)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place.def --out build/signoff/ci-early

ci-routed: $(FLOW)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(CI_ROUTED_JOBS) --only $(CI_ROUTED_CHECKS) --out build/signoff/ci-routed

# Run checks beside the flow
# The function checks need no layout, the placed checks only the placement, and the proof only
# the final netlist, so they run beside the flow's later stages and the routed checks, and CI
# takes less time. Each side job names the layout file that it reads as old (-o), so that it
# never refreshes the stage keys that the flow is refreshing. Its output is kept apart and shown
# when the flow's steps end.
ci:
	@mkdir -p build; passed=0; failed=0; \
	echo "ci: ci-function, beside the flow (build/ci-function.log)"; \
	$(MAKE) --no-print-directory ci-function > build/ci-function.log 2>&1 & function_job=$$!; \
	echo "ci: place"; \
	if $(MAKE) --no-print-directory place; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: place failed"; fi; \
	echo "ci: ci-early and check-floorplan, beside the tree and routing (build/ci-placed.log)"; \
	( placed_failed=0; \
	  for step in ci-early check-floorplan; do \
		echo "ci: $$step"; \
		listed=$$(grep -c "^$$(echo $$step | tr - _) " signoff/pending || true); \
		if $(MAKE) --no-print-directory -o $(FLOW)/place.odb $$step; then \
			if [ "$$listed" -gt 0 ]; then placed_failed=$$((placed_failed + 1)); echo "ci: $$step passed, but signoff/pending lists it"; fi; \
		elif [ "$$listed" -gt 0 ]; then echo "ci: $$step fails, listed in signoff/pending"; \
		else placed_failed=$$((placed_failed + 1)); echo "ci: $$step failed"; fi; \
	  done; \
	  exit $$placed_failed ) > build/ci-placed.log 2>&1 & placed_job=$$!; \
	echo "ci: gds"; \
	if $(MAKE) --no-print-directory gds; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: gds failed"; fi; \
	echo "ci: equiv, beside ci-routed (build/ci-equiv.log)"; \
	$(MAKE) --no-print-directory -o $(FLOW)/final.def equiv > build/ci-equiv.log 2>&1 & equiv_job=$$!; \
	echo "ci: ci-routed"; \
	if $(MAKE) --no-print-directory ci-routed; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: ci-routed failed"; fi; \
	wait $$placed_job; placed_failed=$$?; \
	cat build/ci-placed.log; \
	passed=$$((passed + 2 - placed_failed)); failed=$$((failed + placed_failed)); \
	if wait $$equiv_job; then passed=$$((passed + 1)); status=passed; else failed=$$((failed + 1)); status=failed; fi; \
	cat build/ci-equiv.log; \
	echo "ci: equiv $$status"; \
	if wait $$function_job; then passed=$$((passed + 1)); status=passed; else failed=$$((failed + 1)); status=failed; fi; \
	cat build/ci-function.log; \
	echo "ci: ci-function $$status"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SRAM read access
# ngspice runs of the macro's read at ss, tt and ff, on the kit's netlist and on one with
# leaf cells extracted from the kit's layout (doc/sram_read_access.rst). Each takes minutes.
sram-read:
	THREADS=4 sim/sram_read/run.sh

# Picture for the README
# doc/images/routed.png is generated by this target from the final layout and committed.
DOC_PICTURE ?= doc/images/routed.png

doc-picture: $(FLOW)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/final.def PICTURE_PNG=$(DOC_PICTURE) PICTURE_WIDTH=1000 \
		openroad -exit flow/picture.tcl > $(LOGS)/doc_picture.log 2>&1
	@test -s $(DOC_PICTURE) || { echo "make doc-picture: no image written" >&2; exit 1; }

# Picture of the revision's layout
energy-doc-picture: energy-final
	+$(call energy_make,doc-picture DOC_PICTURE=doc/images/routed_energy.png)

# SRAM read paths and clock trees
# Each corner is timed in a session of its own, from the final netlist and that corner's
# parasitics. The slow corner gives each macro's worst read-path setup and the insertion delay
# of both clocks, the fast corner the read paths' hold.
TIMING_CORNERS := ss_100C_1v60 ff_n40C_1v95
TIMING_SPEFS := $(foreach corner,$(TIMING_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)

timing-report: $(foreach corner,$(TIMING_CORNERS),$(REPORTS)/timing_$(corner).rpt)

# Keep the parasitics
# Only a pattern rule names the fast corner's parasitics, so make would delete them after the
# report as an intermediate file.
.SECONDARY: $(TIMING_SPEFS)

$(REPORTS)/timing_%.rpt: $(VIEWS)/$(TOP)_%.spef $(FLOW_SRAM_VIEW) $(FLOW_SRAM_LEF) scripts/report_timing.tcl $(SDC)
	@mkdir -p $(LOGS) $(REPORTS)
	TIMING_CORNER=$* TIMING_NETLIST=$(FLOW)/final.v TIMING_SPEF=$< TIMING_REPORT=$@ FLOW_SDC=$(SDC) \
		FLOW_SRAM_LIB=$(FLOW_SRAM_VIEW) FLOW_SRAM_LEF=$(FLOW_SRAM_LEF) \
		openroad -exit scripts/report_timing.tcl > $(LOGS)/timing_$*.log 2>&1 || { tail -n 20 $(LOGS)/timing_$*.log; exit 1; }
	grep -h "^timing:" $(LOGS)/timing_$*.log

# scan_en window
# scan_en is held constant in both timed modes, so sign-off does not time it. Each corner is
# timed in a session of its own from the hand-off netlist and that corner's parasitics, with
# scan_en free. SCAN_EN_VIEWS names the views of another build.
SCAN_EN_VIEWS ?= $(VIEWS)
SCAN_EN_REPORTS ?= $(REPORTS)

scan-en-window: $(foreach corner,$(VIEW_CORNERS),$(SCAN_EN_REPORTS)/scan_en_$(corner).rpt)

$(SCAN_EN_REPORTS)/scan_en_%.rpt: $(SCAN_EN_VIEWS)/$(TOP)_%.spef $(SCAN_EN_VIEWS)/$(TOP).v scripts/scan_en_window.tcl $(SDC) flow/settings.tcl
	@mkdir -p $(LOGS) $(SCAN_EN_REPORTS)
	SCAN_EN_CORNER=$* SCAN_EN_VIEWS=$(SCAN_EN_VIEWS) SCAN_EN_REPORT=$@ \
		sta -no_init -no_splash -exit scripts/scan_en_window.tcl > $(LOGS)/scan_en_$*.log 2>&1 || { tail -n 20 $(LOGS)/scan_en_$*.log; exit 1; }
	grep -h "^scan_en:" $(LOGS)/scan_en_$*.log

# Timing model check
# Each model is timed against the netlist, its corner's parasitics and the constraints that it
# was written from, in a session of its own for each corner and mode. MODEL_FLOW names the
# flow folder of another build.
MODEL_FLOW ?= $(FLOW)
MODEL_REPORTS ?= $(REPORTS)
MODEL_CHECKS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(MODEL_REPORTS)/models_$(mode)_$(corner).rpt))

check-models: $(MODEL_CHECKS)

$(MODEL_CHECKS): $(MODEL_REPORTS)/models_%.rpt: $(foreach corner,$(VIEW_CORNERS),$(MODEL_FLOW)/views/handoff/$(TOP)_$(corner).spef) scripts/check_models.tcl
	@mkdir -p $(LOGS) $(MODEL_REPORTS)
	@stem=$*; MODEL_FLOW=$(MODEL_FLOW) MODEL_MODE=$${stem%%_*} MODEL_CORNER=$${stem#*_} \
		sta -no_init -no_splash -threads 1 -exit scripts/check_models.tcl > $(LOGS)/models_$*.log 2>&1; \
		status=$$?; grep "^models:" $(LOGS)/models_$*.log > $@.new; \
		if [ $$status -ne 0 ]; then grep "^models: FAIL" $@.new || tail -n 20 $(LOGS)/models_$*.log; rm -f $@.new; \
		else tail -n 1 $@.new; mv $@.new $@; fi; \
		exit $$status

# SRAM read capture skew
# The kit's view launches read data at the falling edge, so the timer's hold check of the read
# paths can't fail. Each capture register's clock is held instead to the bound on its lead over
# the macro's clock pin that doc/sram_read_access.rst derives, at each corner in a session of its
# own, from the hand-off netlist and that corner's parasitics. CAPTURE_SKEW_FLOW names the flow
# folder of another build.
CAPTURE_SKEW_FLOW ?= $(FLOW)
CAPTURE_SKEW_REPORTS ?= $(CAPTURE_SKEW_FLOW)/reports
CAPTURE_SKEW_CHECKS := $(foreach corner,$(VIEW_CORNERS),$(CAPTURE_SKEW_REPORTS)/capture_skew_$(corner).rpt)

check-capture-skew: $(CAPTURE_SKEW_CHECKS)

$(CAPTURE_SKEW_CHECKS): $(CAPTURE_SKEW_REPORTS)/capture_skew_%.rpt: $(CAPTURE_SKEW_FLOW)/views/handoff/$(TOP)_%.spef \
		$(CAPTURE_SKEW_FLOW)/views/handoff/$(TOP).v scripts/check_capture_skew.tcl $(SDC) flow/settings.tcl
	@mkdir -p $(LOGS) $(CAPTURE_SKEW_REPORTS)
	CAPTURE_SKEW_CORNER=$* CAPTURE_SKEW_FLOW=$(CAPTURE_SKEW_FLOW) CAPTURE_SKEW_REPORT=$@ \
		sta -no_init -no_splash -exit scripts/check_capture_skew.tcl > $(LOGS)/capture_skew_$*.log 2>&1 \
		|| { tail -n 30 $(LOGS)/capture_skew_$*.log; exit 1; }
	grep -h "^capture_skew:" $(LOGS)/capture_skew_$*.log | tail -n 2

# Group-energy revision
# The revision's sources are a copy of the base's with the patches of eco/energy applied in
# order, so that rtl/ and tb/ keep building the base. A patch must apply exactly, without fuzz,
# because a hunk placed by fuzz could change the RTL unseen.
ENERGY := $(CURDIR)/build/energy
ENERGY_SRC := $(ENERGY)/src
ENERGY_PATCHES := eco/energy/model.patch eco/energy/rtl.patch $(wildcard eco/energy/bench.patch)
ENERGY_BASE := $(wildcard rtl/*.sv tb/*.sv tb/*/*.* constraints/*) design.json

energy-src: $(ENERGY_SRC)/.patched

$(ENERGY)/src.key: $(ENERGY_PATCHES) $(ENERGY_BASE) FORCE
	@mkdir -p $(ENERGY)
	$(call refresh_key,$(ENERGY_PATCHES))

$(ENERGY_SRC)/.patched: $(ENERGY)/src.key
	rm -rf $(ENERGY_SRC)
	mkdir -p $(ENERGY_SRC)
	cp -r rtl tb constraints design.json $(ENERGY_SRC)/
	@for patch_file in $(ENERGY_PATCHES); do \
		echo "energy-src: applying $$patch_file"; \
		patch -d $(ENERGY_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch_file \
			|| { echo "energy-src: $$patch_file does not apply to the base" >&2; exit 1; }; \
	done
	touch $@

# Layout of the revision
# The revision keeps the base's outline, pins, macros and grid. Its floorplan is read from the
# base's final layout and not worked out again, because the base's floorplan sizes the north strip
# from the register block's area, which the revision enlarges, so the macros would move. From the
# grid on, the base's own stage scripts run in a make of their own on the revision's folder.
ENERGY_FLOW := $(ENERGY)/flow
ENERGY_BASE_FLOW ?= $(CURDIR)/build/flow
ENERGY_START := $(ENERGY_BASE_FLOW)/final.def
ENERGY_STAGES := pdn place cts groute route eco final gds views

# Run the base's make on the revision's folder
# The revision's routes hold shorts (run release), which the extraction refuses unless told, so
# its views are written from a layout with faults, for planning only.
# The inner make reads the synthesis rule before this block, so the source list can't name its
# variables. The folder goes in written out and the wildcard is left to the inner make, which
# then lists the patched sources once they exist. -o keeps the inner make from building the
# floorplan again with the base's script. The recipes are marked with +, because make does not
# see the make command inside the call, and would leave it out of make -n and the job server.
ENERGY_RTL = $(ENERGY_SRC)/rtl/fef_pkg.sv $$(filter-out %/fef_pkg.sv,$$(sort $$(wildcard $(ENERGY_SRC)/rtl/*.sv)))
energy_make = $(MAKE) --no-print-directory FLOW=$(ENERGY_FLOW) ENERGY_BASE_FLOW=$(ENERGY_BASE_FLOW) \
	RTL_FILES='$(ENERGY_RTL)' NETLIST_SIM_OUT=$(ENERGY)/netlist_sim VIEWS_ALLOW_FAULTS=1 FINAL_STAGE=eco -o $(ENERGY_FLOW)/floorplan.odb $(1)

energy-synth: energy-src
	+$(call energy_make,synth)

energy-floorplan: energy-synth $(ENERGY_START)
	+$(call energy_make,$(ENERGY_FLOW)/floorplan.def)

$(addprefix energy-,$(ENERGY_STAGES)): energy-%: energy-floorplan
	+$(call energy_make,$*)

# Build the revision's stages one make at a time
# Each energy target calls a make of its own on the same folder, and under make -j two of them
# built every stage at once in run release, with their logs interleaved.
energy-views: energy-gds
energy-gds: energy-final
energy-final: energy-eco

# Floorplan stage of the inner make
ifeq ($(FLOW),$(ENERGY_FLOW))
$(KEYS)/eco_floorplan.key: $(SYNTH_NETLIST) $(FLOW_SRAM_VIEW) $(FLOW_SRAM_LEF) $(FLOW_SCRIPTS) flow/eco_floorplan.tcl $(ENERGY_START) $(SDC) FORCE
	$(call refresh_key,$(LAYOUT_TOOL_VERSION))

$(FLOW)/floorplan.def: $(KEYS)/eco_floorplan.key
	$(call run_layout_stage,eco_floorplan,,FLOW_START=$(ENERGY_START))
endif

# Cell count and utilization of the revision
# The revision's synthesized netlist is held to the base's figures plus the planned 5,840 cells
# and 59,600 um2 of the group-energy test (doc/group_energy.rst), and to 57% of the base's
# placeable core.
ENERGY_PLANNED := CELLS_PLANNED_CELLS=94360 CELLS_PLANNED_AREA=883418 CELLS_PLANNED_UTILIZATION=57

energy-check-cells:
	+$(ENERGY_PLANNED) $(call energy_make,check-cells)

# Netlist runs of the revision
energy-scan-flush energy-reset-x: energy-final
	+$(call energy_make,$(patsubst energy-%,%,$@))

# SRAM read capture skew of the revision
energy-check-capture-skew: energy-views
	+$(call energy_make,check-capture-skew)

clean:
	rm -rf $(FLOW)
