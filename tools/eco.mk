# Tool calls of the routed ECO

ECO_THREADS ?= $(LAYOUT_THREADS)

# Repair slew, setup and hold on a routed database, in a session of its own: level, database in, database out,
# slow libraries, fast libraries, setup margin, hold margin
# The fill cells come from the platform's settings of the level, and the extraction rules from the platform.
ECO_HOOKS := tools/eco_hooks.tcl

define eco_slew
	@echo "slew repair of $(1): log in build/$(1)/eco.log"
	@ECO_DATABASE='$(2)' ECO_OUTPUT='$(3)' ECO_LIBS='$(4)' ECO_FAST_LIBS='$(5)' ECO_SDC='$(call layout_sdc,$(1))' \
	  ECO_SETUP_MARGIN='$(6)' ECO_HOLD_MARGIN='$(7)' ECO_HOOKS='$(ECO_HOOKS)' \
	  ECO_RCX_RULES='$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules' ECO_SLEW_LIMIT=300 \
	  ECO_BUFFER=BUFx8_ASAP7_75t_R ECO_SPEF='build/$(1)/eco.spef' ECO_REPORT='build/$(1)/eco_slew.txt' \
	  ECO_DRC='build/$(1)/eco_drc.rpt' \
	  ECO_FILL_CELLS='$(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')' \
	  $(LAYPNR) -exit -no_init -threads $(ECO_THREADS) flow/eco_slew.tcl > build/$(1)/eco.log 2>&1 \
	  || { tail -20 build/$(1)/eco.log; exit 1; }
	@grep -E '^Slew repair|Number of violations|^worst slack' build/$(1)/eco.log | tail -14 | sed 's/^/  /'
endef
