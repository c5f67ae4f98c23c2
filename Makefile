# ============================================================================
# Makefile
# Build, checks and sign-off of npd
# ============================================================================
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.SUFFIXES:
.DELETE_ON_ERROR:

# build/ may be a link made by hand; a clean checkout gets a plain folder.
$(shell if [ ! -d build ]; then if [ -L build ]; then mkdir -p "$$(readlink build)"; \
  else mkdir -p build; fi; fi)

# The release's SRAM macros, which design.json lists
SRAM_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

include tools/tools.mk

# A copy made for release 1.1 to 4.2 holds release.mk, which sets RELEASE.
-include release.mk
RELEASE   ?= 1.0

# PLACED is the build whose floorplan and placement the checks read.
DESIGN    := npd
BUILD     := build/$(DESIGN)
SDC_FUNC  := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
ifeq ($(RELEASE),1.1)
CONFIG    := signoff/$(DESIGN)-1.1.toml
BASE      := build/base
PLACED    := $(BASE)
export NPD_BASE := $(BASE)
else ifeq ($(RELEASE),2.0)
# The 125 MHz grade, a new layout of its own with the clock of 8.00 ns
CONFIG    := signoff/$(DESIGN)_125.toml
PLACED    := $(BUILD)
SDC_FUNC  := constraints/$(DESIGN)_125_func.sdc
export NPD_SDC_FUNC := $(SDC_FUNC)
export NPD_GRADE    := 125
else ifeq ($(RELEASE),2.1)
# The 125 MHz grade with its holding banks behind clock gates, a new layout
# in the grade's slot
CONFIG    := signoff/$(DESIGN)_125_lp.toml
PLACED    := $(BUILD)
REFERENCE_LEF := views/2.0/npd.lef
SDC_FUNC  := constraints/$(DESIGN)_125_func.sdc
export NPD_SDC_FUNC := $(SDC_FUNC)
export NPD_GRADE    := 125
else ifeq ($(RELEASE),3.0)
# Release 2.1 in the compact outline, a new layout from the floorplan on
CONFIG    := signoff/$(DESIGN)_125_compact.toml
PLACED    := $(BUILD)
SDC_FUNC  := constraints/$(DESIGN)_125_func.sdc
export NPD_SDC_FUNC := $(SDC_FUNC)
export NPD_GRADE    := 125
export NPD_OUTLINE  := compact
POWER_TOML := signoff/$(DESIGN)_power_compact.toml
KEEPOUT    := 1596.48,933.66,1989.60,1326.78
else ifeq ($(RELEASE),3.1)
# Release 3.0 with the memory self-test, a new layout in release 3.0's
# floorplan and pins
CONFIG    := signoff/$(DESIGN)_125_bist.toml
PLACED    := $(BUILD)
SDC_FUNC  := constraints/$(DESIGN)_125_bist_func.sdc
export NPD_SDC_FUNC := $(SDC_FUNC)
export NPD_GRADE    := 125
export NPD_OUTLINE  := compact
export NPD_VARIANT  := bist
POWER_TOML := signoff/$(DESIGN)_power_compact.toml
KEEPOUT    := 1596.48,933.66,1989.60,1326.78
REFERENCE_LEF := views/3.0/npd.lef
else ifeq ($(RELEASE),4.0)
# Release 3.1 with single-port banks that hold two beams a word, a new layout
# in an outline of at most 2,240,000 um2
CONFIG    := signoff/$(DESIGN)_125_sp.toml
PLACED    := $(BUILD)
SDC_FUNC  := constraints/$(DESIGN)_125_bist_func.sdc
export NPD_SDC_FUNC := $(SDC_FUNC)
export NPD_GRADE    := 125
export NPD_OUTLINE  := sp
POWER_TOML := signoff/$(DESIGN)_power_sp.toml
SELFTEST_CONFIG := signoff/$(DESIGN)_125_sp_selftest.toml
SELFTEST_POWER  := signoff/$(DESIGN)_power_sp_selftest.toml
FOOTPRINT  := sp/footprint-4.0.txt
KEEPOUT    := 1441.44,827.82,1834.56,1220.94
else ifneq ($(filter 4.1 4.2,$(RELEASE)),)
# Release 4.0's routed layout with fill, in release 4.0's settings; the
# fill stage's own settings come last (flow/config_fill.tcl). Release 4.2
# fills its own layout of the mended RTL, made in a copy of its own.
ifeq ($(RELEASE),4.1)
CONFIG      := signoff/$(DESIGN)_125_fill.toml
BASE_HASHES := sp/release-4.0.sha256
else
CONFIG      := signoff/$(DESIGN)_125_fix.toml
BASE_HASHES := fix/base-4.2.sha256
endif
PLACED    := $(BUILD)
BASE      := build/base
SDC_FUNC  := constraints/$(DESIGN)_125_bist_func.sdc
export NPD_SDC_FUNC := $(SDC_FUNC)
export NPD_GRADE    := 125
export NPD_OUTLINE  := sp
export NPD_VARIANT  := fill
export NPD_FINAL_SOURCE := fill
FINAL_SOURCE := fill
POWER_TOML := signoff/$(DESIGN)_power_sp.toml
SELFTEST_CONFIG := signoff/$(DESIGN)_125_sp_selftest.toml
SELFTEST_POWER  := signoff/$(DESIGN)_power_sp_selftest.toml
FOOTPRINT  := sp/footprint-4.0.txt
KEEPOUT    := 1441.44,827.82,1834.56,1220.94
REFERENCE_LEF := views/4.0/npd.lef
else
CONFIG    := signoff/$(DESIGN).toml
PLACED    := $(BUILD)
endif
RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export NPD_BUILD := $(BUILD)

.PHONY: all tools synth floorplan pdn place cts trial congestion congestion-faults route eco final report gds views release-views \
        check-lef check-lef-faults check-liberty check-liberty-faults clock-report density spare-list \
        check-floorplan \
        check-final equivalence early model bench test copies signoff signoff-timing picture sim \
        scan-shift xprop power-sources clean FORCE base-check scan-shift-final lane-latency masks \
        masks-faults cases-check release-views-1.1 change-map signoff-1.0 signoff-1.1 \
        equivalence-final release-views-2.0 path-classes bank-reads compare-abstract drain spares-2.0 gate-check phase-power power-table \
        release-views-2.1 spares-2.1 signoff-2.0 base-check-2.0 signoff-2.1 base-check-2.1 \
        release-views-3.0 base-check-3.0 spares-3.0 spare-check drop-share drop-share-faults \
        signoff-3.0 release-views-3.1 spares-3.1 selftest-power selftest-power-faults pin-check pin-check-faults \
        mbist-faults spare-check-faults pin-check-place power-sources-selftest base-check-3.1 \
        signoff-3.1 release-views-4.0 spares-4.0 access-power access-power-faults \
        base-check-4.0 access-counts access-counts-faults fill check-fill check-fill-faults \
        signoff-4.0 base-check-4.1 release-views-4.1 ground-fill ground-fill-check \
        ground-fill-check-faults fill-extraction signoff-4.1 base-check-fixbase base-check-4.2 release-views-4.2

all: place

tools:
	@for program in $(TOOL_PROGRAMS) signoff python3 sha256sum rsync patch; do \
	  command -v $$program > /dev/null || { echo "tools: $$program is not installed"; exit 1; }; \
	done
	@[ -d "$(KIT)" ] || { echo "tools: no IHP kit in $(KIT)"; exit 1; }

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------
# $(call stamp,FILE,INPUTS): FILE holds a hash of the inputs' contents and is
# rewritten only when the hash changes, so a stage is redone when the content
# of an input changes and never for a date alone. A missing input fails here.
define stamp
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; sha256sum $(2) | sha256sum > $$new && \
	  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

FLOW_COMMON := flow/config.tcl flow/config_125.tcl flow/config_compact.tcl flow/config_bist.tcl flow/config_sp.tcl \
               flow/setup.tcl \
               tools/tools.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth/npd.v

$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$@,design.json $(RTL) $(SDC_FUNC) $(TOOL_FILES) scripts/synth_units.py)

$(BUILD)/synth/npd.v: $(BUILD)/synth/inputs.sha256
	$(call synthesize,$(BUILD)/synth,$(SDC_FUNC),$(RTL))
	python3 scripts/synth_units.py $@ $(foreach lib,$(LIBS),--lib $(lib)) > $(BUILD)/synth/units.txt
	cat $(BUILD)/synth/units.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Each stage reads the previous stage's result, so its stamp holds that
# result's content next to the stage's own scripts.
floorplan: $(BUILD)/floorplan/npd.odb

$(BUILD)/floorplan/inputs.sha256: FORCE | $(BUILD)/synth/npd.v
	$(call stamp,$@,$(FLOW_COMMON) flow/scan.tcl flow/floorplan.tcl $(BUILD)/synth/npd.v)

$(BUILD)/floorplan/npd.odb: $(BUILD)/floorplan/inputs.sha256
	$(call layout,floorplan,$(BUILD))

pdn: $(BUILD)/pdn/npd.odb

$(BUILD)/pdn/inputs.sha256: FORCE | $(BUILD)/floorplan/npd.odb
	$(call stamp,$@,$(FLOW_COMMON) flow/pdn.tcl $(BUILD)/floorplan/npd.odb)

$(BUILD)/pdn/npd.odb: $(BUILD)/pdn/inputs.sha256
	$(call layout,pdn,$(BUILD))

place: $(BUILD)/place/npd.def

$(BUILD)/place/inputs.sha256: FORCE | $(BUILD)/pdn/npd.odb
	$(call stamp,$@,$(FLOW_COMMON) flow/scan.tcl flow/spares.tcl flow/read_flops.tcl flow/collars.tcl flow/place.tcl \
	  $(SDC_FUNC) \
	  $(SDC_SHIFT) $(BUILD)/pdn/npd.odb)

$(BUILD)/place/npd.odb $(BUILD)/place/npd.def &: $(BUILD)/place/inputs.sha256
	$(call layout,place,$(BUILD))

cts: $(BUILD)/cts/npd.odb

$(BUILD)/cts/inputs.sha256: FORCE | $(BUILD)/place/npd.odb
	$(call stamp,$@,$(FLOW_COMMON) flow/scan.tcl flow/spares.tcl flow/cts.tcl $(SDC_FUNC) $(BUILD)/place/npd.odb)

$(BUILD)/cts/npd.odb: $(BUILD)/cts/inputs.sha256
	$(call layout,cts,$(BUILD))

route: $(BUILD)/route/npd.odb

$(BUILD)/route/inputs.sha256: FORCE | $(BUILD)/cts/npd.odb
	$(call stamp,$@,$(FLOW_COMMON) flow/route.tcl $(SDC_FUNC) $(BUILD)/cts/npd.odb)

$(BUILD)/route/npd.odb $(BUILD)/route/npd.def &: $(BUILD)/route/inputs.sha256
	$(call layout,route,$(BUILD))

# Global route trial of the floorplan on the clock tree's database, with
# overflow allowed, its guides and timing on global routes
trial: $(BUILD)/trial/endpoints.txt

$(BUILD)/trial/inputs.sha256: FORCE | $(BUILD)/cts/npd.odb
	$(call stamp,$@,$(FLOW_COMMON) flow/trial.tcl $(SDC_FUNC) $(BUILD)/cts/npd.odb)

$(BUILD)/trial/endpoints.txt: $(BUILD)/trial/inputs.sha256
	$(call layout,trial,$(BUILD))

# Congestion of the global route trial by GCell and layer, read at the
# transform, the corner turn and the bank channels before detailed routing
CONGESTION_ARGS = --config flow/config.tcl --guides $(BUILD)/trial/guides.txt --def $(BUILD)/place/npd.def

congestion: $(BUILD)/trial/endpoints.txt
	python3 scripts/congestion_map.py $(CONGESTION_ARGS) --measure wires --png $(BUILD)/trial/congestion.png \
	  | tee $(BUILD)/trial/congestion.txt

congestion-faults: $(BUILD)/trial/endpoints.txt
	python3 scripts/congestion_map.py $(CONGESTION_ARGS) --fault-test

# Parasitics of a routed stage by corner, from its DEF
CORNERS := slow fast
MODES   := func shift

$(BUILD)/route/spef.sha256: FORCE | $(BUILD)/route/npd.def
	$(call stamp,$@,flow/config.tcl flow/extract.tcl tools/tools.mk $(BUILD)/route/npd.def)

$(BUILD)/route/npd_slow.spef $(BUILD)/route/npd_fast.spef &: $(BUILD)/route/spef.sha256
	$(call extract,route,$(BUILD))

ifeq ($(RELEASE),1.1)
# Release 1.1: spare cells connected on the release 1.0 final layout, which
# the copy holds in $(BASE)
eco: $(BUILD)/eco/npd.odb

$(BUILD)/eco/inputs.sha256: FORCE
	$(call stamp,$@,$(FLOW_COMMON) flow/change.tcl $(SDC_FUNC) $(BASE)/final/npd.odb)

$(BUILD)/eco/npd.odb: $(BUILD)/eco/inputs.sha256
	mkdir -p $(BUILD)/change
	$(call layout,change,$(BUILD))
else
# Repair on the routed layout and its extracted parasitics
eco: $(BUILD)/eco/npd.odb

$(BUILD)/eco/inputs.sha256: FORCE | $(BUILD)/route/npd_slow.spef
	$(call stamp,$@,$(FLOW_COMMON) flow/eco.tcl $(SDC_FUNC) $(BUILD)/route/npd.odb \
	  $(BUILD)/route/npd_slow.spef $(BUILD)/route/npd_fast.spef)

$(BUILD)/eco/npd.odb: $(BUILD)/eco/inputs.sha256
	$(call layout,eco,$(BUILD))
endif

ifneq ($(filter 4.1 4.2,$(RELEASE)),)
# Releases 4.1 and 4.2: the base layout (release 4.0's, or release 4.2's own
# of the mended RTL), held to its recorded hashes, its fill cell runs tiled
# again with decap cells, then its metal fill drawn from that layout's GDS
# and put into the database. The fill of Activ and GatPoly goes into the GDS
# alone.
# A later repair fills its own result instead (FILL_SOURCE=eco, with
# fill/eco.patch taking the metal fill out first), and its notes then list
# the change. Every later make call then needs FILL_SOURCE=eco too, or the
# stamp names the base layout again.
FILL_THREADS := 4
FILL_SOURCE  ?= ../base/final
ifeq ($(FILL_SOURCE),../base/final)
FILL_INPUTS  := $(BASE)/final/npd.odb $(BASE)/final/npd.def $(BASE)/final/npd.gds
else
FILL_INPUTS  := $(BUILD)/$(FILL_SOURCE)/npd.odb
endif

fill: $(BUILD)/fill/npd.odb

$(BUILD)/fill/inputs.sha256: FORCE | $(BUILD)/$(FILL_SOURCE)/npd.odb
	$(call stamp,$@,$(FLOW_COMMON) flow/config_fill.tcl flow/fill.tcl scripts/fill_shapes.py \
	  scripts/gds_merge.py $(BASE_HASHES) $(FILL_INPUTS))

$(BUILD)/fill/npd.odb $(BUILD)/fill/npd.def $(BUILD)/fill/device_fill.txt &: $(BUILD)/fill/inputs.sha256
	if [ "$(FILL_SOURCE)" = ../base/final ]; then cd $(BASE) && sha256sum --check $(CURDIR)/$(BASE_HASHES); \
	  else echo "fill: the source is $(FILL_SOURCE), not the base layout"; fi
	mkdir -p $(BUILD)/fill
	NPD_FILL_STEP=cells NPD_FILL_SOURCE=$(FILL_SOURCE) $(call layout,fill,$(BUILD))
	mv $(BUILD)/fill/fill.log $(BUILD)/fill/cells.log
	$(call merge_gds,$(BUILD)/fill/cells/npd.def,$(BUILD)/fill/cells/npd.gds)
	$(PYTHON_EXE) scripts/fill_shapes.py --gds $(BUILD)/fill/cells/npd.gds --keepout $(KEEPOUT) \
	  --metal $(BUILD)/fill/metal_fill.txt --device $(BUILD)/fill/device_fill.txt --threads $(FILL_THREADS) \
	  | tee $(BUILD)/fill/shapes.log
	NPD_FILL_STEP=shapes NPD_FILL_SOURCE=fill/cells $(call layout,fill,$(BUILD))
endif

FINAL_SOURCE ?= eco

final: $(BUILD)/final/npd.def $(BUILD)/final/npd.png

$(BUILD)/final/inputs.sha256: FORCE | $(BUILD)/$(FINAL_SOURCE)/npd.odb
	$(call stamp,$@,$(FLOW_COMMON) flow/final.tcl $(SDC_FUNC) $(BUILD)/$(FINAL_SOURCE)/npd.odb)

$(BUILD)/final/npd.odb $(BUILD)/final/npd.def $(BUILD)/final/npd.v &: $(BUILD)/final/inputs.sha256
	$(call layout,final,$(BUILD))

$(BUILD)/final/npd.png: $(BUILD)/final/npd.def
	$(call draw_layout,$<,$@)

$(BUILD)/final/spef.sha256: FORCE | $(BUILD)/final/npd.def
	$(call stamp,$@,flow/config.tcl flow/extract.tcl tools/tools.mk $(BUILD)/final/npd.def)

$(BUILD)/final/npd_slow.spef $(BUILD)/final/npd_fast.spef &: $(BUILD)/final/spef.sha256
	$(call extract,final,$(BUILD))

# Extracted timing of the final layout, one session for each mode and corner
REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(BUILD)/report/final/$(mode)_$(corner)/slack.tsv))

ifeq ($(RELEASE),1.1)
REPORTS += $(foreach corner,$(CORNERS),$(BUILD)/report/final/change_$(corner)/slack.tsv)

$(BUILD)/report/final/change_%/slack.tsv: $(BUILD)/report/final/inputs.sha256 flow/change_paths.tcl
	$(call change_paths,$*,$(BUILD))
endif

report: $(REPORTS)

$(BUILD)/report/final/inputs.sha256: FORCE | $(BUILD)/final/npd_slow.spef
	$(call stamp,$@,$(FLOW_COMMON) flow/report.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/final/npd.odb \
	  $(BUILD)/final/npd_slow.spef $(BUILD)/final/npd_fast.spef)

$(BUILD)/report/final/%/slack.tsv: $(BUILD)/report/final/inputs.sha256
	$(call report,final,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(BUILD))

# The layout with the kit's cell and macro layouts
gds: $(BUILD)/final/npd.gds

ifneq ($(filter 4.1 4.2,$(RELEASE)),)
GDS_FILL := scripts/add_fill.py $(BUILD)/fill/device_fill.txt
endif

$(BUILD)/final/gds.sha256: FORCE | $(BUILD)/final/npd.def
	$(call stamp,$@,tools/tools.mk scripts/gds_merge.py $(GDS_FILL) $(BUILD)/final/npd.def)

$(BUILD)/final/npd.gds: $(BUILD)/final/gds.sha256
	$(call merge_gds,$(BUILD)/final/npd.def,$@)
ifneq ($(filter 4.1 4.2,$(RELEASE)),)
	$(PYTHON_EXE) $(GDS_FILL) $@ --top $(DESIGN)
endif

# Hand-off views: abstract, timing models and parasitics by corner, netlist,
# constraints, pin order and the GDS. Each corner is written in a session of
# its own, so that no view takes another corner's delays.
VIEWS := $(addprefix $(BUILD)/views/npd,.lef .v .pins _slow.lib _fast.lib _slow.spef _fast.spef)

views: $(VIEWS) $(BUILD)/views/npd.sdc $(BUILD)/views/npd.gds

$(BUILD)/views/inputs.sha256: FORCE | $(BUILD)/final/npd_slow.spef
	$(call stamp,$@,$(FLOW_COMMON) flow/views.tcl $(SDC_FUNC) $(BUILD)/final/npd.odb \
	  $(BUILD)/final/npd_slow.spef $(BUILD)/final/npd_fast.spef)

$(VIEWS) &: $(BUILD)/views/inputs.sha256
	$(call views,slow,$(BUILD))
	$(call views,fast,$(BUILD))

# Boundary constraints with plain port delays from the clock pins
$(BUILD)/views/npd.sdc: $(SDC_FUNC) scripts/handoff_sdc.tcl $(REPORTS)
	tclsh scripts/handoff_sdc.tcl $(SDC_FUNC) $(BUILD)/report/final/func_slow/clocks.tsv \
	  $(BUILD)/report/final/func_fast/clocks.tsv $@

$(BUILD)/views/npd.gds: $(BUILD)/final/npd.gds
	cp $< $@

# The release's committed abstract and timing models, from the views just built
RELEASE_VIEWS := views/npd.lef views/npd_slow.lib views/npd_fast.lib

release-views: $(VIEWS)
	mkdir -p views
	cp $(BUILD)/views/npd.lef $(BUILD)/views/npd_slow.lib $(BUILD)/views/npd_fast.lib views/

ifneq ($(filter 4.1 4.2,$(RELEASE)),)
# ----------------------------------------------------------------------------
# Timing with the fill tied to ground
# ----------------------------------------------------------------------------
# The extraction leaves the fill out, so a copy of the final layout with its
# fill tied to VSS is extracted and timed by mode and corner, and its timing
# models are written as an estimate pair beside the release's.
GROUND_REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(BUILD)/report/ground_fill/$(mode)_$(corner)/slack.tsv))
GROUND_VIEWS   := $(BUILD)/views/npd_slow_grounded.lib $(BUILD)/views/npd_fast_grounded.lib

ground-fill: $(GROUND_REPORTS) $(GROUND_VIEWS)

$(BUILD)/ground_fill/inputs.sha256: FORCE | $(BUILD)/final/npd.def
	$(call stamp,$@,$(FLOW_COMMON) flow/config_fill.tcl flow/ground_fill.tcl $(BUILD)/final/npd.def)

$(BUILD)/ground_fill/npd.odb $(BUILD)/ground_fill/npd.def &: $(BUILD)/ground_fill/inputs.sha256
	$(call layout,ground_fill,$(BUILD))

$(BUILD)/ground_fill/npd_slow.spef $(BUILD)/ground_fill/npd_fast.spef &: $(BUILD)/ground_fill/npd.def flow/extract.tcl
	$(call extract,ground_fill,$(BUILD))

$(BUILD)/report/ground_fill/%/slack.tsv: $(BUILD)/ground_fill/npd_slow.spef $(BUILD)/ground_fill/npd_fast.spef \
                                         $(BUILD)/report/final/inputs.sha256
	$(call report,ground_fill,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(BUILD))

# The views recipe logs by corner alone, so the estimate's logs are renamed,
# and the release's own models are written after them.
$(GROUND_VIEWS) &: $(BUILD)/views/inputs.sha256 $(BUILD)/ground_fill/npd_slow.spef $(BUILD)/ground_fill/npd_fast.spef
	NPD_PARASITICS=ground_fill $(call views,slow,$(BUILD))
	mv $(BUILD)/views/views_slow.log $(BUILD)/views/views_slow_grounded.log
	NPD_PARASITICS=ground_fill $(call views,fast,$(BUILD))
	mv $(BUILD)/views/views_fast.log $(BUILD)/views/views_fast_grounded.log

$(VIEWS): | $(GROUND_VIEWS)

views: $(GROUND_VIEWS)

# Both slacks at both corners in both modes with the fill tied to ground, and
# damaged copies of a report, which must fail
ground-fill-check: $(GROUND_REPORTS)
	python3 scripts/check_slack.py $(GROUND_REPORTS)

ground-fill-check-faults: $(GROUND_REPORTS)
	python3 scripts/check_slack.py --fault-test $(GROUND_REPORTS)

# The sign-off's extractor on the final layout against the same layout
# before its metal fill went in, net by net
fill-extraction: $(BUILD)/final/npd_slow.spef $(BUILD)/fill/npd.odb $(BUILD)/ground_fill/npd_slow.spef
	$(call extract,fill/cells,$(BUILD))
	python3 scripts/compare_spef.py $(BUILD)/fill/cells/npd_slow.spef $(BUILD)/final/npd_slow.spef \
	  --def $(BUILD)/final/npd.def | tee $(BUILD)/fill/extraction.txt
	python3 scripts/compare_spef.py $(BUILD)/fill/cells/npd_slow.spef $(BUILD)/ground_fill/npd_slow.spef \
	  --def $(BUILD)/final/npd.def | tee $(BUILD)/fill/extraction_grounded.txt
endif

picture: place
	$(call draw,flow/picture.tcl)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: place
	python3 scripts/check_floorplan.py

# Keep-out, layers, pins and chains of the routed layout
check-final: final
	python3 scripts/check_floorplan.py --def $(BUILD)/final/npd.def \
	  --floorplan-def $(PLACED)/floorplan/npd.def --chains $(PLACED)/place/scan_chains.txt

# The fill of the final layout against its rules: the keep-out and TopMetal2
# empty, nothing in the edge margin, no metal fill below Metal5 over a macro,
# no Activ or GatPoly fill over a cell, every fill shape floating and every
# layer filled (releases 4.1 and 4.2); and planted fill shapes, which must fail
FILL_EDGE ?= 3.0

check-fill: final gds
	$(PYTHON_EXE) scripts/check_fill.py --gds $(BUILD)/final/npd.gds --def $(BUILD)/final/npd.def --top $(DESIGN) \
	  --keepout $(KEEPOUT) --edge $(FILL_EDGE)

check-fill-faults: final gds
	$(PYTHON_EXE) scripts/check_fill.py --gds $(BUILD)/final/npd.gds --def $(BUILD)/final/npd.def --top $(DESIGN) \
	  --keepout $(KEEPOUT) --edge $(FILL_EDGE) --fault-test --fault-dir $(BUILD)/fill_faults

# The abstract against the final layout, and damaged copies of it, which
# must fail
check-lef: $(BUILD)/views/npd.lef $(BUILD)/final/npd.def
	python3 scripts/check_lef.py --lef $(BUILD)/views/npd.lef --def $(BUILD)/final/npd.def

# A new layout's abstract against the one the top level placed: release
# 1.0's, 2.0's for release 2.1, or 3.0's for release 3.1
REFERENCE_LEF ?= views/npd.lef

compare-abstract: $(BUILD)/views/npd.lef
	python3 scripts/compare_abstracts.py $(REFERENCE_LEF) $(BUILD)/views/npd.lef

check-lef-faults: $(BUILD)/views/npd.lef $(BUILD)/final/npd.def
	python3 scripts/check_lef.py --lef $(BUILD)/views/npd.lef --def $(BUILD)/final/npd.def --fault-test

# Timing models against static timing of the final layout at both corners,
# and damaged copies of the slow model, which must fail
LIBCHECK := $(BUILD)/libcheck

$(LIBCHECK)/npd_%.ports: $(BUILD)/views/npd_%.lib flow/liberty_check.tcl
	$(call liberty_ports,$*,$(BUILD))

check-liberty: $(foreach corner,$(CORNERS),$(LIBCHECK)/npd_$(corner).ports)
	@status=0; \
	for corner in $(CORNERS); do \
	  python3 scripts/check_liberty.py $(BUILD)/views/npd_$$corner.lib $(LIBCHECK)/npd_$$corner.ports \
	    || status=1; \
	done; \
	exit $$status

check-liberty-faults: $(LIBCHECK)/npd_slow.ports
	python3 scripts/check_liberty.py --fault-test --fault-dir $(LIBCHECK)/fault \
	  $(BUILD)/views/npd_slow.lib $(LIBCHECK)/npd_slow.ports

# Spare cell table of the integration notes: the release 1.0 spares with
# their clock leaves, and the cells that release 1.1 uses
spare-list: final eco-eco
	python3 scripts/spare_list.py $(BUILD)/final/spares.tsv doc/spares.rst --netlist $(BUILD)/final/npd.v \
	  --used $(ECO)/build/npd/eco/spares_used.tsv

# Layer densities of the final GDS against the kit's rules, for the
# integration notes; the block carries no fill of its own. The keep-out is
# the square of the frozen outline, or of the release's own.
KEEPOUT ?= 1954.08,1171.80,2347.20,1564.92

density: $(BUILD)/final/npd.gds
	$(PYTHON_EXE) scripts/density.py $< npd --keepout $(KEEPOUT) --window 800 \
	  | tee $(BUILD)/final/density.txt

ifeq ($(RELEASE),1.1)
# GDS layers that differ from release 1.0, the masks to be made again, of
# which none may lie below Metal1; and damaged copies of a GDS, which must
# fail
METAL_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1

masks: $(BUILD)/final/npd.gds
	$(PYTHON_EXE) scripts/mask_diff.py $(BASE)/final/npd.gds $< --top $(DESIGN) --allow $(METAL_LAYERS) \
	  --out $(BUILD)/final/masks.rst

masks-faults: $(BUILD)/final/npd.gds
	$(PYTHON_EXE) scripts/mask_diff.py --fault-test $< --top $(DESIGN) --fault-dir $(BUILD)/mask_faults

# The wires and spare cells of the change, over the die
change-map: final
	$(PYTHON_EXE) scripts/change_map.py $(BUILD)/final/npd.def $(BUILD)/eco/nets.txt \
	  $(BUILD)/eco/spares_used.tsv --png $(BUILD)/final/change_map.png
endif

# Setup slack by path class (bank reads, transform, ports, clock gates and
# others) of a stage: CLASS_STAGE=place on ideal clocks, final as extracted
CLASS_STAGE ?= final

path-classes: $(CLASS_STAGE)
	$(call path_classes,$(CLASS_STAGE),$(BUILD))
	python3 scripts/path_classes.py $(BUILD)/classes/$(CLASS_STAGE).txt | tee $(BUILD)/classes/$(CLASS_STAGE).rst

# Each macro data pin against its read register: one load, its distance, the
# pin's load and the macro clock's lead over the register, at the slow corner
bank-reads: report
	python3 scripts/bank_reads.py --def $(BUILD)/final/npd.def --spef $(BUILD)/final/npd_slow.spef \
	  --sinks $(BUILD)/report/final/func_slow/sinks.tsv --lib $(SLOW_LIB) \
	  --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(SRAM_MACROS),--lef $(KIT)/sg13g2_sram/lef/$(macro).lef) \
	  | tee $(BUILD)/final/bank_reads.txt

# Insertion, skew and offsets of both clocks at both corners
clock-report: report
	python3 scripts/clock_tree.py $(BUILD)/report/final | tee $(BUILD)/report/final/clock_tree.txt

# The placed netlist (release 1.1: the final one), scan chains stitched,
# against the RTL, in functional mode and without the scan outputs
ifeq ($(RELEASE),1.1)
EQUIV_STAGE := final
else
EQUIV_STAGE ?= place
endif

equivalence: $(EQUIV_STAGE) synth
	rm -rf $(BUILD)/equivalence
	mkdir -p $(BUILD)/equivalence/in
	$(call write_netlist,$(BUILD)/$(EQUIV_STAGE)/npd.odb,$(BUILD)/equivalence/in/layout.v)
	python3 scripts/remove_ports.py scan_out $(BUILD)/equivalence/in/layout.v $(BUILD)/equivalence/in/net.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equivalence/in/stages
	$(call equivalence,$(BUILD)/equivalence,$(RTL))

# The final netlist against the RTL, for a sign-off run
equivalence-final:
	$(MAKE) --no-print-directory equivalence EQUIV_STAGE=final

early: place
	signoff run $(CONFIG) -D build=$(BUILD) --early $(BUILD)/place/npd.def

# Every scan chain of a stage's netlist shifted in shift mode, checked against
# the chain list of placement. SCAN_STAGE=final once that stage exists.
VERIF      := build/verif
SCAN_STAGE ?= place

scan-shift: $(SCAN_STAGE)
	mkdir -p $(VERIF)/scan
	$(call write_netlist,$(BUILD)/$(SCAN_STAGE)/npd.odb,$(VERIF)/scan/npd.v)
	python3 scripts/scan_shift.py --netlist $(VERIF)/scan/npd.v \
	  --chains $(PLACED)/place/scan_chains.txt --build $(VERIF)/scan

model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

# The bench, its coverage and mutants, in a folder of their own so that they
# can run beside an early run of the same configuration. The cores are pinned
# so that a draw runs the same way alone and in CI.
BENCH_CORES ?= 4

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-bench -j $(BENCH_CORES)

# One bench run in the four-state simulator (TEST names the run), with the
# kit's models of the memories and of the clock-gate cell
TEST ?= workload
SIM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

sim:
	mkdir -p $(BUILD)/sim
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > $(BUILD)/sim/files.f
	printf '%s\n' -DFUNCTIONAL $(SIM_MODELS) >> $(BUILD)/sim/files.f
	$(call simulate,$(BUILD)/sim/files.f,npd_tb,1,+test=$(TEST))

# Both resets at their minimum length from an unknown start, four-state, on
# the RTL. XPROP_FAULT=1 runs a copy in which s_axi_bvalid has lost its
# reset, and that run must fail.
XPROP_SEED ?= 1
XPROP_DIR  := $(VERIF)/xprop$(if $(XPROP_FAULT),-fault)

xprop:
	python3 tests/xprop/xprop.py prepare $(XPROP_DIR) $(SIM_MODELS) $(if $(XPROP_FAULT),--fault)
	$(call simulate,$(XPROP_DIR)/files.f,npd_xprop_tb,$(XPROP_SEED),) > $(XPROP_DIR)/run.log 2>&1; \
	  python3 tests/xprop/xprop.py judge $(XPROP_DIR)/run.log $$?

# ----------------------------------------------------------------------------
# Test and sign-off
# ----------------------------------------------------------------------------
# CI's steps in groups that share no build folder or copy, side by side at
# most TEST_JOBS at once. A group's steps run in order, and a failed layout
# stage (marked !) leaves the steps after it in its group not run. The
# release copies are made first, alone, since several groups enter one copy.
TEST_JOBS ?= 5
TEST_GROUPS := "fix-bench: fix-bench" \
               "flow: synth! floorplan! pdn! place! check-floorplan equivalence early base-check eco-equivalence" \
               "fix-checks: fix-mbist-faults fix-lane-latency fix-gate-check fix-access-counts fix-access-counts-faults \
                  fix-xprop" \
               "grade-bench: grade-bench grade-lane-latency grade-drain" \
               "eco: eco-model cases-check eco-bench" \
               "bench: model bench" \
               "grade-flow: grade-synth! grade-floorplan! grade-pdn! grade-place! grade-check-floorplan \
                  grade-equivalence grade-early base-check-2.0" \
               "fixbase-flow: fixbase-synth! fixbase-floorplan! fixbase-pdn! fixbase-place! fixbase-check-floorplan \
                  fixbase-pin-check-place fixbase-equivalence fixbase-early" \
               "4.0: base-check-4.0" \
               "3.1: base-check-3.1" \
               "2.1: base-check-2.1" \
               "3.0: base-check-3.0"

test:
	python3 scripts/run_steps.py --jobs $(TEST_JOBS) --logs build/test --first copies $(TEST_GROUPS)

# The whole level from synthesis to GDS and the hand-off views, the project's
# own checks of the layout, scan, reset, latency and views, then the sign-off
# command. Every step runs, and any failure fails the target. The synthesized
# netlist is the equivalence check's reference, which release 1.1 does not
# build on its way to the layout. Checks that read the sign-off's report run
# after it. In this tree signoff-1.0 signs off release 1.0, signoff-1.1 to
# signoff-4.1 the later releases in their copies, and signoff the current
# release 4.2 in its own copy.
SIGNOFF_FLAGS ?=

ifeq ($(RELEASE),1.1)
SIGNOFF_TARGET := signoff
OWN_CHECKS     := check-final scan-shift-final xprop lane-latency check-lef check-lef-faults \
                  check-liberty check-liberty-faults clock-report masks masks-faults
else ifeq ($(RELEASE),2.0)
SIGNOFF_TARGET := signoff
OWN_CHECKS     := check-floorplan check-final equivalence-final scan-shift-final xprop lane-latency drain \
                  bank-reads check-lef check-lef-faults compare-abstract check-liberty check-liberty-faults \
                  clock-report
else ifeq ($(RELEASE),2.1)
SIGNOFF_TARGET := signoff
OWN_CHECKS     := check-floorplan check-final equivalence-final scan-shift-final xprop lane-latency drain \
                  gate-check phase-power bank-reads check-lef check-lef-faults compare-abstract check-liberty check-liberty-faults \
                  clock-report
else ifeq ($(RELEASE),3.0)
SIGNOFF_TARGET := signoff
OWN_CHECKS     := check-floorplan check-final equivalence-final scan-shift-final xprop lane-latency drain \
                  gate-check phase-power bank-reads check-lef check-lef-faults check-liberty check-liberty-faults \
                  clock-report spare-check
REPORT_CHECKS  := drop-share drop-share-faults
else ifeq ($(RELEASE),3.1)
SIGNOFF_TARGET := signoff
OWN_CHECKS     := check-floorplan check-final pin-check pin-check-faults compare-abstract equivalence-final \
                  scan-shift-final xprop lane-latency drain gate-check mbist-faults phase-power bank-reads \
                  check-lef check-lef-faults check-liberty check-liberty-faults clock-report spare-check \
                  spare-check-faults
REPORT_CHECKS  := drop-share drop-share-faults selftest-power selftest-power-faults
else ifeq ($(RELEASE),4.0)
SIGNOFF_TARGET := signoff
OWN_CHECKS     := check-floorplan check-final pin-check pin-check-faults equivalence-final scan-shift-final \
                  xprop lane-latency drain gate-check mbist-faults phase-power bank-reads check-lef check-lef-faults check-liberty \
                  check-liberty-faults clock-report spare-check spare-check-faults access-counts access-counts-faults
REPORT_CHECKS  := drop-share drop-share-faults selftest-power selftest-power-faults access-power \
                  access-power-faults
else ifneq ($(filter 4.1 4.2,$(RELEASE)),)
SIGNOFF_TARGET := signoff
OWN_CHECKS     := check-floorplan check-final check-fill check-fill-faults pin-check pin-check-faults \
                  compare-abstract equivalence-final scan-shift-final xprop lane-latency drain gate-check \
                  mbist-faults phase-power bank-reads check-lef check-lef-faults check-liberty \
                  check-liberty-faults clock-report spare-check spare-check-faults access-counts \
                  access-counts-faults density ground-fill ground-fill-check ground-fill-check-faults \
                  fill-extraction
REPORT_CHECKS  := drop-share drop-share-faults selftest-power selftest-power-faults access-power \
                  access-power-faults
else
SIGNOFF_TARGET := signoff-1.0
OWN_CHECKS     := check-floorplan check-final scan-shift-final xprop lane-latency check-lef \
                  check-lef-faults check-liberty check-liberty-faults clock-report

signoff: fix-signoff
signoff-4.1: fill-signoff
signoff-4.0: sp-signoff
signoff-1.1: eco-signoff

# Releases 2.0 to 3.1 rebuilt and held to their recorded final DEF and GDS
# before their sign-off
signoff-2.0: base-check-2.0
	$(MAKE) --no-print-directory grade-signoff

signoff-2.1: base-check-2.1
	$(MAKE) --no-print-directory lp-signoff

signoff-3.0: base-check-3.0
	$(MAKE) --no-print-directory compact-signoff

signoff-3.1: base-check-3.1
	$(MAKE) --no-print-directory bist-signoff
endif

$(SIGNOFF_TARGET): synth final gds views report
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	signoff run $(CONFIG) -D build=$(BUILD) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(REPORT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=final

lane-latency:
	bash tb/run_lane_latency.sh

# A window whose last slot alone clips, its last fifth beat late (release 2.0)
drain:
	bash tb/run_drain.sh

# Each clock gate's open cycles against its bank's loads on the workload
# (release 2.1)
gate-check:
	bash tb/run_gate_check.sh

# The self-test on macro models with injected faults: each fault must fail
# with its macro and the address of the first failing read, and the
# fault-free run must pass (releases 3.1 and 4.0)
mbist-faults:
	python3 tests/mbist/run_faults.py

# Typical power of the workload's accumulation and search phases on the final
# layout, and the window energy against the repetition count. The 32-repetition
# mix must draw a fifth less than release 2.0's 33.08 mW (run 23).
# PHASE_FLAGS= adds the whole-run window, which takes 15 minutes more.
PHASE_MIX_LIMIT ?= 26.46
PHASE_FLAGS     ?= --no-whole

# Release 3.1 measures its self-test in the bench run that the self-test's
# power configuration names, held to the accumulation phase of release 3.0
# (26.12 mW, run 34).
ifneq ($(filter 3.1 4.0 4.1 4.2,$(RELEASE)),)
PHASE_FLAGS += --sdc $(SDC_FUNC) --selftest "$(SELFTEST_RUN)" --selftest-limit $(SELFTEST_LIMIT)
endif

# Release 4.0 also counts each macro's reads and writes in every phase and
# holds the self-test to the accumulation phase, both counted by accesses.
ifneq ($(filter 4.0 4.1 4.2,$(RELEASE)),)
PHASE_FLAGS += --by-access --selftest-within-accumulation
endif

phase-power: final
	python3 scripts/phase_power.py . $(BUILD)/phase --carriers 2,5 --threads $(NUM_THREADS) \
	  --mix-limit $(PHASE_MIX_LIMIT) $(PHASE_FLAGS) | tee $(BUILD)/phase.txt

# Power by unit and class from the last sign-off run's instance table
SIGNOFF_OUT := build/signoff/$(basename $(notdir $(CONFIG)))

power-table:
	python3 scripts/power_table.py $(SIGNOFF_OUT)/power/instances.tsv --report $(SIGNOFF_OUT)/report.json

# The block's power on the sign-off's workload with each macro's energy
# counted by its reads and writes in the simulation and priced by the typical
# Liberty, in place of the analysis's macro power, and damaged inputs, which
# must fail
ACCESS_LIMIT ?= 22.5

access-power:
	python3 scripts/access_power.py $(CONFIG) $(BUILD)/access --signoff-run $(SIGNOFF_OUT) \
	  --limit $(ACCESS_LIMIT) --threads $(NUM_THREADS)

access-power-faults:
	python3 scripts/access_power.py $(CONFIG) $(BUILD)/access --signoff-run $(SIGNOFF_OUT) \
	  --limit $(ACCESS_LIMIT) --fault-test

# Each macro's reads and writes on the sign-off's workload, counted as for
# access-power and split by window and phase, held exactly to the access
# schedule's counts (release 4.0, RTL alone), and damaged copies of the last
# run's log, which must fail
access-counts:
	python3 scripts/access_counts.py $(CONFIG) $(BUILD)/access_counts --threads $(NUM_THREADS)

access-counts-faults:
	python3 scripts/access_counts.py $(CONFIG) $(BUILD)/access_counts --fault-test

# Each register class's distance to its nearest spare group in the final
# layout, at most 250 um
# Release 3.1 also hangs every spare flop on the free-running clock.
ifneq ($(filter 3.1 4.0 4.1 4.2,$(RELEASE)),)
SPARE_FLAGS := --free-clock
endif

spare-check: final
	python3 scripts/spare_list.py $(BUILD)/final/spares.tsv $(BUILD)/final/spares.rst \
	  --netlist $(BUILD)/final/npd.v --def $(BUILD)/final/npd.def --distance-limit 250 $(SPARE_FLAGS)

spare-check-faults: final
	python3 scripts/spare_list.py $(BUILD)/final/spares.tsv $(BUILD)/final/spares.rst \
	  --netlist $(BUILD)/final/npd.v --def $(BUILD)/final/npd.def --distance-limit 250 $(SPARE_FLAGS) --fault-test

# Each rail's static drop in the last sign-off run against the block's share
# of the chip's limit, and damaged copies of the report, which must fail
DROP_SHARE ?= 0.1

drop-share:
	python3 scripts/drop_share.py $(SIGNOFF_OUT)/report.json --share $(DROP_SHARE)

drop-share-faults:
	python3 scripts/drop_share.py $(SIGNOFF_OUT)/report.json --share $(DROP_SHARE) --fault-test

# The self-test's power and static drop (releases 3.1 and 4.0): the sign-off's power
# and drop checks on the bench run that holds a self-test, in a configuration
# and folder of their own, held to the accumulation phase's power of release
# 3.0 (run 34) and to the block's share of the drop
SELFTEST_CONFIG ?= signoff/$(DESIGN)_125_bist_selftest.toml
SELFTEST_POWER  ?= signoff/$(DESIGN)_power_selftest.toml
SELFTEST_OUT    := build/signoff/$(basename $(notdir $(SELFTEST_CONFIG)))
SELFTEST_LIMIT  ?= 26.12
SELFTEST_RUN    := $(shell sed -n 's/^workload = "\(.*\)"/+\1/p' $(SELFTEST_POWER) | sed 's/,/ +/g')

selftest-power: final
	signoff run $(SELFTEST_CONFIG) -D build=$(BUILD) --only power,ir --out $(SELFTEST_OUT) $(filter --record,$(SIGNOFF_FLAGS))
	python3 scripts/drop_share.py $(SELFTEST_OUT)/report.json --share $(DROP_SHARE) --power-limit $(SELFTEST_LIMIT)

selftest-power-faults:
	python3 scripts/drop_share.py $(SELFTEST_OUT)/report.json --share $(DROP_SHARE) --power-limit $(SELFTEST_LIMIT) \
	  --fault-test

# The outline, pins, macros and keep-out against a released footprint:
# release 3.0's for the drop-in 3.1, release 4.0's own for 4.0 (PIN_STAGE=place
# before routing); and a copy with a pin moved, which must fail
FOOTPRINT ?= compact/footprint-3.0.txt
PIN_STAGE ?= final

pin-check: $(PIN_STAGE)
	python3 scripts/compare_footprint.py $(BUILD)/$(PIN_STAGE)/npd.def $(FOOTPRINT)

pin-check-place:
	$(MAKE) --no-print-directory pin-check PIN_STAGE=place

pin-check-faults: $(PIN_STAGE)
	python3 scripts/compare_footprint.py $(BUILD)/$(PIN_STAGE)/npd.def $(FOOTPRINT) --fault-test

# Feed points of the static drop, from the final layout's supply straps
POWER_TOML ?= signoff/npd_power.toml

power-sources: final
	python3 scripts/pin_order.py --feed-pitch 200 --power-toml $(POWER_TOML) \
	  $(BUILD)/final/npd.def > /dev/null

# The same feed points for the self-test's power run (releases 3.1 and 4.0), whose
# window is the power-up self-test of the bench's gaps run
SELFTEST_WORKLOAD := test=gaps,seed=2

power-sources-selftest: final
	python3 scripts/pin_order.py --feed-pitch 200 --power-toml $(SELFTEST_POWER) \
	  --workload $(SELFTEST_WORKLOAD) --window mbist_start_ns mbist_end_ns $(BUILD)/final/npd.def > /dev/null

# Timing, limits and clocks of the final layout alone, between layouts
signoff-timing: final
	signoff run $(CONFIG) -D build=$(BUILD) --only slack,electrical,clocks --out $(BUILD)/signoff-timing

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------
# Release 1.0 stays as it is in this tree. The metal-only change of release
# 1.1 is built in a copy, with the RTL and bench patches of eco/ applied and
# the 1.0 final layout as its base; eco-TARGET makes TARGET there.
ECO         := build/eco
ECO_SOURCES := Makefile design.json rtl tb model tests constraints flow scripts tools signoff \
               views doc runs eco
ECO_PATCHES := eco/rtl.patch eco/bench.patch

ifeq ($(RELEASE),1.0)
# The rebuilt base against the figures recorded from release 1.0
base-check: final gds
	cd $(BUILD) && sha256sum --check $(CURDIR)/eco/release-1.0.sha256

$(ECO)/sources.sha256: FORCE
	$(call stamp,$@,$(shell find $(ECO_SOURCES) -type f | sort))

$(ECO)/release.mk: $(ECO)/sources.sha256
	rsync -a --checksum --delete $(ECO_SOURCES) $(ECO)/
	cd $(ECO) && for patch in $(ECO_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO) && python3 model/gen_cases.py > /dev/null
	cp eco/$(DESIGN)-1.1.toml $(ECO)/signoff/
	if [ -f eco/signoff.csv ]; then cp eco/signoff.csv $(ECO)/runs/signoff.csv; fi
	echo 'RELEASE := 1.1' > $@

BASE_FILES := final/npd.odb final/npd.def final/npd.gds final/npd.v final/spares.tsv \
              place/scan_chains.txt floorplan/npd.def

$(addprefix $(ECO)/build/base/,$(BASE_FILES)) &: base-check | $(ECO)/release.mk
	for file in $(BASE_FILES); do mkdir -p $(ECO)/build/base/$$(dirname $$file); \
	  cp $(BUILD)/$$file $(ECO)/build/base/$$file || exit 1; done

# The release 1.1 cases against release 1.0's, which may differ in bit 56 of
# a summary word alone, and damaged copies of a set, which must fail
cases-check: $(ECO)/release.mk
	python3 $(ECO)/model/compare_cases.py tests/cases $(ECO)/tests/cases
	python3 $(ECO)/model/compare_cases.py tests/cases $(ECO)/tests/cases --fault-test accsat

# The release 1.1 timing models, committed beside release 1.0's views
release-views-1.1: eco-views
	mkdir -p views/1.1
	cp $(ECO)/build/npd/views/npd_slow.lib $(ECO)/build/npd/views/npd_fast.lib views/1.1/

eco-model eco-bench: $(ECO)/release.mk
	$(MAKE) --no-print-directory -C $(ECO) $(patsubst eco-%,%,$@)

eco-%: $(ECO)/release.mk $(addprefix $(ECO)/build/base/,$(BASE_FILES))
	$(MAKE) --no-print-directory -C $(ECO) $*

# ----------------------------------------------------------------------------
# Release 2.0, the 125 MHz grade
# ----------------------------------------------------------------------------
# Release 1.1's function closed at 8.00 ns in a layout of its own. It is built
# in a copy with the patches of release 1.1 and then those of grade/ applied;
# grade-TARGET makes TARGET there.
GRADE         := build/grade
GRADE_SOURCES := $(ECO_SOURCES) grade
GRADE_PATCHES := $(ECO_PATCHES) grade/rtl.patch grade/bench.patch

$(GRADE)/sources.sha256: FORCE
	$(call stamp,$@,$(shell find $(GRADE_SOURCES) -type f | sort))

$(GRADE)/release.mk: $(GRADE)/sources.sha256
	rsync -a --checksum --delete $(GRADE_SOURCES) $(GRADE)/
	cd $(GRADE) && for patch in $(GRADE_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(GRADE) && python3 model/gen_cases.py > /dev/null
	if [ -f grade/signoff.csv ]; then cp grade/signoff.csv $(GRADE)/runs/signoff.csv; fi
	echo 'RELEASE := 2.0' > $@

# The rebuilt grade against the final DEF and GDS of runs 19 and 20
base-check-2.0: grade-final grade-gds
	cd $(GRADE)/build/npd && sha256sum --check $(CURDIR)/grade/release-2.0.sha256

# The grade's committed abstract and timing models
release-views-2.0: grade-views
	mkdir -p views/2.0
	cp $(addprefix $(GRADE)/build/npd/views/npd,.lef _slow.lib _fast.lib) views/2.0/

# The grade's spare table, with each spare flop's clock leaf
spares-2.0: grade-final
	python3 scripts/spare_list.py $(GRADE)/build/npd/final/spares.tsv doc/spares-2.0.rst \
	  --netlist $(GRADE)/build/npd/final/npd.v

grade-%: $(GRADE)/release.mk
	$(MAKE) --no-print-directory -C $(GRADE) $*

# ----------------------------------------------------------------------------
# Release 2.1, the 125 MHz grade with gated holding banks
# ----------------------------------------------------------------------------
# Release 2.0's function and slot with clock gates on the banks that hold in
# most cycles. It is built in a copy with the patches of releases 1.1 and 2.0
# and then those of lp/ applied; lp-TARGET makes TARGET there.
LP         := build/lp
LP_SOURCES := $(GRADE_SOURCES) lp
LP_PATCHES := $(GRADE_PATCHES) lp/rtl.patch lp/bench.patch

$(LP)/sources.sha256: FORCE
	$(call stamp,$@,$(shell find $(LP_SOURCES) -type f | sort))

$(LP)/release.mk: $(LP)/sources.sha256
	rsync -a --checksum --delete $(LP_SOURCES) $(LP)/
	cd $(LP) && for patch in $(LP_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(LP) && python3 model/gen_cases.py > /dev/null
	if [ -f lp/signoff.csv ]; then cp lp/signoff.csv $(LP)/runs/signoff.csv; fi
	echo 'RELEASE := 2.1' > $@

# Release 2.1's committed abstract and timing models
release-views-2.1: lp-views
	mkdir -p views/2.1
	cp $(addprefix $(LP)/build/npd/views/npd,.lef _slow.lib _fast.lib) views/2.1/

# Release 2.1's spare table, with each spare flop's clock leaf and gate
spares-2.1: lp-final
	python3 scripts/spare_list.py $(LP)/build/npd/final/spares.tsv doc/spares-2.1.rst \
	  --netlist $(LP)/build/npd/final/npd.v

# The rebuilt release 2.1 against the final DEF and GDS of runs 25 and 26
base-check-2.1: lp-final lp-gds
	cd $(LP)/build/npd && sha256sum --check $(CURDIR)/lp/release-2.1.sha256

lp-%: $(LP)/release.mk
	$(MAKE) --no-print-directory -C $(LP) $*

# ----------------------------------------------------------------------------
# Release 3.0, the compact derivative
# ----------------------------------------------------------------------------
# Release 2.1's RTL and function in an outline of at most 2,640,000 um2. It is
# built in a copy with the same patches as release 2.1; the copy's RELEASE
# 3.0 selects the compact outline's settings (flow/config_compact.tcl), its
# configuration and record. compact-TARGET makes TARGET there.
COMPACT         := build/compact
COMPACT_SOURCES := $(LP_SOURCES) compact
COMPACT_PATCHES := $(LP_PATCHES)

$(COMPACT)/sources.sha256: FORCE
	$(call stamp,$@,$(shell find $(COMPACT_SOURCES) -type f | sort))

$(COMPACT)/release.mk: $(COMPACT)/sources.sha256
	rsync -a --checksum --delete $(COMPACT_SOURCES) $(COMPACT)/
	cd $(COMPACT) && for patch in $(COMPACT_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(COMPACT) && python3 model/gen_cases.py > /dev/null
	if [ -f compact/signoff.csv ]; then cp compact/signoff.csv $(COMPACT)/runs/signoff.csv; fi
	echo 'RELEASE := 3.0' > $@

# The rebuilt release 3.0 against the final DEF and GDS of runs 34 and 35
base-check-3.0: compact-final compact-gds
	cd $(COMPACT)/build/npd && sha256sum --check $(CURDIR)/compact/release-3.0.sha256

# Release 3.0's committed abstract and timing models
release-views-3.0: compact-views
	mkdir -p views/3.0
	cp $(addprefix $(COMPACT)/build/npd/views/npd,.lef _slow.lib _fast.lib) views/3.0/

# Release 3.0's spare table, with each register class's distance to its
# nearest group, which may be 250 um at most
spares-3.0: compact-final
	python3 scripts/spare_list.py $(COMPACT)/build/npd/final/spares.tsv doc/spares-3.0.rst \
	  --netlist $(COMPACT)/build/npd/final/npd.v --def $(COMPACT)/build/npd/final/npd.def \
	  --distance-limit 250

compact-%: $(COMPACT)/release.mk
	$(MAKE) --no-print-directory -C $(COMPACT) $*

# ----------------------------------------------------------------------------
# Release 3.1, the memory self-test
# ----------------------------------------------------------------------------
# Release 3.0 with a self-test of the eight macros, in release 3.0's
# floorplan and pins. It is built in a copy with release 2.1's patches and
# then those of bist/; the copy's RELEASE 3.1 adds the self-test's settings
# (flow/config_bist.tcl) to the compact outline's. bist-TARGET makes TARGET
# there.
BIST         := build/bist
BIST_SOURCES := $(COMPACT_SOURCES) bist
BIST_PATCHES := $(LP_PATCHES) bist/rtl.patch bist/bench.patch

$(BIST)/sources.sha256: FORCE
	$(call stamp,$@,$(shell find $(BIST_SOURCES) -type f | sort))

$(BIST)/release.mk: $(BIST)/sources.sha256
	rsync -a --checksum --delete $(BIST_SOURCES) $(BIST)/
	cd $(BIST) && for patch in $(BIST_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(BIST) && python3 model/gen_cases.py > /dev/null
	if [ -f bist/signoff.csv ]; then cp bist/signoff.csv $(BIST)/runs/signoff.csv; fi
	echo 'RELEASE := 3.1' > $@

# The rebuilt release 3.1 against the final DEF and GDS of runs 43 and 44
base-check-3.1: bist-final bist-gds
	cd $(BIST)/build/npd && sha256sum --check $(CURDIR)/bist/release-3.1.sha256

# Release 3.1's committed abstract and timing models
release-views-3.1: bist-views
	mkdir -p views/3.1
	cp $(addprefix $(BIST)/build/npd/views/npd,.lef _slow.lib _fast.lib) views/3.1/

# Release 3.1's spare table, with each register class's distance to its
# nearest group and each spare flop's clock leaf
spares-3.1: bist-final
	python3 scripts/spare_list.py $(BIST)/build/npd/final/spares.tsv doc/spares-3.1.rst \
	  --netlist $(BIST)/build/npd/final/npd.v --def $(BIST)/build/npd/final/npd.def \
	  --distance-limit 250 --free-clock

bist-%: $(BIST)/release.mk
	$(MAKE) --no-print-directory -C $(BIST) $*

# ----------------------------------------------------------------------------
# Release 4.0, single-port banks in a smaller outline
# ----------------------------------------------------------------------------
# Release 3.1 with every bank on a single-port macro that holds two beams a
# word, in a new outline of at most 2,240,000 um2. It is built in a copy with
# release 3.1's patches and then those of sp/; the copy's RELEASE 4.0 selects
# the outline's settings (flow/config_sp.tcl). sp-TARGET makes TARGET there.
SP         := build/sp
SP_SOURCES := $(BIST_SOURCES) sp
SP_PATCHES := $(BIST_PATCHES) sp/rtl.patch sp/bench.patch

$(SP)/sources.sha256: FORCE
	$(call stamp,$@,$(shell find $(SP_SOURCES) -type f | sort))

$(SP)/release.mk: $(SP)/sources.sha256
	rsync -a --checksum --delete $(SP_SOURCES) $(SP)/
	cd $(SP) && for patch in $(SP_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(SP) && python3 model/gen_cases.py > /dev/null
	if [ -f sp/signoff.csv ]; then cp sp/signoff.csv $(SP)/runs/signoff.csv; fi
	echo 'RELEASE := 4.0' > $@

# The rebuilt release 4.0 against the final DEF and GDS of runs 53 and 54
base-check-4.0: sp-final sp-gds
	cd $(SP)/build/npd && sha256sum --check $(CURDIR)/sp/release-4.0.sha256

# Release 4.0's committed abstract and timing models
release-views-4.0: sp-views
	mkdir -p views/4.0
	cp $(addprefix $(SP)/build/npd/views/npd,.lef _slow.lib _fast.lib) views/4.0/

# Release 4.0's spare table, with each register class's distance to its
# nearest group and each spare flop's clock leaf
spares-4.0: sp-final
	python3 scripts/spare_list.py $(SP)/build/npd/final/spares.tsv doc/spares-4.0.rst \
	  --netlist $(SP)/build/npd/final/npd.v --def $(SP)/build/npd/final/npd.def \
	  --distance-limit 250 --free-clock

sp-%: $(SP)/release.mk
	$(MAKE) --no-print-directory -C $(SP) $*

# ----------------------------------------------------------------------------
# Release 4.1, release 4.0 filled
# ----------------------------------------------------------------------------
# Release 4.0's layout with fill on Activ, GatPoly, Metal1 to Metal5 and
# TopMetal1, and no change of function. It is built in a copy of release
# 4.0's sources with fill/ beside them; the copy's RELEASE 4.1 adds the fill
# stage between the repair and the final stage, and fill/eco.patch makes a
# later repair take all metal fill out first. The copy starts from release
# 4.0's stages up to the repair and its final layout, rebuilt here and held
# to their hashes, so that it fills exactly release 4.0's layout.
# fill-TARGET makes TARGET there.
FILL         := build/fill
FILL_SOURCES := $(SP_SOURCES) fill
FILL_PATCHES := $(SP_PATCHES) fill/eco.patch
FILL_SEED    := synth floorplan pdn place cts route eco

$(FILL)/sources.sha256: FORCE
	$(call stamp,$@,$(shell find $(FILL_SOURCES) -type f | sort))

$(FILL)/release.mk: $(FILL)/sources.sha256
	rsync -a --checksum --delete $(FILL_SOURCES) $(FILL)/
	cd $(FILL) && for patch in $(FILL_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(FILL) && python3 model/gen_cases.py > /dev/null
	if [ -f fill/signoff.csv ]; then cp fill/signoff.csv $(FILL)/runs/signoff.csv; fi
	echo 'RELEASE := 4.1' > $@

$(FILL)/build/base/final/npd.odb: base-check-4.0 | $(FILL)/release.mk
	mkdir -p $(FILL)/build/npd $(FILL)/build/base/final
	for stage in $(FILL_SEED); do rsync -a --checksum $(SP)/build/npd/$$stage $(FILL)/build/npd/ || exit 1; done
	rsync -a --checksum $(addprefix $(SP)/build/npd/final/npd,.odb .def .gds .v) $(FILL)/build/base/final/

# The rebuilt release 4.1 against its recorded final DEF and GDS
base-check-4.1: fill-final fill-gds
	cd $(FILL)/build/npd && sha256sum --check $(CURDIR)/fill/release-4.1.sha256

# Release 4.1's committed abstract and timing models
release-views-4.1: fill-views
	mkdir -p views/4.1
	cp $(addprefix $(FILL)/build/npd/views/npd,.lef _slow.lib _fast.lib _slow_grounded.lib _fast_grounded.lib) views/4.1/

fill-%: $(FILL)/release.mk $(FILL)/build/base/final/npd.odb
	$(MAKE) --no-print-directory -C $(FILL) $*

# ----------------------------------------------------------------------------
# Release 4.2, the command-pending mend
# ----------------------------------------------------------------------------
# Release 4.1 with the register file's CMD_PENDING and CMD hold-off masked by
# a sent flag (fix/rtl.patch) and the bench's check of it (fix/bench.patch).
# Its layout is new: release 4.0's flow and settings lay the mended RTL out
# in a copy of its own (build/fixbase, fixbase-TARGET), whose final layout
# is held to fix/base-4.2.sha256; release 4.1's fill stage then fills it in
# release 4.2's copy (build/fix, fix-TARGET), which starts from that copy's
# stages up to the repair.
FIXBASE         := build/fixbase
FIXBASE_SOURCES := $(SP_SOURCES) fix
FIXBASE_PATCHES := $(SP_PATCHES) fix/rtl.patch fix/bench.patch

$(FIXBASE)/sources.sha256: FORCE
	$(call stamp,$@,$(shell find $(FIXBASE_SOURCES) -type f | sort))

$(FIXBASE)/release.mk: $(FIXBASE)/sources.sha256
	rsync -a --checksum --delete $(FIXBASE_SOURCES) $(FIXBASE)/
	cd $(FIXBASE) && for patch in $(FIXBASE_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(FIXBASE) && python3 model/gen_cases.py > /dev/null
	echo 'RELEASE := 4.0' > $@

fixbase-%: $(FIXBASE)/release.mk
	$(MAKE) --no-print-directory -C $(FIXBASE) $*

# The rebuilt base layout of release 4.2 against its recorded final DEF and
# GDS
base-check-fixbase: fixbase-final fixbase-gds
	cd $(FIXBASE)/build/npd && sha256sum --check $(CURDIR)/fix/base-4.2.sha256

FIX         := build/fix
FIX_SOURCES := $(FILL_SOURCES) fix
FIX_PATCHES := $(FILL_PATCHES) fix/rtl.patch fix/bench.patch

$(FIX)/sources.sha256: FORCE
	$(call stamp,$@,$(shell find $(FIX_SOURCES) -type f | sort))

$(FIX)/release.mk: $(FIX)/sources.sha256
	rsync -a --checksum --delete $(FIX_SOURCES) $(FIX)/
	cd $(FIX) && for patch in $(FIX_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(FIX) && python3 model/gen_cases.py > /dev/null
	if [ -f fix/signoff.csv ]; then cp fix/signoff.csv $(FIX)/runs/signoff.csv; fi
	echo 'RELEASE := 4.2' > $@

$(FIX)/build/base/final/npd.odb: base-check-fixbase | $(FIX)/release.mk
	mkdir -p $(FIX)/build/npd $(FIX)/build/base/final
	for stage in $(FILL_SEED); do rsync -a --checksum $(FIXBASE)/build/npd/$$stage $(FIX)/build/npd/ || exit 1; done
	rsync -a --checksum $(addprefix $(FIXBASE)/build/npd/final/npd,.odb .def .gds .v) $(FIX)/build/base/final/

# The rebuilt release 4.2 against its recorded final DEF and GDS
base-check-4.2: fix-final fix-gds
	cd $(FIX)/build/npd && sha256sum --check $(CURDIR)/fix/release-4.2.sha256

# Release 4.2's committed abstract and timing models
release-views-4.2: fix-views
	mkdir -p views/4.2
	cp $(addprefix $(FIX)/build/npd/views/npd,.lef _slow.lib _fast.lib _slow_grounded.lib _fast_grounded.lib) views/4.2/

fix-%: $(FIX)/release.mk $(FIX)/build/base/final/npd.odb
	$(MAKE) --no-print-directory -C $(FIX) $*

# Checks of the RTL alone, which need no layout in the copy
FIX_RTL_TARGETS := bench mbist-faults lane-latency gate-check access-counts access-counts-faults xprop

$(addprefix fix-,$(FIX_RTL_TARGETS)): fix-%: $(FIX)/release.mk
	$(MAKE) --no-print-directory -C $(FIX) $*

# Every release copy, made before CI's groups enter them
copies: $(ECO)/release.mk $(GRADE)/release.mk $(LP)/release.mk $(COMPACT)/release.mk $(BIST)/release.mk \
        $(SP)/release.mk $(FILL)/release.mk $(FIXBASE)/release.mk $(FIX)/release.mk
endif

clean:
	rm -rf $(BUILD)

FORCE:
