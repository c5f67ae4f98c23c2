# ============================================================================
# tools.mk
# Command lines of synthesis, layout, simulation and equivalence
# ============================================================================

# ----------------------------------------------------------------------------
# Threads and libraries
# ----------------------------------------------------------------------------
NUM_THREADS := 8
export NUM_THREADS

# Cell timing from the flow platform's copy of the kit's Liberty, which
# sign-off reads too; the kit's own release has other tables.
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIB  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
export NPD_SRAM_LIBS := $(SRAM_LIBS)
LIBS      := $(SLOW_LIB) $(SRAM_LIBS)

TOOL_FILES    := tools/tools.mk tools/synth.tcl tools/netlist.tcl tools/hooks.tcl

# Settings of the layout tool that OpenROAD's commands do not hold, sourced
# by every layout session
export NPD_HOOKS := tools/hooks.tcl
TOOL_PROGRAMS := gatesyn laypnr poppy eqcheck openroad

empty       :=
space       := $(empty) $(empty)
comma       := ,
QUOTED_LIBS := $(subst $(space),$(comma)$(space),$(foreach lib,$(LIBS),'$(realpath $(lib))'))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,FOLDER,SDC,RTL FILES): netlist FOLDER/npd.v, its stages
# for the equivalence check, reports and log
define synthesize
	rm -rf $(1)/stages $(1)/npd.v
	gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	  || { tail -n 30 $(1)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR|Note: \[(FLOW-040|PROOF-001)\])' $(1)/synth.log || true
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout,STAGE,BUILD): runs flow/STAGE.tcl, which reads the database of
# the stage before it from BUILD and writes its own there
define layout
	NPD_BUILD=$(2) laypnr -no_init -no_splash -threads $(NUM_THREADS) -exit flow/$(1).tcl \
	  > $(2)/$(1)/$(1).log 2>&1 || { tail -n 40 $(2)/$(1)/$(1).log; exit 1; }
	@grep -E '^(Floorplan|Scan|Place|Pdn|Cts|Trial|Route|Change|Final|\[ERROR|\[WARNING)' $(2)/$(1)/$(1).log \
	  | head -n 60 || true
endef

# $(call report,STAGE,MODE,CORNER,BUILD): extracted timing of a stage in one
# mode at one corner, in a session of its own
define report
	mkdir -p $(4)/report/$(1)
	NPD_BUILD=$(4) NPD_STAGE=$(1) NPD_MODE=$(2) NPD_CORNER=$(3) laypnr -no_init -no_splash \
	  -threads $(NUM_THREADS) -exit flow/report.tcl > $(4)/report/$(1)/$(2)_$(3).log 2>&1 \
	  || { tail -n 40 $(4)/report/$(1)/$(2)_$(3).log; exit 1; }
	@grep -E '^(Report|\[ERROR)' $(4)/report/$(1)/$(2)_$(3).log || true
endef

# $(call change_paths,CORNER,BUILD): extracted slack of the paths that the
# release 1.1 change made, at one corner, in a session of its own
define change_paths
	mkdir -p $(2)/report/final
	NPD_BUILD=$(2) NPD_CORNER=$(1) laypnr -no_init -no_splash -threads $(NUM_THREADS) -exit \
	  flow/change_paths.tcl > $(2)/report/final/change_$(1).log 2>&1 \
	  || { tail -n 40 $(2)/report/final/change_$(1).log; exit 1; }
	@grep -E '^(Change|\[ERROR)' $(2)/report/final/change_$(1).log || true
endef

# $(call path_classes,STAGE,BUILD): setup slack of every endpoint of a
# stage at the slow corner, in a session of its own
define path_classes
	mkdir -p $(2)/classes
	NPD_BUILD=$(2) NPD_STAGE=$(1) laypnr -no_init -no_splash -threads $(NUM_THREADS) -exit \
	  flow/path_classes.tcl > $(2)/classes/$(1).log 2>&1 || { tail -n 20 $(2)/classes/$(1).log; exit 1; }
	@grep -E '^(Classes|\[ERROR)' $(2)/classes/$(1).log || true
endef

# $(call liberty_ports,CORNER,BUILD): port timing of the final layout at one
# corner in the open timer, in a session of its own, for the timing model check
define liberty_ports
	mkdir -p $(2)/libcheck
	NPD_BUILD=$(2) NPD_CORNER=$(1) NPD_LIBCHECK_DIR=$(2)/libcheck openroad -no_init -no_splash \
	  -threads $(NUM_THREADS) -exit flow/liberty_check.tcl > $(2)/libcheck/liberty_$(1).log 2>&1 \
	  || { tail -n 20 $(2)/libcheck/liberty_$(1).log; exit 1; }
	@grep -E '^(Liberty check|\[ERROR)' $(2)/libcheck/liberty_$(1).log || true
endef

# $(call extract,STAGE,BUILD): parasitics of a routed stage's DEF by corner.
# The open extractor that sign-off uses stands in here, since the layout
# tool's own extraction read 2.4% more capacitance than sign-off's.
define extract
	NPD_BUILD=$(2) NPD_STAGE=$(1) openroad -no_init -no_splash -threads $(NUM_THREADS) -exit \
	  flow/extract.tcl > $(2)/$(1)/extract.log 2>&1 || { tail -n 20 $(2)/$(1)/extract.log; exit 1; }
	@grep -E '^(Extract|\[ERROR)' $(2)/$(1)/extract.log || true
endef

# $(call views,CORNER,BUILD): flow/views.tcl at one corner, in a session of
# its own, since a session with several corners gives every timing view the
# slow corner's delays
define views
	NPD_BUILD=$(2) NPD_CORNER=$(1) laypnr -no_init -no_splash -threads $(NUM_THREADS) -exit \
	  flow/views.tcl > $(2)/views/views_$(1).log 2>&1 || { tail -n 40 $(2)/views/views_$(1).log; exit 1; }
	@grep -E '^(Views|\[ERROR|\[WARNING)' $(2)/views/views_$(1).log | head -n 60 || true
endef

# $(call draw,SCRIPT): a picture, drawn by OpenROAD from a DEF without a screen
define draw
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(1)
endef

# $(call draw_layout,DEF,PNG): a picture of a stage's DEF at the width that
# flow/config.tcl gives, drawn the same way
define draw_layout
	printf '%s\n' 'source flow/config.tcl' 'read_lef $$tech_lef' 'read_lef $$cell_lef' \
	  'foreach macro $$sram_macros { read_lef $$kit_dir/sg13g2_sram/lef/$$macro.lef }' \
	  'read_def $(1)' 'save_image -width $$picture_width $(2)' \
	  | QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit /dev/stdin > $(2).log 2>&1 \
	  || { tail -n 20 $(2).log; exit 1; }
endef

# $(call merge_gds,DEF,GDS): the layout streamed by KLayout with the kit's
# cell and macro layouts; the macros' empty bit-cell frames may stay empty
PLATFORM     := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_FRAMES  := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

define merge_gds
	$(PYTHON_EXE) scripts/gds_merge.py $(1) $(2) --map $(PLATFORM)/sg13g2.map \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(SRAM_MACROS),--lef $(KIT)/sg13g2_sram/lef/$(macro).lef) \
	  --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(foreach macro,$(SRAM_MACROS),--gds $(KIT)/sg13g2_sram/gds/$(macro).gds) \
	  --allow-empty '$(SRAM_FRAMES)' > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
	@grep '^gds_merge' $(2).log
endef

# $(call write_netlist,DATABASE,VERILOG): Verilog netlist of a stage's database
define write_netlist
	NETLIST_DB=$(1) NETLIST_OUT=$(2) laypnr -no_init -no_splash -exit tools/netlist.tcl \
	  > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulate,FILE LIST,TOP,SEED,PLUSARGS): one four-state run
define simulate
	poppy sim -f $(1) --top $(2) --seed $(3) $(4)
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equivalence,FOLDER,RTL FILES): proves FOLDER/in/net.v, the netlist
# with its scan outputs taken off, against the RTL. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real folder
# with the inputs one below. Scan is held in functional mode, and both clocks
# are listed, so the check of pulses between clock domains is off.
define equivalence
	gatesyn ref --top npd $(foreach lib,$(LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1 \
	  || { tail -n 20 $(1)/ref.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'npd'" \
	  "verilog_design2_top: 'npd'" \
	  "liberty_files: [$(QUOTED_LIBS)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_cfg']" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(NUM_THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(1)/job.yaml
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1; \
	  code=$$?; tail -n 15 run.log; echo "equivalence: exit $$code"; exit $$code
endef
