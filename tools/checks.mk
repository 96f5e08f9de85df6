# Tool calls of the checks

# Run the reset testbench in the four-state simulator: sources, output folder
# No start value is given, so every register starts unknown. The kit's clock-gate cell comes from its Verilog
# model, as in the bench runs.
define four_state_reset
	@rm -rf $(2) && mkdir -p $(2)
	@{ printf '%s\n' $(1); echo "-v $(FOUR_STATE_CELLS)"; } > $(2)/files.f
	@echo "four-state reset run: log in $(2)/reset.log"
	@$(POPPY) sim -f $(2)/files.f --top rpc_top_reset_tb --seed 1 --timescale 1ns/1ps --threads 1 \
	  > $(2)/reset.log 2>&1; status=$$?; \
	  head -60 $(2)/reset.log | grep -v '^ *Time: ' | sed 's/^/  /'; \
	  tail -1 $(2)/reset.log | grep -qx 'RESET PASS' && [ $$status -eq 0 ] \
	    || { echo "reset run failed with status $$status"; exit 1; }
endef


SIM_THREADS ?= 4

# Shift patterns through every scan chain of a flat netlist: file list, cell models, chain table, log
# The cells run from X without their specify blocks, so the netlist simulates with zero delays. This is a shell
# command that fails unless every chain passes, so that a rule can also expect it to fail.
scan_shift = ( echo "scan shift simulation: log in $(4)"; \
  $(POPPY) sim -f $(1) $(addprefix -v ,$(2)) --top scan_shift_tb --timescale 1ns/1ps -nospecify \
    --threads $(SIM_THREADS) +chains=$(3) > $(4) 2>&1; \
  status=$$?; \
  grep -E '^(PASS|FAIL)|SCAN SHIFT' $(4) || tail -20 $(4); \
  [ $$status -eq 0 ] && tail -1 $(4) | grep -qE '^SCAN SHIFT PASS' )

# Write a level's abstract LEF from its database, in a session of its own: database, LEF
define write_lef
	@echo "abstract LEF from $(1): log in $(2).log"
	@LAYOUT_DATABASE='$(1)' VIEW_LEF='$(2)' $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/write_lef.tcl \
	  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef


# SRAM timing views, the same at every corner
SRAM_LIBS = $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram7_256x32.lib

# Threads of each session that times the top with its tiles
# The corners of flat timing can run side by side under make -j, with fewer threads each.
HIERARCHY_THREADS ?= $(LAYOUT_THREADS)

# Time the top at one corner with its tiles flat or on their views, in a session of its own: script, analysis
# (flat or views), corner, top netlist and SPEF, tile netlist and SPEF or tile view, SDC files, log, further
# variables
define hierarchy_timing
	@echo "$(2) timing at $(3) with $(1): log in $(7)"
	@TIMING_ANALYSIS='$(2)' TIMING_CORNER='$(3)' TIMING_LIBS='$(call corner_libs,$(3)) $(SRAM_LIBS)' \
	  TIMING_TOP_NETLIST='$(word 1,$(4))' TIMING_TOP_SPEF='$(word 2,$(4))' TIMING_TILE='$(word 1,$(5))' \
	  TIMING_TILE_SPEF='$(word 2,$(5))' TIMING_SDC='$(6)' TIMING_HOOKS='$(TIMING_HOOKS)' $(8) \
	  $(LAYPNR) -exit -no_init -threads $(HIERARCHY_THREADS) $(1) > $(7) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|clock at|(flat|views) timing at .*: [0-9])' $(7); \
	  [ $$status -eq 0 ] || { echo "$(2) timing at $(3) failed with status $$status, log in $(7)"; grep -E '^(Error|\[ERROR)' $(7) | tail -3; exit 1; }
endef

# Threads and hook file of the routed database check
DATABASE_CHECK_THREADS ?= 4
DATABASE_CHECK_HOOKS ?= tools/database_hooks.tcl

# Check a routed database for placement, supplies and wiring, in a session of its own: database, log
# The router's connectivity check comes from a hook file, so that the script itself keeps to OpenROAD's commands.
# This is a shell command that fails unless every item passes, so that a rule can also expect it to fail.
database_check = ( echo "database check of $(1): log in $(2)"; \
  LAYOUT_DATABASE='$(1)' CHECK_HOOKS='$(DATABASE_CHECK_HOOKS)' \
    $(LAYPNR) -exit -no_init -threads $(DATABASE_CHECK_THREADS) scripts/check_database.tcl > $(2) 2>&1; \
  status=$$?; \
  grep -E '^(PASS|FAIL|  |Database check)' $(2) || tail -20 $(2); \
  [ $$status -eq 0 ] && grep -qE '^Database check of .*, 0 failed,' $(2) )

# Plant one fault in a copy of a routed database: database, fault, copy
define break_database
	@LAYOUT_DATABASE='$(1)' DATABASE_FAULT='$(2)' BROKEN_DATABASE='$(3)' $(LAYPNR) -exit -no_init -threads 1 \
	  scripts/break_database.tcl > $(3:.odb=_break.log) 2>&1 || { tail -20 $(3:.odb=_break.log); exit 1; }
	@tail -1 $(3:.odb=_break.log)
endef
