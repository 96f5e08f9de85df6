# Tool calls of the build

GATESYN := gatesyn
LAYPNR := $(shell command -v laypnr)
POPPY := poppy
EQCHECK := eqcheck

SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 8
EQUIV_THREADS ?= 4

empty :=
space := $(empty) $(empty)
comma := ,

# Synthesis libraries at the slow corner
# The first library sets the units, so RVT leads. gatesyn mixes every Vt that it reads, and the SRAM views come last.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= RVT LVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram7_256x32.lib

# Timing view libraries of one corner (SS, TT or FF), in the platform's file versions
# The FF corner holds a later second copy of SIMPLE for RVT, so the versions are named.
corner_libs = $(foreach vt,$(SYNTH_VT),$(addprefix $(ASAP7_LIB)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

# Cells synthesis may not use
# Only DFFHQNx1 to x3 have scan twins (SDFHx1 to x3), so every other flop and latch is barred, and the scan flops
# themselves wait for the layout's swap. DFFASRHQN stays free, though no register of either level has an
# asynchronous reset.
# ICGx1 stays free for inferred clock gates, as in rpc_clock_gate.
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Synthesize one level: level, top module, SDC, black boxes, sources
define synthesize
	@mkdir -p build/$(1)
	@echo "synthesis of $(2): log in build/$(1)/synth.log"
	@SYNTH_TOP='$(2)' SYNTH_OUT='build/$(1)' SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_LIBS='$(SYNTH_LIBS)' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_BLACKBOXES='$(4)' \
	  SYNTH_SOURCES='$(5)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR=/opt/signoff \
	  $(GATESYN) tools/synth.tcl > build/$(1)/synth.log 2>&1 || { tail -40 build/$(1)/synth.log; exit 1; }
	@grep -E 'FLOW-040|^wns|^tns' build/$(1)/synth.log || true
endef

# Options of laypnr's tree builder, by level
# -max_skew keeps the builder from spending skew on timing. A leaf slew of 50 ps shortens the gated branches, to
# which the rest of the tile's tree is balanced, and that takes hold buffers off the input ports. Clock gates are
# not copied, because eqcheck then finds no partner for the copies.
rpc_tile_CTS_ARGS := -max_skew 40 -max_slew 50
# The top's tree takes the tiles' clock latency from their views and balances its own registers to the tile flops
# within the same skew bound. -latency_as_skew builds the SRAMs' clock lead, which the top's tree settings set
# as a pin latency. The trunk is built of the three largest buffers only: with the smaller ones in the list, the
# builder put BUFx4 to BUFx12 cells on nets of 150 to 250 um, at 60 to 90 ps a level.
rpc_top_CTS_ARGS := -max_skew 40 -max_slew 50 -latency_as_skew \
  -buf_list {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

# Run layout steps of one level in the stock flow: level, stage, flow targets
# A stage reruns from its content key, so only the flow's do- targets are called, which skip its date checks.
define layout
	@mkdir -p build/$(1)/flow
	@echo "$(2) of $(1): log in build/$(1)/$(2).log"
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(CURDIR)/build/$(1)/flow OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) \
	  $(if $($(1)_CTS_ARGS),CTS_ARGS='$($(1)_CTS_ARGS)') \
	  $(3) > build/$(1)/$(2).log 2>&1 || { tail -40 build/$(1)/$(2).log; exit 1; }
endef

# Print the figures of layout steps from laypnr's logs: level, steps
# Slack comes from the level's own report hooks, which print it at each corner.
define layout_figures
	@grep -hE 'CTS-0901|Inserted [0-9]+ hold buffers|^Total +[0-9]+ +[0-9]+|GRT-9011|Number of violations|Worst (setup|hold) slack|^Design area' \
	  $(foreach step,$(2),build/$(1)/flow/logs/asap7/$(1)/base/$(step).log) | sed 's/^/  /' || true
endef

# Write a stage's database as DEF and as a netlist: database, DEF
define write_def
	@LAYOUT_DATABASE='$(1)' LAYOUT_DEF='$(2)' LAYOUT_NETLIST='$(2:.def=.v)' $(LAYPNR) -exit -no_init flow/write_def.tcl \
	  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# The layout SDC that a level's flow settings name
layout_sdc = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  print-SDC_FILE | sed -n 's/^SDC_FILE: //p')

# Report a placed stage at the slow corner: level, database, further libraries
define report_placed
	@LAYOUT_DATABASE='$(2)' LAYOUT_SDC='$(call layout_sdc,$(1))' SLOW_LIBS='$(SYNTH_LIBS) $(3)' \
	  PLATFORM_DIR='$(FLOW_HOME)/platforms/asap7' \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/report_placed.tcl > build/$(1)/place_report.txt 2>&1 \
	  || { tail -20 build/$(1)/place_report.txt; exit 1; }
	@grep -E '^(wns|tns|Design area)' build/$(1)/place_report.txt || true
endef

# Timer settings of the tile views and of the sessions that time the top with its tiles
TIMING_HOOKS ?= tools/timing_hooks.tcl

# Write a level's timing view at one corner, in a session of its own: level, database, corner, Liberty,
# view SDC, LEF (optional), SPEF of a routed level (optional), timer settings
define write_view
	@echo "$(3) view of $(1): log in $(4).log"
	@LAYOUT_DATABASE='$(2)' VIEW_LIBS='$(call corner_libs,$(3))' VIEW_SDC='$(5)' VIEW_NAME='$(1)_$(3)' \
	  VIEW_HOOKS='$(8)' \
	  VIEW_LIBERTY='$(4)' VIEW_LEF='$(6)' VIEW_SPEF='$(7)' PLATFORM_DIR='$(FLOW_HOME)/platforms/asap7' \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/write_views.tcl > $(4).log 2>&1 \
	  || { tail -20 $(4).log; exit 1; }
endef

# Check a routed level's clock tree at one corner, in a session of its own: level, LEF files, DEF, SPEF, SDC, corner
define clock_check
	@CLOCK_LEFS='$(2)' CLOCK_LIBS='$(call corner_libs,$(6))' CLOCK_DEF='$(3)' CLOCK_SPEF='$(4)' CLOCK_SDC='$(5)' \
	  CLOCK_CORNER='$(6)' $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) scripts/clock_tree.tcl \
	  > build/$(1)/clock_$(6).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|clock tree)' build/$(1)/clock_$(6).log; \
	  [ $$status -eq 0 ] || { echo "clock check at $(6) failed with status $$status, log in build/$(1)/clock_$(6).log"; exit 1; }
endef

# Prove a level's netlist equal to its RTL: level, top, netlist, black boxes, sources, further clocks
# With a second clock the control rule is off, so glitches and crossings are left to the crossing check.
# The scan outputs are taken off both sides and scan_en is held low. eqcheck refuses paths through links and
# inputs in its working folder, so it runs in the real folder with its inputs one folder below.
define equivalence
	@rm -rf build/$(1)/equiv && mkdir -p build/$(1)/equiv/in
	@echo "equivalence of $(3) with the RTL: log in build/$(1)/equiv/eqcheck.log"
	@$(GATESYN) ref --top $(2) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach box,$(4),--blackbox $(box)) \
	  --remove-port scan_out -o build/$(1)/equiv/in/reference.v $(5) > build/$(1)/equiv/reference.log 2>&1 \
	  || { tail -20 build/$(1)/equiv/reference.log; exit 1; }
	@$(PYTHON) scripts/drop_output_ports.py $(3) build/$(1)/equiv/in/netlist.v scan_out
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,clk $(6),'$(clock)'))]"; \
	  $(if $(6),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$(realpath build/$(1))/synth_hints']"; \
	  echo "budget_wall_s: 1200"; \
	  echo "threads: $(EQUIV_THREADS)"; } > build/$(1)/equiv/job.yaml
	@cd $(realpath build/$(1))/equiv && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -5 eqcheck.log; exit 1; }
	@grep -o 'Verdict: [A-Z]*' build/$(1)/equiv/eqcheck.log
endef

# Run every bench run of a design description in the four-state simulator: description, output folder
# The kit's clock-gate cell comes from its Verilog model; the SRAMs use the bench's own models, since the kit's
# OR each write into the old word.
FOUR_STATE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
define four_state_bench
	@rm -rf $(2) && mkdir -p $(2)
	@{ $(PYTHON) scripts/bench_runs.py $(1) files; echo tb/fakeram_256x128.sv; echo tb/fakeram7_256x32.sv; \
	  echo "-v $(FOUR_STATE_CELLS)"; } > $(2)/files.f
	@$(PYTHON) scripts/bench_runs.py $(1) runs | nl -nln | while read number run; do \
	  echo "four-state run $$number: $$run"; \
	  $(POPPY) sim -f $(2)/files.f --top rpc_top_tb --seed 1 --timescale 1ns/1ps --threads 1 $$run +period_ns=0.709 \
	    > $(2)/run$$number.log 2>&1; \
	  status=$$?; \
	  tail -1 $(2)/run$$number.log | grep -qx 'BENCH PASS' && [ $$status -eq 0 ] \
	    || { echo "run $$number failed with status $$status"; grep -m3 'BENCH FAIL\|rror' $(2)/run$$number.log; exit 1; }; \
	done
endef
