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
FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl

include tools/tools.mk
.DEFAULT_GOAL := synth

ifeq ($(filter $(WINDOW_DEPTH),$(shell seq 12 40)),)
$(error WINDOW_DEPTH=$(WINDOW_DEPTH) lies outside 12 to 40)
endif

LAYOUT_ENV = FLOW_BUILD=$(FLOW) FLOW_SDC=$(SDC) FLOW_SRAM_LIB=$(FLOW_SRAM_VIEW) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	$(if $(FLOORPLAN_CELL_AREA),FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA))

.PHONY: synth floorplan pdn place cts route eco check-floorplan picture ci ci-function ci-early doc-picture sram-read clean FORCE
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

$(KEYS)/synth.key: $(RTL_FILES) tools/synth.tcl $(SDC) FORCE
	$(call refresh_key,WINDOW_DEPTH=$(WINDOW_DEPTH) $(SYNTH_TOOL_VERSION))

$(SYNTH_NETLIST): $(KEYS)/synth.key
	@mkdir -p $(SYNTH_DIR)
	$(run_synthesis)
	$(report_synthesis)

# Flow copy of the SRAM view
# The copy drops the 0.04 ns pin limit that stalls repair. Sign-off reads the kit's view.
$(FLOW_SRAM_VIEW): $(SRAM_VIEW)
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Floorplan
floorplan: $(FLOW)/floorplan.odb

$(KEYS)/floorplan.key: $(SYNTH_NETLIST) $(FLOW_SRAM_VIEW) $(FLOW_SCRIPTS) flow/floorplan.tcl $(SDC) FORCE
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

$(KEYS)/place.key: $(FLOW)/pdn.odb $(FLOW_SCRIPTS) flow/place.tcl flow/place_report.tcl flow/scan.tcl flow/sram_drivers.tcl $(SDC) FORCE
	$(call refresh_key,$(LAYOUT_TOOL_VERSION))

# The timing reports by path group are written in func mode, in a session of their own.
$(FLOW)/place.odb: $(KEYS)/place.key
	$(call run_layout_stage,place,$(FLOW)/pdn.odb)
	$(call run_layout_stage,place_report,$(FLOW)/place.odb,FLOW_MODE=func)

# Later stages
# The clock tree and routing scripts are first versions that no run has tried yet.
cts route eco:
	@echo "make $@: this stage is not part of the flow yet, which ends at placement" >&2
	@exit 1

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

# Continuous integration
# Sign-off's function checks, the flow at full size as far as it reaches, the early sign-off
# run on the placed layout and the floorplan check. Each step reports, and the last line counts them.
SIGNOFF_CONFIG := signoff/fef.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci-function

ci-early: $(FLOW)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place.def --out build/signoff/ci-early

ci:
	@passed=0; failed=0; \
	for step in ci-function place ci-early check-floorplan; do \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SRAM read access
# ngspice runs of the macro's read at ss, tt and ff, on the kit's netlist and on one with
# leaf cells extracted from the kit's layout (doc/sram_read_access.rst). Each takes minutes.
sram-read:
	THREADS=4 sim/sram_read/run.sh

# Picture for the README
# doc/images/placed.png is generated by this target from the placed layout and committed.
doc-picture: $(FLOW)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/place.def PICTURE_PNG=doc/images/placed.png PICTURE_WIDTH=640 \
		openroad -exit flow/picture.tcl > $(LOGS)/doc_picture.log 2>&1
	@test -s doc/images/placed.png || { echo "make doc-picture: no image written" >&2; exit 1; }

clean:
	rm -rf $(FLOW)
