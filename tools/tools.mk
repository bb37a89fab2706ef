# Tool commands for synthesis and layout

GATESYN ?= gatesyn
LAYPNR ?= laypnr
TOOL_THREADS ?= 8
LAYOUT_HOOKS := $(CURDIR)/tools/hooks

SYNTH_TOOL_VERSION := $(shell $(GATESYN) --version 2>&1 | head -n 1)
LAYOUT_TOOL_VERSION := $(shell $(LAYPNR) --version 2>&1 | head -n 1)

# Synthesize
# The script reads its inputs from the environment.
define run_synthesis
	TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) WINDOW_DEPTH=$(WINDOW_DEPTH) SYNTH_THREADS=$(TOOL_THREADS) \
	SDC_FILE=$(SDC) SIGNOFF_MODE=func RTL_FILES="$(RTL_FILES)" \
	$(GATESYN) tools/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -n 20 $(LOGS)/synth.log; exit 1; }
endef

# Count cells and area
# Buffers, delay cells and tie cells are counted apart, and the macros stay out of the
# standard-cell area.
define report_synthesis
	awk '$$3 ~ /^sky130_fd_sc_hd__/ { cells += $$1; area += $$2; \
	        if ($$3 ~ /__(buf|clkbuf|dlygate|dlymetal|conb)_/) { extra += $$1 } } \
	     $$3 ~ /^sky130_sram_/ { macros += $$1; macro_area += $$2 } \
	     END { printf "standard cells %d\nbuffers and ties %d\ncells without buffers and ties %d\nstandard-cell area um2 %.1f\nmacros %d\nmacro area um2 %.1f\n", \
	           cells, extra, cells - extra, area, macros, macro_area }' $(SYNTH_DIR)/cells.rpt > $(SYNTH_DIR)/summary.txt
	grep -h "registers\|worst slack\|total negative" $(SYNTH_DIR)/results.rpt >> $(SYNTH_DIR)/summary.txt
	cat $(SYNTH_DIR)/summary.txt
endef

# Run one layout stage script
# The stage reads its inputs from the environment, and the previous stage's database where
# one is named, and writes its log. A third argument adds settings to the environment, and a
# fourth names the log.
define run_layout_stage
	$(LAYOUT_ENV) $(if $(2),FLOW_DB=$(2)) $(3) $(LAYPNR) -exit flow/$(1).tcl > $(LOGS)/$(or $(4),$(1)).log 2>&1 || { tail -n 20 $(LOGS)/$(or $(4),$(1)).log; exit 1; }
	grep -h "^flow:\|^scan:\|^sram drivers:\|^Total \|GRT-9011" $(LOGS)/$(or $(4),$(1)).log || true
endef

# Check that the flow's tools are installed
.PHONY: check-tools
check-tools:
	@for tool in $(GATESYN) $(LAYPNR); do \
		command -v $$tool >/dev/null 2>&1 || { echo "required tool $$tool is missing"; exit 1; }; \
	done

# Run a netlist simulation
# The first argument names the test, the second the netlist and the third the output folder.
define run_netlist_sim
	tools/netlist_sim.sh $(1) $(2) --out $(3)
endef

# Prove a netlist equal to the RTL
# The first argument names the netlist and the second the work folder.
define run_equivalence
	TOP=$(TOP) WINDOW_DEPTH=$(WINDOW_DEPTH) RTL_FILES="$(RTL_FILES)" EQUIV_HINTS=$(SYNTH_DIR)/stages \
		tools/equiv.sh $(1) $(2)
endef
