# Bridleway-RPC build

include tools/flow.mk

# Every layout stage keys on the layout's tool calls, so the checks' own calls stand in a file of their own.
include tools/checks.mk
include tools/eco.mk

PYTHON ?= python3
KEY = $(PYTHON) scripts/content_key.py
SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS ?=

RTL_ALL = rtl/rpc_pkg.sv $(sort $(filter-out rtl/rpc_pkg.sv,$(wildcard rtl/*.sv)))
TILE_RTL ?= rtl/rpc_pkg.sv rtl/rpc_clock_gate.sv $(sort $(wildcard rtl/rpc_tile*.sv))
TOP_RTL ?= $(RTL_ALL)

.PHONY: all ci flat-timing-timer flat-timing-timer-broken flat-timing-shift-SS flat-timing-shift-TT flat-timing-shift-FF hold-buffers-top hold-buffers-broken handoff handoff-collect picture-floorplan-top eco-top flat-timing-broken clock-top-broken check-database-broken signoff flat-timing flat-timing-SS flat-timing-TT flat-timing-FF clock-top pin-order check-targets check-targets-faults lef-top reset-x reset-x-broken coverage scan-shift scan-shift-broken ci-function ci-tile ci-top ci-checks ci-equivalence synth-tile floorplan-tile place-tile cts-tile global-route-tile route-tile final-tile views-tile \
  abstract-tile clock-tile check-routed-tile signoff-tile picture-tile equiv-tile synth-top floorplan-top place-top \
  cts-top global-route-top route-top final-top \
  picture-route-top check-routed-top signoff-top early early-tile early-top equiv-top bench bench-tile mutants bench-four-state check-tile check-top picture-top feed-points-top clean-tile clean-top FORCE

all: place-tile

# Tile synthesis
synth-tile: build/rpc_tile/synth.v

build/rpc_tile/keys/synth.key: FORCE
	@$(KEY) $@ $(TILE_RTL) constraints/rpc_tile.func.sdc constraints/rpc_tile.ports.sdc constraints/rpc_tile.lane.sdc \
	  tools/synth.tcl tools/flow.mk

build/rpc_tile/synth.v: build/rpc_tile/keys/synth.key
	$(call synthesize,rpc_tile,rpc_tile,constraints/rpc_tile.func.sdc,,$(TILE_RTL))

# Top synthesis, with the tile as a black box
synth-top: build/rpc_top/synth.v

build/rpc_top/keys/synth.key: FORCE
	@$(KEY) $@ $(TOP_RTL) $(filter-out %.flat.sdc,$(wildcard constraints/rpc_top.*.sdc)) tools/synth.tcl tools/flow.mk

build/rpc_top/synth.v: build/rpc_top/keys/synth.key
	$(call synthesize,rpc_top,rpc_top,constraints/rpc_top.func.sdc,rpc_tile,$(TOP_RTL))

ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

# Floorplan and placement of one level: level, further inputs, further slow libraries
# Each stage has a content key over its inputs, the flow's settings and scripts of the level included, and
# reruns only when that key changes. The stage's database is kept beside its DEF.
define level_layout
$(1)_RESULTS := build/$(1)/flow/results/asap7/$(1)/base
$(1)_SETTINGS = $$(wildcard flow/$(1)/*) $$(filter-out %.flat.sdc,$$(wildcard constraints/$(1).*.sdc)) flow/write_def.tcl \
  tools/flow.mk

build/$(1)/keys/floorplan.key: build/$(1)/synth.v $(2) FORCE
	@$$(KEY) $$@ build/$(1)/synth.v $(2) $$($(1)_SETTINGS)

build/$(1)/floorplan.def: build/$(1)/keys/floorplan.key
	@mkdir -p $$($(1)_RESULTS)
	cp build/$(1)/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$(call layout_sdc,$(1)) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call layout,$(1),floorplan,do-1_synth do-floorplan)
	$$(call write_def,$$($(1)_RESULTS)/2_floorplan.odb,$$@)
	cp $$($(1)_RESULTS)/2_floorplan.odb build/$(1)/floorplan.odb

build/$(1)/keys/place.key: build/$(1)/floorplan.def FORCE
	@$$(KEY) $$@ build/$(1)/floorplan.odb $$($(1)_SETTINGS)

build/$(1)/place.def: build/$(1)/keys/place.key
	$$(call layout,$(1),place,do-place)
	$$(call write_def,$$($(1)_RESULTS)/3_place.odb,$$@)
	cp $$($(1)_RESULTS)/3_place.odb build/$(1)/place.odb
	$$(call report_placed,$(1),build/$(1)/place.odb,$(3))
endef

TILE_VIEWS = build/rpc_tile/rpc_tile.lef build/rpc_tile/rpc_tile_SS.lib
TILE_CORNER_VIEWS = build/rpc_tile/rpc_tile_TT.lib build/rpc_tile/rpc_tile_FF.lib

$(eval $(call level_layout,rpc_tile,,))
$(eval $(call level_layout,rpc_top,$(TILE_VIEWS) $(TILE_CORNER_VIEWS),build/rpc_tile/rpc_tile_SS.lib))

floorplan-tile: build/rpc_tile/floorplan.def
place-tile: build/rpc_tile/place.def
floorplan-top: build/rpc_top/floorplan.def
place-top: build/rpc_top/place.def

# Clock tree, routing and the final layout of one level: level
# The stages go on from the placed database in the same way, each with a content key over the database of the
# stage before and the level's settings. Global routing is a stage of its own, so that the level is judged on
# overflow and slack before detailed routing starts. The final stage writes the GDS, the parasitics and the
# constraints that the layout was closed against.
define level_route
build/$(1)/keys/cts.key: build/$(1)/place.def FORCE
	@$$(KEY) $$@ build/$(1)/place.odb $$($(1)_SETTINGS)

build/$(1)/cts.def: build/$(1)/keys/cts.key
	$$(call layout,$(1),cts,do-cts)
	$$(call write_def,$$($(1)_RESULTS)/4_cts.odb,$$@)
	cp $$($(1)_RESULTS)/4_cts.odb build/$(1)/cts.odb
	$$(call layout_figures,$(1),4_1_cts)

build/$(1)/keys/grt.key: build/$(1)/cts.def FORCE
	@$$(KEY) $$@ build/$(1)/cts.odb $$($(1)_SETTINGS)

build/$(1)/grt.def: build/$(1)/keys/grt.key
	$$(call layout,$(1),grt,do-5_1_grt)
	$$(call write_def,$$($(1)_RESULTS)/5_1_grt.odb,$$@)
	cp $$($(1)_RESULTS)/5_1_grt.odb build/$(1)/grt.odb
	$$(call layout_figures,$(1),5_1_grt)

build/$(1)/keys/route.key: build/$(1)/grt.def FORCE
	@$$(KEY) $$@ build/$(1)/grt.odb $$($(1)_SETTINGS)

build/$(1)/route.def: build/$(1)/keys/route.key
	$$(call layout,$(1),route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$$(call write_def,$$($(1)_RESULTS)/5_route.odb,$$@)
	cp $$($(1)_RESULTS)/5_route.odb build/$(1)/route.odb
	$$(call layout_figures,$(1),5_2_route)

build/$(1)/keys/final.key: build/$(1)/$(2).def FORCE
	@$$(KEY) $$@ build/$(1)/$(2).odb $$($(1)_SETTINGS)

build/$(1)/final.def: build/$(1)/keys/final.key
	$$(call layout,$(1),final,do-finish do-gds)
	cp $$($(1)_RESULTS)/6_final.odb build/$(1)/final.odb
	cp $$($(1)_RESULTS)/6_final.v build/$(1)/final.v
	cp $$($(1)_RESULTS)/6_final.gds build/$(1)/final.gds
	cp $$($(1)_RESULTS)/6_final.spef build/$(1)/$(1).spef
	cp $$($(1)_RESULTS)/6_final.sdc build/$(1)/$(1).sdc
	cp $$($(1)_RESULTS)/6_final.def $$@
endef

$(eval $(call level_route,rpc_tile,route))

cts-tile: build/rpc_tile/cts.def
global-route-tile: build/rpc_tile/grt.def
route-tile: build/rpc_tile/route.def
final-tile: build/rpc_tile/final.def

# Tile views for the top
# The top's floorplan needs the tile's outline, pins and timing models before the tile is routed, so they are
# first written from the placed tile. Once the tile has a final layout they are written from it, with its
# parasitics, and then carry the tile's clock latency. Each corner is written in a session of its own, from
# constraints with the sign-off derates and without port drivers, because a driver on clk would be counted into
# every arc. One set serves the top's layout, sign-off, flat timing and the hand-off. It is timed as the sign-off
# timer times, with each gate input on its own (the record Flat timing 3 gives the reason).
TILE_VIEW_STAGE = $(if $(wildcard build/rpc_tile/final.def),final,place)
TILE_VIEW_SPEF = $(if $(filter final,$(TILE_VIEW_STAGE)),build/rpc_tile/rpc_tile.spef)

abstract-tile: $(TILE_VIEWS) $(TILE_CORNER_VIEWS)

build/rpc_tile/keys/views.key: build/rpc_tile/$(TILE_VIEW_STAGE).def FORCE
	@$(KEY) $@ build/rpc_tile/$(TILE_VIEW_STAGE).odb $(TILE_VIEW_SPEF) flow/rpc_tile/views.sdc \
	  flow/rpc_tile/timing.sdc constraints/rpc_tile.ports.sdc constraints/rpc_tile.lane.sdc flow/write_views.tcl \
	  tools/flow.mk $(TIMING_HOOKS)

$(TILE_VIEWS) &: build/rpc_tile/keys/views.key
	$(call write_view,rpc_tile,build/rpc_tile/$(TILE_VIEW_STAGE).odb,SS,build/rpc_tile/rpc_tile_SS.lib,flow/rpc_tile/views.sdc,build/rpc_tile/rpc_tile.lef,$(TILE_VIEW_SPEF),$(TIMING_HOOKS))

$(TILE_CORNER_VIEWS): build/rpc_tile/rpc_tile_%.lib: build/rpc_tile/keys/views.key
	$(call write_view,rpc_tile,build/rpc_tile/$(TILE_VIEW_STAGE).odb,$*,$@,flow/rpc_tile/views.sdc,,$(TILE_VIEW_SPEF),$(TIMING_HOOKS))

# Routed tile views, after the final layout has been written
views-tile: build/rpc_tile/final.def
	@$(MAKE) --no-print-directory abstract-tile

# Clock latency and skew of the routed tile at SS and FF
TILE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

clock-tile: build/rpc_tile/final.def
	$(call clock_check,rpc_tile,$(TILE_LEFS),build/rpc_tile/final.def,build/rpc_tile/rpc_tile.spef,constraints/rpc_tile.func.sdc,SS)
	$(call clock_check,rpc_tile,$(TILE_LEFS),build/rpc_tile/final.def,build/rpc_tile/rpc_tile.spef,constraints/rpc_tile.func.sdc,FF)


# Whole sign-off of the routed tile
signoff-tile: build/rpc_tile/final.def
	$(SIGNOFF) run signoff/rpc_tile.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff-tile

# Layout picture of the routed tile
picture-tile: build/rpc_tile/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS='$(TILE_LEFS)' LAYOUT_DEF=build/rpc_tile/final.def LAYOUT_RESOLUTION=0.05 \
	  LAYOUT_PICTURE=build/rpc_tile/route.png openroad -exit flow/rpc_top/picture.tcl > build/rpc_tile/picture.log 2>&1

# The tile's last netlist against the RTL, the final one once the tile is routed
TILE_LAST_STAGE = $(if $(wildcard build/rpc_tile/final.def),final,place)

equiv-tile: build/rpc_tile/$(TILE_LAST_STAGE).def
	$(call equivalence,rpc_tile,rpc_tile,build/rpc_tile/$(TILE_LAST_STAGE).v,,$(TILE_RTL))

# The placed top's netlist against the RTL, with the tile as a black box
TOP_LAST_STAGE = $(if $(wildcard build/rpc_top/final.def),final,place)

equiv-top: build/rpc_top/$(TOP_LAST_STAGE).def
	$(call equivalence,rpc_top,rpc_top,build/rpc_top/$(TOP_LAST_STAGE).v,rpc_tile,$(TOP_RTL),cfg_clk)

# Floorplan and scan targets of the placed tile
check-tile: build/rpc_tile/place.def
	$(PYTHON) scripts/vt_share.py build/rpc_tile/place.def
	$(PYTHON) scripts/check_tile_floorplan.py build/rpc_tile/floorplan.def build/rpc_tile/place.def flow/rpc_tile/config.mk

# Early sign-off: constraints and taps on the placed tile, and on the top's netlist until the top is placed
early-tile: build/rpc_tile/place.def
	$(SIGNOFF) run signoff/rpc_tile.toml -j $(SIGNOFF_THREADS) --early build/rpc_tile/place.def --out build/signoff-early-tile

early-top: build/rpc_top/place.def
	$(SIGNOFF) run signoff/rpc_top.toml -j $(SIGNOFF_THREADS) --early $< --out build/signoff-early-top

early: early-tile early-top

# Testbench on the RTL
bench:
	$(SIGNOFF) run signoff/rpc_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff-bench

# The tile where it stands in the top's testbench
bench-tile:
	$(SIGNOFF) run signoff/rpc_tile.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff-bench-tile

# Mutants at both levels
mutants:
	$(SIGNOFF) run signoff/rpc_top.toml -j $(SIGNOFF_THREADS) --only mutants --out build/signoff-mutants
	$(SIGNOFF) run signoff/rpc_tile.toml -j $(SIGNOFF_THREADS) --only mutants --out build/signoff-mutants-tile

# Floorplan and scan targets of the placed top
TOP_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram7_256x32.lef build/rpc_tile/rpc_tile.lef

check-top: build/rpc_top/place.def
	$(PYTHON) scripts/vt_share.py build/rpc_top/place.def
	$(PYTHON) scripts/check_floorplan.py --def build/rpc_top/place.def --config flow/rpc_top/config.mk \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef))

# Layout picture of the placed top
picture-top: build/rpc_top/place.def
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS='$(TOP_LEFS)' LAYOUT_DEF=build/rpc_top/place.def \
	  LAYOUT_PICTURE=build/rpc_top/place.png openroad -exit flow/rpc_top/picture.tcl > build/rpc_top/picture.log 2>&1

# Feed points on the M9 straps for the drop analysis, to paste into the top's sign-off settings
feed-points-top: build/rpc_top/place.def
	$(PYTHON) scripts/feed_points.py build/rpc_top/place.def

# Testbench in the four-state simulator
bench-four-state:
	$(call four_state_bench,design.json,build/bench-four-state)

# Four-state reset simulation on the RTL
RESET_BENCH = tb/fakeram_256x128.sv tb/fakeram7_256x32.sv tb/rpc_top_reset_tb.sv
RESET_RTL ?= $(RTL_ALL)
RESET_OUT ?= build/reset_x/rtl

reset-x:
	$(call four_state_reset,$(RESET_RTL) $(RESET_BENCH),$(RESET_OUT))

# The same on a copy of the RTL whose out_valid is left out of the core reset, which must fail
RESET_FAULT = tests/faults/out_valid_no_reset.patch
RESET_BROKEN = build/reset_x/broken

reset-x-broken:
	@rm -rf $(RESET_BROKEN) && mkdir -p $(RESET_BROKEN)
	@cp -r rtl $(RESET_BROKEN)/rtl
	@patch -s -p1 -d $(RESET_BROKEN) < $(RESET_FAULT)
	@if $(MAKE) --no-print-directory reset-x RESET_RTL='$(addprefix $(RESET_BROKEN)/,$(RTL_ALL))' \
	  RESET_OUT=$(RESET_BROKEN)/run; then echo "FAIL the reset simulation passes with $(RESET_FAULT)"; exit 1; fi
	@grep -q 'FAIL out_valid is unknown' $(RESET_BROKEN)/run/reset.log \
	  || { echo "FAIL the reset simulation fails, but not on an unknown out_valid"; exit 1; }
	@echo "PASS the reset simulation fails on $(RESET_FAULT)"

# Proof that the surviving stripe counter mutant of the receiver changes none of the receiver's outputs
# The receiver runs twice, as written and with the mutant's patch, behind one frame control and one band, whose
# other inputs are left free. k-induction must prove every output equal, which formal/README.rst explains.
.PHONY: proof-stripe-mutant proof-stripe-mutant-broken

PROOF_OUT = build/formal/stripe_mutant
PROOF_FILES = rtl/rpc_pkg.sv rtl/rpc_clock_gate.sv rtl/rpc_sync.sv rtl/rpc_top_frame.sv rtl/rpc_top_band.sv \
  rtl/rpc_top_source.sv formal/stripe_mutant.sv formal/clock_gate_cell.v formal/stripe_mutant.sby

# Copy the sources into a folder and the receiver, patched and renamed, beside them: folder, patch
# The frame control's copy loses its concurrent assertion, whose sampled-value functions the proof's reader does
# not take. The proofs state their own properties.
define proof_sources
	@rm -rf $(1) && mkdir -p $(1)/mutant/rtl
	@cp $(PROOF_FILES) $(1)/
	@sed -i '/^  assert property/,/\$$error/d' $(1)/rpc_top_frame.sv
	@! grep -q 'assert property' $(1)/rpc_top_frame.sv \
	  || { echo "FAIL the frame control's assertion is still in the proof's copy"; exit 1; }
	@cp rtl/rpc_top_source.sv $(1)/mutant/rtl/
	@patch -s -p1 -d $(1)/mutant < $(2)
	@sed 's/^module rpc_top_source$$/module rpc_top_source_mutant/' $(1)/mutant/rtl/rpc_top_source.sv \
	  > $(1)/rpc_top_source_mutant.sv
	@grep -q '^module rpc_top_source_mutant$$' $(1)/rpc_top_source_mutant.sv \
	  || { echo "FAIL no receiver module to rename in $(2)"; exit 1; }
endef

# Run one task of the proof in that folder and print its status: folder, task
define proof_run
	@echo "proof task $(2) in $(1), log in $(1)/$(2).log"
	@cd $(1) && sby -f -j 1 stripe_mutant.sby $(2) > $(2).log 2>&1; \
	  echo "  status $$(cat stripe_mutant_$(2)/status 2>/dev/null || echo missing)"; \
	  grep -E 'summary: (Elapsed clock|successful|counterexample|  failed assertion)' $(2).log | sed 's/^.*summary: /  /'
endef

proof-stripe-mutant:
	$(call proof_sources,$(PROOF_OUT)/mutant,formal/stripe_mutant.patch)
	$(call proof_run,$(PROOF_OUT)/mutant,prove)
	@grep -q '^PASS' $(PROOF_OUT)/mutant/stripe_mutant_prove/status \
	  && grep -q 'summary: successful proof by k-induction' $(PROOF_OUT)/mutant/prove.log \
	  || { echo "FAIL the proof of the stripe counter mutant was not reached"; exit 1; }
	@echo "PASS the stripe counter mutant changes no output of the receiver"

# The same proof on a mutant that holds the bit at 1 instead, which must fail. A directed search then has to
# find a trace in which an output of the receiver differs.
proof-stripe-mutant-broken:
	$(call proof_sources,$(PROOF_OUT)/broken,formal/stripe_mutant_broken.patch)
	$(call proof_run,$(PROOF_OUT)/broken,prove)
	@! grep -q '^PASS' $(PROOF_OUT)/broken/stripe_mutant_prove/status \
	  || { echo "FAIL the proof passes on formal/stripe_mutant_broken.patch"; exit 1; }
	$(call proof_run,$(PROOF_OUT)/broken,trace)
	@grep -q '^FAIL' $(PROOF_OUT)/broken/stripe_mutant_trace/status \
	  && test -s $(PROOF_OUT)/broken/stripe_mutant_trace/engine_0/trace.vcd \
	  || { echo "FAIL no counterexample for formal/stripe_mutant_broken.patch"; exit 1; }
	@line=$$(sed -n 's/.*failed assertion .* at stripe_mutant.sv:\([0-9]*\)\..* step \([0-9]*\).*/\1/p' \
	  $(PROOF_OUT)/broken/trace.log | head -1); \
	  [ -n "$$line" ] && sed -n "$${line}p" formal/stripe_mutant.sv | grep -q 'assert (.*\[0\] == .*\[1\]);' \
	  || { echo "FAIL the counterexample does not end on an output of the receiver"; exit 1; }; \
	  echo "  differs: $$(sed -n "$${line}p" formal/stripe_mutant.sv | sed 's/^ *//')"
	@echo "PASS the proof fails on formal/stripe_mutant_broken.patch with a counterexample"

# Reset entry on the top's netlists
# Each reset port is traced forward through gates and through the clear and preset arcs of registers, and may
# reach only the data pin of the first stage of its own synchronizer. The check reads the synthesized netlist,
# and the final netlist once the layout has written it. Neither is a prerequisite, so that the check never
# starts a rebuild of the top, and a missing synthesized netlist fails it.
.PHONY: reset-entry reset-entry-broken

RESET_ENTRY_OUT = build/reset_entry
RESET_ENTRY = $(PYTHON) scripts/reset_entry.py --top rpc_top \
  $(addprefix --liberty ,$(filter-out $(SRAM_LIBS),$(SYNTH_LIBS))) $(addprefix --macro-liberty ,$(SRAM_LIBS)) \
  --blackbox rpc_tile --port rst_n=u_core_reset.u_sync.meta --port cfg_rst_n=u_config_reset.u_sync.meta

reset-entry:
	@test -f build/rpc_top/synth.v || { echo "FAIL no synthesized netlist build/rpc_top/synth.v"; exit 1; }
	@test -f build/rpc_top/final.v || echo "no final netlist build/rpc_top/final.v yet, so it is not checked"
	@$(RESET_ENTRY) build/rpc_top/synth.v $(wildcard build/rpc_top/final.v)

# The same check on the top synthesized from a copy of the RTL whose asynchronous synchronizer and stretcher
# come back, which must fail on the data pins of the reset tree's first stage and of the configuration registers
RESET_ENTRY_FAULT = tests/faults/async_reset_entry.patch
RESET_ENTRY_BROKEN = $(RESET_ENTRY_OUT)/broken

# Name the copy's sources from the tree and the patch, since a wildcard would be read before the patch adds a file
RESET_ENTRY_ADDED = $(shell sed -n 's|^+++ b/\(rtl/[^/]*\.sv\)$$|\1|p' $(RESET_ENTRY_FAULT))
RESET_ENTRY_BROKEN_RTL = $(RESET_ENTRY_BROKEN)/rtl/rpc_pkg.sv \
  $(sort $(filter-out %/rpc_pkg.sv,$(addprefix $(RESET_ENTRY_BROKEN)/,$(RTL_ALL) $(RESET_ENTRY_ADDED))))
RESET_ENTRY_EXPECTED = rst_n:u_core_reset_tree.tile_rst_n rst_n:u_core_reset_tree.lane_branch_q \
  rst_n:u_core_reset_tree.unit_branch_q cfg_rst_n:u_config.cfg_ack cfg_rst_n:u_config.cfg_rdata

reset-entry-broken:
	@rm -rf $(RESET_ENTRY_BROKEN) && mkdir -p $(RESET_ENTRY_BROKEN)
	@cp -r rtl $(RESET_ENTRY_BROKEN)/rtl
	@patch -s -p1 -d $(RESET_ENTRY_BROKEN) < $(RESET_ENTRY_FAULT)
	$(call synthesize,reset_entry/broken,rpc_top,constraints/rpc_top.func.sdc,rpc_tile,$(RESET_ENTRY_BROKEN_RTL))
	@echo "reset entry check of $(RESET_ENTRY_BROKEN)/synth.v: log in $(RESET_ENTRY_BROKEN)/check.log"
	@if $(RESET_ENTRY) $(RESET_ENTRY_BROKEN)/synth.v > $(RESET_ENTRY_BROKEN)/check.log 2>&1; then \
	  echo "FAIL the reset entry check passes with $(RESET_ENTRY_FAULT)"; exit 1; fi
	@grep -E '^(  FAIL .*(clear/preset pin|does not reach)|  [a-z_]+: |RESET ENTRY|FAIL)' $(RESET_ENTRY_BROKEN)/check.log \
	  | cut -c1-160
	@for item in $(RESET_ENTRY_EXPECTED); do \
	  count=$$(grep -c "FAIL $${item%%:*} reaches data pin $${item#*:}[[$$].*/D " $(RESET_ENTRY_BROKEN)/check.log); \
	  [ "$$count" -gt 0 ] || { echo "FAIL $${item%%:*} does not reach the D pins of $${item#*:}"; exit 1; }; \
	  echo "  $${item#*:}: $$count D pins reached from $${item%%:*}"; \
	done
	@echo "PASS the reset entry check fails on $(RESET_ENTRY_FAULT)"

# Proof that the frame control holds the status word from the request until the handshake is idle again
# rpc_top_frame runs alone with every input free. k-induction must prove that the word changes only at an edge
# where the request rises, and that the request rises only while the synchronized acknowledge is low and falls
# only while it is high, which formal/README.rst explains. A cover task then shows the request and the word move.
.PHONY: proof-status-word proof-status-word-broken

STATUS_PROOF_OUT = build/formal/status_word
STATUS_PROOF_FILES = rtl/rpc_clock_gate.sv rtl/rpc_sync.sv formal/status_word.sv formal/clock_gate_cell.v \
  formal/status_word.sby

# Copy the sources into a folder, with the frame control patched if a patch is given: folder, patch
define status_proof_sources
	@rm -rf $(1) && mkdir -p $(1)/patched/rtl
	@cp $(STATUS_PROOF_FILES) $(1)/
	@cp rtl/rpc_top_frame.sv $(1)/patched/rtl/
	$(if $(2),@patch -s -p1 -d $(1)/patched < $(2))
	@cp $(1)/patched/rtl/rpc_top_frame.sv $(1)/
endef

# Run one task of the proof in that folder and print its status: folder, task
define status_proof_run
	@echo "proof task $(2) in $(1), log in $(1)/$(2).log"
	@cd $(1) && sby -f -j 1 status_word.sby $(2) > $(2).log 2>&1; \
	  echo "  status $$(cat status_word_$(2)/status 2>/dev/null || echo missing)"; \
	  grep -E 'summary: (Elapsed clock|successful|counterexample|  failed assertion|  reached cover)' $(2).log \
	  | sed 's/^.*summary: /  /'
endef

proof-status-word:
	$(call status_proof_sources,$(STATUS_PROOF_OUT)/design,)
	$(call status_proof_run,$(STATUS_PROOF_OUT)/design,prove)
	@grep -q '^PASS' $(STATUS_PROOF_OUT)/design/status_word_prove/status \
	  && grep -q 'summary: successful proof by k-induction' $(STATUS_PROOF_OUT)/design/prove.log \
	  || { echo "FAIL the proof of the status word was not reached"; exit 1; }
	$(call status_proof_run,$(STATUS_PROOF_OUT)/design,cover)
	@grep -q '^PASS' $(STATUS_PROOF_OUT)/design/status_word_cover/status \
	  && [ $$(grep -c 'summary:   reached cover' $(STATUS_PROOF_OUT)/design/cover.log) -eq \
	    $$(grep -c '^ *cover (' formal/status_word.sv) ] \
	  || { echo "FAIL a cover point of the status handshake was not reached"; exit 1; }
	@echo "PASS the status word holds from each request until the handshake is idle again"

# The same proof on the earlier frame control, whose core reset clears the request and the word in any
# state of the handshake, which must fail with a counterexample on the word
proof-status-word-broken:
	$(call status_proof_sources,$(STATUS_PROOF_OUT)/broken,formal/status_word_broken.patch)
	$(call status_proof_run,$(STATUS_PROOF_OUT)/broken,prove)
	@grep -q '^FAIL' $(STATUS_PROOF_OUT)/broken/status_word_prove/status \
	  && test -s $(STATUS_PROOF_OUT)/broken/status_word_prove/engine_0/trace.vcd \
	  || { echo "FAIL no counterexample for formal/status_word_broken.patch"; exit 1; }
	@for line in $$(sed -n 's/.*failed assertion .* at status_word.sv:\([0-9]*\)\..*/\1/p' \
	  $(STATUS_PROOF_OUT)/broken/prove.log); do \
	  echo "  fails: $$(sed -n "$${line}p" formal/status_word.sv | sed 's/^ *//')"; \
	  sed -n "$${line}p" formal/status_word.sv | grep -q 'assert (status_req && !last_req_q);' && found=1; \
	done; [ -n "$$found" ] || { echo "FAIL the counterexample does not end on a change of the status word"; exit 1; }
	@echo "PASS the proof fails on formal/status_word_broken.patch with a counterexample"

# Line and branch coverage of the benches at both levels
coverage:
	$(SIGNOFF) run signoff/rpc_top.toml -j $(SIGNOFF_THREADS) --only coverage --out build/signoff-coverage
	$(SIGNOFF) run signoff/rpc_tile.toml -j $(SIGNOFF_THREADS) --only coverage --out build/signoff-coverage-tile

# Scan shift through every chain of the flat block
# The kit has Verilog models of its RVT cells only. Its LVT and SLVT cells share their function, so the
# simulation copies of the netlists name RVT cells throughout.
SCAN_TOP_NETLIST ?= build/rpc_top/final.v
SCAN_TILE_NETLIST ?= build/rpc_tile/final.v
SCAN_BROKEN_CHAIN ?= 32
SCAN_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_RAMS = tb/fakeram_256x128.sv tb/fakeram7_256x32.sv
SCAN_TRACE = $(PYTHON) scripts/scan_chains.py $(addprefix --cell-models ,$(SCAN_CELLS) $(SCAN_RAMS))

# Write the simulation copies and their file list: folder, top netlist, tile netlist
define scan_shift_files
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(2) > $(1)/rpc_top.v
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(3) > $(1)/rpc_tile.v
	@printf '%s\n' rtl/rpc_pkg.sv tb/scan_shift_tb.sv $(SCAN_RAMS) $(1)/rpc_top.v $(1)/rpc_tile.v > $(1)/files.f
endef

# Trace the chains, then shift through them, and fail if either fails
SCAN_FLAT = build/scan_shift/flat

scan-shift: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	@rm -rf $(SCAN_FLAT) && mkdir -p $(SCAN_FLAT)
	$(call scan_shift_files,$(SCAN_FLAT),$(SCAN_TOP_NETLIST),$(SCAN_TILE_NETLIST))
	@$(SCAN_TRACE) $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) --table $(SCAN_FLAT)/chains.tsv; traced=$$?; \
	  $(call scan_shift,$(SCAN_FLAT)/files.f,$(SCAN_CELLS),$(SCAN_FLAT)/chains.tsv,$(SCAN_FLAT)/shift.log); \
	  shifted=$$?; [ $$traced -eq 0 ] && [ $$shifted -eq 0 ]

# Break one chain of the top and expect both checks to fail on that chain alone
# The intact netlists only give the expected chains and the copy to break here, and scan-shift judges them. A
# failure on any other chain would hide the broken one, so it fails this target too.
SCAN_BROKEN = build/scan_shift/broken

scan-shift-broken: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	@rm -rf $(SCAN_BROKEN) && mkdir -p $(SCAN_BROKEN)
	@$(SCAN_TRACE) $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) --table $(SCAN_BROKEN)/chains.tsv \
	  --break-chain $(SCAN_BROKEN_CHAIN) --broken-netlist $(SCAN_BROKEN)/broken_top.v > $(SCAN_BROKEN)/intact.log; \
	  grep '^broken copy' $(SCAN_BROKEN)/intact.log && [ -s $(SCAN_BROKEN)/chains.tsv ] \
	  || { tail -5 $(SCAN_BROKEN)/intact.log; echo "FAIL: no broken copy"; exit 1; }
	$(call scan_shift_files,$(SCAN_BROKEN),$(SCAN_BROKEN)/broken_top.v,$(SCAN_TILE_NETLIST))
	@$(SCAN_TRACE) $(SCAN_BROKEN)/broken_top.v $(SCAN_TILE_NETLIST) > $(SCAN_BROKEN)/trace.log \
	  && { echo "FAIL: the trace passes the broken copy"; exit 1; }; \
	  grep -E '^FAIL' $(SCAN_BROKEN)/trace.log; \
	  grep -q '^FAIL chain $(SCAN_BROKEN_CHAIN):' $(SCAN_BROKEN)/trace.log \
	  && ! grep '^FAIL chain' $(SCAN_BROKEN)/trace.log | grep -qv '^FAIL chain $(SCAN_BROKEN_CHAIN):' \
	  || { echo "FAIL: the trace does not fail on chain $(SCAN_BROKEN_CHAIN) alone"; exit 1; }
	@$(call scan_shift,$(SCAN_BROKEN)/files.f,$(SCAN_CELLS),$(SCAN_BROKEN)/chains.tsv,$(SCAN_BROKEN)/shift.log) \
	  && { echo "FAIL: the simulation passes the broken copy"; exit 1; }; \
	  grep -q '^FAIL chain $(SCAN_BROKEN_CHAIN):' $(SCAN_BROKEN)/shift.log \
	  && ! grep '^FAIL chain' $(SCAN_BROKEN)/shift.log | grep -qv '^FAIL chain $(SCAN_BROKEN_CHAIN):' \
	  || { echo "FAIL: the simulation does not fail on chain $(SCAN_BROKEN_CHAIN) alone"; exit 1; }
	@echo "PASS: both checks fail on chain $(SCAN_BROKEN_CHAIN) of the broken copy, and only there"

# Routed layouts, pin order files, sign-off folders and LEF files of the target check
# Point these at other copies to check a saved layout or to see a check fail on a broken one.
TARGETS_TILE_DEF ?= build/rpc_tile/final.def
TARGETS_TOP_DEF ?= build/rpc_top/final.def
TARGETS_TILE_PINS ?= build/rpc_tile/rpc_tile.pins
TARGETS_TOP_PINS ?= build/rpc_top/rpc_top.pins
TARGETS_TILE_SIGNOFF ?= build/signoff-tile
TARGETS_TOP_SIGNOFF ?= build/signoff-top
TARGETS_LEFS ?= $(TOP_LEFS)
TARGETS_FAULTS ?= build/check-targets-faults
TARGETS_ARGS = --tile-def $(TARGETS_TILE_DEF) --top-def $(TARGETS_TOP_DEF) --tile-pins $(TARGETS_TILE_PINS) \
  --top-pins $(TARGETS_TOP_PINS) --tile-signoff $(TARGETS_TILE_SIGNOFF) --top-signoff $(TARGETS_TOP_SIGNOFF) \
  $(foreach lef,$(TARGETS_LEFS),--lef $(lef))

# Pin order file of each routed level
pin-order: $(TARGETS_TILE_PINS) $(TARGETS_TOP_PINS)

$(TARGETS_TILE_PINS): $(TARGETS_TILE_DEF)
	$(PYTHON) scripts/pin_order.py $< $@

$(TARGETS_TOP_PINS): $(TARGETS_TOP_DEF)
	$(PYTHON) scripts/pin_order.py $< $@

# SLVT share, tile utilization and shape, strip ratio, tile row and channels, pin sides and order, and the drop
# split of both routed levels
check-targets: $(TARGETS_TILE_DEF) $(TARGETS_TOP_DEF) $(TARGETS_TILE_PINS) $(TARGETS_TOP_PINS)
	$(PYTHON) scripts/check_targets.py $(TARGETS_ARGS)

# Each target check seen to fail on a broken copy of its input
check-targets-faults: $(TARGETS_TILE_DEF) $(TARGETS_TOP_DEF) $(TARGETS_TILE_PINS) $(TARGETS_TOP_PINS)
	$(PYTHON) scripts/check_targets_faults.py $(TARGETS_ARGS) --work $(TARGETS_FAULTS)

# Top's abstract LEF, from its routed database
TOP_LEF_DATABASE ?= build/rpc_top/final.odb
TOP_LEF ?= build/rpc_top/rpc_top.lef

lef-top: $(TOP_LEF)

$(TOP_LEF): build/rpc_top/final.def
	$(call write_lef,$(TOP_LEF_DATABASE),$@)

# Top and tile inputs of flat timing, the routed levels unless given
FLAT_TOP ?= build/rpc_top
FLAT_TILE ?= build/rpc_tile
FLAT_TILE_NETLIST ?= $(FLAT_TILE)/final.v
FLAT_SDC ?= constraints/rpc_top.func.sdc
FLAT_TILE_SDC ?= constraints/rpc_top.flat.sdc
FLAT_OUT ?= build/flat_timing
FLAT_CORNERS := SS TT FF
$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_VIEW_$(corner) ?= $(FLAT_TILE)/rpc_tile_$(corner).lib))
FLAT_TOP_FILES = $(FLAT_TOP)/final.v $(FLAT_TOP)/rpc_top.spef

# Flat timing across the tiles against timing on the tile views, at one corner and in one mode
# The top is timed twice, on the tile views as sign-off times it, and flat with every tile's netlist and
# parasitics. The flat session reads the constraints as the views session wrote them, with the port budgets
# counted from the same register, and the tiles' own exceptions. Every tile pin but the clock must give the same
# worst setup and hold slack in both, within 10 ps. To see the check fail on a wrong view, give one corner
# another corner's view (FLAT_VIEW_FF=build/rpc_tile/rpc_tile_TT.lib).
# Target, corner, constraints, name of the run's files, the tiles' own constraints when read flat
define flat_timing_run
$(1): $(FLAT_TOP)/final.def $(FLAT_TILE)/final.def $(FLAT_VIEW_$(2))
	@mkdir -p $(FLAT_OUT)
	$$(call hierarchy_timing,scripts/flat_timing.tcl,views,$(2),$(FLAT_TOP_FILES),$(FLAT_VIEW_$(2)),$(3),$(FLAT_OUT)/views_$(4).log,TIMING_TABLE=$(FLAT_OUT)/views_$(4).tsv TIMING_SDC_OUT=$(FLAT_OUT)/views_$(4).sdc)
	$$(call hierarchy_timing,scripts/flat_timing.tcl,flat,$(2),$(FLAT_TOP_FILES),$(FLAT_TILE_NETLIST) $(FLAT_TILE)/rpc_tile.spef,$(FLAT_OUT)/views_$(4).sdc $(5),$(FLAT_OUT)/flat_$(4).log,TIMING_TABLE=$(FLAT_OUT)/flat_$(4).tsv)
	$$(PYTHON) scripts/flat_timing.py $(4) $(FLAT_OUT)/flat_$(4).tsv $(FLAT_OUT)/views_$(4).tsv \
	  --differences $(FLAT_OUT)/differences_$(4).tsv
endef

# The shift mode holds scan_en high. The tile views leave out the lane register's paths in both modes, so the
# flat tiles take the same exception in both.
FLAT_SHIFT_SDC ?= constraints/rpc_top.shift.sdc
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_run,flat-timing-$(corner),$(corner),$(FLAT_SDC),$(corner),$(FLAT_TILE_SDC))))
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_run,flat-timing-shift-$(corner),$(corner),$(FLAT_SHIFT_SDC),shift_$(corner),$(FLAT_TILE_SDC))))

# Flat timing at every corner in both modes
# Each run is judged even where another fails.
flat-timing:
	@$(MAKE) --no-print-directory -k $(addprefix flat-timing-,$(FLAT_CORNERS)) $(addprefix flat-timing-shift-,$(FLAT_CORNERS))

# Clock latency and skew of the flat block at SS and FF
# To see the check fail, give it a tile netlist whose root clock buffer is a delay cell (FLAT_TILE_NETLIST).
clock-top: $(FLAT_TOP)/final.def $(FLAT_TILE)/final.def
	@mkdir -p $(FLAT_OUT)
	$(call hierarchy_timing,scripts/clock_flat.tcl,flat,SS,$(FLAT_TOP_FILES),$(FLAT_TILE_NETLIST) $(FLAT_TILE)/rpc_tile.spef,$(FLAT_SDC),$(FLAT_OUT)/clock_SS.log)
	$(call hierarchy_timing,scripts/clock_flat.tcl,flat,FF,$(FLAT_TOP_FILES),$(FLAT_TILE_NETLIST) $(FLAT_TILE)/rpc_tile.spef,$(FLAT_SDC),$(FLAT_OUT)/clock_FF.log)

# Routed databases of the database check
# Point these at other copies to check a saved layout.
DATABASE_TILE ?= build/rpc_tile/final.odb
DATABASE_TOP ?= build/rpc_top/final.odb

# No overflow, router violation or negative slack on the routed tile, unless the pending list names it, and a
# legal placement, connected supplies and whole wiring in its database
check-routed-tile: build/rpc_tile/final.def
	$(PYTHON) scripts/check_routed.py rpc_tile $(subst /results/,/logs/,$(rpc_tile_RESULTS))
	@$(call database_check,$(DATABASE_TILE),$(DATABASE_TILE:.odb=_check.log)) \
	  || { echo "FAIL database check of rpc_tile"; exit 1; }

# The same for the routed top, whose database holds the tiles and SRAMs as macros
check-routed-top: build/rpc_top/final.def
	$(PYTHON) scripts/check_routed.py rpc_top $(subst /results/,/logs/,$(rpc_top_RESULTS))
	@$(call database_check,$(DATABASE_TOP),$(DATABASE_TOP:.odb=_check.log)) \
	  || { echo "FAIL database check of rpc_top"; exit 1; }

# Plant each fault in a copy of the routed tile and expect the database check to fail on that fault's item
DATABASE_BROKEN = build/routed_check/broken

define database_fault
	$(call break_database,$(DATABASE_TILE),$(1),$(DATABASE_BROKEN)/$(1).odb)
	@$(call database_check,$(DATABASE_BROKEN)/$(1).odb,$(DATABASE_BROKEN)/$(1).log) \
	  && { echo "FAIL the database check passes with $(1)"; exit 1; }; \
	  grep -q '^FAIL $(2):' $(DATABASE_BROKEN)/$(1).log \
	  || { echo "FAIL the database check fails with $(1), but not on $(2)"; exit 1; }
	@echo "PASS the database check fails with $(1) on $(2)"
endef

check-database-broken: build/rpc_tile/final.def
	@rm -rf $(DATABASE_BROKEN) && mkdir -p $(DATABASE_BROKEN)
	$(call database_fault,off_site,cell_legality)
	$(call database_fault,unwired,routed_nets)
	$(call database_fault,unpowered,supply_pins)

# Flat timing in the router's session against OpenROAD's timer
# Sign-off times the top in OpenROAD's timer, which takes each input of a gate on its own, and the router's
# sessions of flat timing are set to time the same way (TIMING_HOOKS). This check reads the netlists, parasitics
# and constraints of the flat session at SS into OpenROAD's timer and holds the router's flat setup and hold
# slacks to its own, within 1 ps, on a sample of tile pins: every pin at the end of the result chain, where the
# last tile's capture registers hold tied constants, the worst pin of each tile port, and every 500th pin. It reads
# the tables and constraints that flat-timing-SS wrote.
TIMER_OUT = $(FLAT_OUT)/timer
TIMER_PORTS = 'g_lane\[14\]\.u_tile/result_in_.*' 'g_lane\[15\]\.u_tile/result_out_.*'

flat-timing-timer: $(FLAT_TOP)/final.def $(FLAT_TILE)/final.def
	@mkdir -p $(TIMER_OUT)
	$(PYTHON) scripts/timer_sample.py pick $(FLAT_OUT)/flat_SS.tsv $(TIMER_OUT)/pins.txt --ports $(TIMER_PORTS)
	@echo "OpenROAD's timer at SS on the sampled pins: log in $(TIMER_OUT)/timer_SS.log"
	@TIMER_LIBS='$(call corner_libs,SS) $(SRAM_LIBS)' TIMER_TILE_NETLIST='$(FLAT_TILE_NETLIST)' \
	  TIMER_TOP_NETLIST='$(FLAT_TOP)/final.v' TIMER_TOP_SPEF='$(FLAT_TOP)/rpc_top.spef' \
	  TIMER_TILE_SPEF='$(FLAT_TILE)/rpc_tile.spef' TIMER_SDC='$(FLAT_OUT)/views_SS.sdc $(FLAT_TILE_SDC)' \
	  TIMER_PINS='$(TIMER_OUT)/pins.txt' TIMER_TABLE='$(TIMER_OUT)/timer_SS.tsv' \
	  sta -no_splash -exit scripts/timer_sample.tcl > $(TIMER_OUT)/timer_SS.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|timer sample)' $(TIMER_OUT)/timer_SS.log; \
	  [ $$status -eq 0 ] || { echo "OpenROAD's timer failed with status $$status, log in $(TIMER_OUT)/timer_SS.log"; exit 1; }
	$(PYTHON) scripts/timer_sample.py compare $(FLAT_OUT)/flat_SS.tsv $(TIMER_OUT)/timer_SS.tsv

# The same comparison with the router's flat session set to take inputs that carry one signal as switching
# together, which must fail on the pins at the end of the result chain. It reads OpenROAD's table of the check.
# The settings reach that one session only: as a variable of the target they would also reach the tile views
# through the prerequisites, and rebuild the top on views timed the other way.
JOINT_TIMING_HOOKS = tools/timing_hooks_joint.tcl

flat-timing-timer-broken: $(FLAT_TOP)/final.def $(FLAT_TILE)/final.def
	@mkdir -p $(FLAT_BROKEN)/timer
	$(call hierarchy_timing,scripts/flat_timing.tcl,flat,SS,$(FLAT_TOP_FILES),$(FLAT_TILE_NETLIST) $(FLAT_TILE)/rpc_tile.spef,$(FLAT_OUT)/views_SS.sdc $(FLAT_TILE_SDC),$(FLAT_BROKEN)/timer/flat_SS.log,TIMING_TABLE=$(FLAT_BROKEN)/timer/flat_SS.tsv TIMING_HOOKS=$(JOINT_TIMING_HOOKS))
	@$(PYTHON) scripts/timer_sample.py compare $(FLAT_BROKEN)/timer/flat_SS.tsv $(TIMER_OUT)/timer_SS.tsv \
	  > $(FLAT_BROKEN)/timer/compare.log 2>&1; status=$$?; sed 's/^/  /' $(FLAT_BROKEN)/timer/compare.log; \
	  if [ $$status -eq 0 ]; then echo "FAIL the timer comparison passes with inputs switching together"; exit 1; fi; \
	  grep -q '^FAIL  [0-9]* slacks of the flat session differ' $(FLAT_BROKEN)/timer/compare.log \
	    || { echo "FAIL the timer comparison fails with inputs switching together, but not on a slack"; exit 1; }
	@echo "PASS the timer comparison fails with inputs switching together"

# Flat timing and the flat clock check seen to fail
# The first gives flat timing at FF the tile's typical view. The second makes the root buffer of the tile's tree a
# delay cell in a copy of the tile netlist. Each passes only when its check fails.
FLAT_BROKEN = build/flat_timing/broken

flat-timing-broken: build/rpc_top/final.def build/rpc_tile/final.def
	@mkdir -p $(FLAT_BROKEN)
	@if $(MAKE) --no-print-directory flat-timing-FF FLAT_VIEW_FF=$(FLAT_TILE)/rpc_tile_TT.lib FLAT_OUT=$(FLAT_BROKEN); \
	  then echo "FAIL flat timing passes with the typical view at FF"; exit 1; fi
	@echo "PASS flat timing fails with the typical view at FF"

clock-top-broken: build/rpc_top/final.def build/rpc_tile/final.def
	@mkdir -p $(FLAT_BROKEN)
	@sed -E 's/^ BUF[a-z0-9]+_ASAP7_75t_R (clkbuf_0_clk )/ HB4xp67_ASAP7_75t_R \1/' $(FLAT_TILE_NETLIST) > $(FLAT_BROKEN)/rpc_tile.v
	@grep -q '^ HB4xp67_ASAP7_75t_R clkbuf_0_clk ' $(FLAT_BROKEN)/rpc_tile.v || { echo "FAIL no clock root buffer to change"; exit 1; }
	@if $(MAKE) --no-print-directory clock-top FLAT_TILE_NETLIST=$(FLAT_BROKEN)/rpc_tile.v FLAT_OUT=$(FLAT_BROKEN); \
	  then echo "FAIL the flat clock check passes with a delay cell at the tile's clock root"; exit 1; fi
	@echo "PASS the flat clock check fails with a delay cell at the tile's clock root"

# Whole sign-off
# Both levels are rebuilt to their GDS where their inputs changed, with the tile's routed views, hand-off views
# and pin order files. The sign-off command then runs at each level, the tile first, and the project's own checks
# follow. Every step is run even where an earlier one fails, and the target fails if any did. Give
# SIGNOFF_FLAGS=--record to write the figures into runs/signoff.csv. The hand-off views are collected first,
# before --record changes a tracked file, so that the manifest names the commit as it was checked out.
SIGNOFF_CHECKS = handoff-collect handoff-read-broken signoff-tile signoff-top check-routed-tile check-routed-top check-database-broken \
  clock-tile clock-top clock-top-broken check-targets check-targets-faults flat-timing flat-timing-broken \
  flat-timing-timer flat-timing-timer-broken scan-shift scan-shift-broken reset-x reset-x-broken equiv-tile \
  equiv-top hold-buffers-top hold-buffers-broken picture-floorplan-top proof-stripe-mutant proof-stripe-mutant-broken \
  reset-entry reset-entry-broken proof-status-word proof-status-word-broken

signoff:
	$(MAKE) --no-print-directory final-tile
	$(MAKE) --no-print-directory views-tile
	$(MAKE) --no-print-directory final-top lef-top pin-order
	@failed=; for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Continuous integration
# Each phase is a make run of its own, so that the stage names that depend on built files (the tile's routed
# views, the last netlist of each level) are read after the phase before has built them.
ci:
	$(MAKE) --no-print-directory ci-function
	$(MAKE) --no-print-directory ci-tile
	$(MAKE) --no-print-directory ci-top
	$(MAKE) --no-print-directory ci-checks
	$(MAKE) --no-print-directory ci-equivalence

# The testbench at both levels in both simulators, and the mutants
ci-function: bench bench-tile bench-four-state reset-x reset-x-broken coverage mutants

# The tile placed, routed and checked
ci-tile: place-tile check-tile early-tile final-tile check-routed-tile clock-tile

# The top placed on the routed tile's views, routed and checked
ci-top: abstract-tile place-top check-top early-top final-top check-routed-top

# Scan shift through the flat block, also on a broken chain, the flat block's clock tree, the database check
# on planted faults, the proof of the surviving mutant, the reset entry check and the status word proof, each
# with its failing case
ci-checks: scan-shift scan-shift-broken clock-top check-database-broken proof-stripe-mutant proof-stripe-mutant-broken \
  reset-entry reset-entry-broken proof-status-word proof-status-word-broken

# The last netlist of each level against the RTL
ci-equivalence: equiv-tile equiv-top

# Clock tree, routing and the final layout of the top
# The top's stages also read the tile's typical and fast views, so these join the top's settings. The final stage
# merges the tile's GDS once the tile is routed, so that GDS joins the settings of that stage alone.
rpc_top_SETTINGS += build/rpc_tile/rpc_tile_TT.lib build/rpc_tile/rpc_tile_FF.lib

$(eval $(call level_route,rpc_top,eco))

# Slew and timing repair of the routed top
# The top's longest nets from the tiles' pins can end a few ps over the slew limit once routed, because the
# layout repairs slew on its placement estimate. This stage extracts the routed top, buffers every net within
# 20 ps of the limit halfway to its worst load, and routes those nets again. It then repairs setup at SS and
# hold at FF on the extracted wires, with 10 ps and 5 ps in hand, before the final stage.
build/rpc_top/keys/eco.key: build/rpc_top/route.def FORCE
	@$(KEY) $@ build/rpc_top/route.odb flow/eco_slew.tcl tools/eco.mk tools/eco_hooks.tcl $(rpc_top_SETTINGS)

build/rpc_top/eco.def: build/rpc_top/keys/eco.key
	$(call eco_slew,rpc_top,build/rpc_top/route.odb,$(rpc_top_RESULTS)/5_route.odb,$(call corner_libs,SS) $(SRAM_LIBS) build/rpc_tile/rpc_tile_SS.lib,$(call corner_libs,FF) $(SRAM_LIBS) build/rpc_tile/rpc_tile_FF.lib,10,5)
	$(call write_def,$(rpc_top_RESULTS)/5_route.odb,$@)
	cp $(rpc_top_RESULTS)/5_route.odb build/rpc_top/eco.odb

eco-top: build/rpc_top/eco.def

build/rpc_top/keys/final.key: private rpc_top_SETTINGS += $(wildcard build/rpc_tile/final.gds)

cts-top: build/rpc_top/cts.def
global-route-top: build/rpc_top/grt.def
route-top: build/rpc_top/route.def
final-top: build/rpc_top/final.def

# Layout picture of the routed top
picture-route-top: build/rpc_top/route.def
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS='$(TOP_LEFS)' LAYOUT_DEF=build/rpc_top/route.def LAYOUT_RESOLUTION=1.0 \
	  LAYOUT_PICTURE=build/rpc_top/route.png openroad -exit flow/rpc_top/picture.tcl > build/rpc_top/picture.log 2>&1


# Whole sign-off of the top
signoff-top: build/rpc_top/final.def
	$(SIGNOFF) run signoff/rpc_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff-top

# Hand-off views of both levels
# Chip integration receives every view of the routed levels in one folder, with a manifest of sizes, hashes and
# the commit. The tile's routed views can only be written once its final layout exists, and the top's layout
# reads them, so the inputs are built in that order, each in a make run of its own, as for the whole sign-off.
HANDOFF_TILE ?= build/rpc_tile
HANDOFF_TOP ?= build/rpc_top
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_OUT ?= build/handoff
HANDOFF_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Hand-off name and source of each file
# The kit's extraction rules hold a single model, so the tile's SPEF of every corner is its one extraction.
# The manifest says so, and the collection fails if the rules ever hold more.
HANDOFF_FILES = rpc_tile.gds=$(HANDOFF_TILE)/final.gds rpc_tile.lef=$(HANDOFF_TILE)/rpc_tile.lef \
  rpc_tile.v=$(HANDOFF_TILE)/final.v rpc_tile.pins=$(HANDOFF_TILE)/rpc_tile.pins \
  $(foreach corner,$(HANDOFF_CORNERS),rpc_tile_$(corner).lib=$(HANDOFF_TILE)/rpc_tile_$(corner).lib \
    rpc_tile_$(corner).spef=$(HANDOFF_TILE)/rpc_tile.spef) \
  $(foreach sdc,$(HANDOFF_MODES) ports lane,rpc_tile.$(sdc).sdc=$(HANDOFF_CONSTRAINTS)/rpc_tile.$(sdc).sdc) \
  rpc_top.gds=$(HANDOFF_TOP)/final.gds rpc_top.lef=$(HANDOFF_TOP)/rpc_top.lef rpc_top.v=$(HANDOFF_TOP)/final.v \
  rpc_top.pins=$(HANDOFF_TOP)/rpc_top.pins rpc_top.spef=$(HANDOFF_TOP)/rpc_top.spef \
  $(foreach sdc,$(HANDOFF_MODES) ports crossings,rpc_top.$(sdc).sdc=$(HANDOFF_CONSTRAINTS)/rpc_top.$(sdc).sdc)

handoff:
	$(MAKE) --no-print-directory final-tile
	$(MAKE) --no-print-directory views-tile
	$(MAKE) --no-print-directory final-top lef-top pin-order
	$(MAKE) --no-print-directory handoff-collect

# Reference pins of the port budgets
# The committed constraints source the sign-off's helper, which counts every port budget from the register
# nearest the mean clock arrival of the routed level. The hand-off copies name that register's clock pin instead,
# as the helper picks it with all corners loaded in one session, so that it is the nearest at every corner. The
# session runs in the sign-off's timer, which reads the layout from its DEF because the router writes a newer
# database format.
HANDOFF_PINS ?= $(HANDOFF_OUT)-pins
HANDOFF_HELPER ?= /opt/signoff/sdc.tcl
HANDOFF_THREADS ?= 4
HANDOFF_TOP_LEFS = $(TILE_LEFS) $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram7_256x32.lef \
  $(HANDOFF_TILE)/rpc_tile.lef

# Resolve the reference pins of one level and mode: level, mode, layout folder, LEF files, further libraries
# (CORNER stands for each corner)
define handoff_pins
	@mkdir -p $(HANDOFF_PINS) && rm -f $(HANDOFF_PINS)/$(1).$(2).tsv
	@echo "reference pins of $(1) in $(2): log in $(HANDOFF_PINS)/$(1).$(2).log"
	@REFERENCE_CORNERS='$(HANDOFF_CORNERS)' REFERENCE_WORK='$(HANDOFF_PINS)/liberty' \
	  $(foreach corner,$(HANDOFF_CORNERS),REFERENCE_LIBS_$(corner)='$(call corner_libs,$(corner)) $(SRAM_LIBS) $(subst CORNER,$(corner),$(5))') \
	  REFERENCE_LEFS='$(4)' REFERENCE_DEF='$(3)/final.def' REFERENCE_SPEF='$(3)/$(1).spef' \
	  REFERENCE_SDC='$(HANDOFF_CONSTRAINTS)/$(1).$(2).sdc' REFERENCE_TABLE='$(HANDOFF_PINS)/$(1).$(2).tsv' \
	  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/reference_pins.tcl \
	  > $(HANDOFF_PINS)/$(1).$(2).log 2>&1; status=$$?; \
	  grep -E '^(reference pin of|FAIL)' $(HANDOFF_PINS)/$(1).$(2).log; \
	  [ $$status -eq 0 ] && [ -s $(HANDOFF_PINS)/$(1).$(2).tsv ] || { \
	    grep -E '^(Error|\[ERROR)' $(HANDOFF_PINS)/$(1).$(2).log | tail -3; \
	    echo "FAIL reference pins of $(1) in $(2) not resolved, status $$status"; exit 1; }
endef

# Read one mode's constraints of one level inside a hand-off folder: folder, level, mode, further libraries
# The SDC is read from the folder itself. The read check refuses a source line that reaches outside it and
# every command of the sign-off's helper, because integration reads the folder without the sign-off
# installation. Only what is printed after the libraries and the netlist are read counts. This is a shell
# command that fails unless the read is clean, so that a rule can also expect it to fail.
handoff_read = ( cd $(1) && SDC_LIBS='$(abspath $(call corner_libs,TT) $(SRAM_LIBS)) $(4)' SDC_NETLIST=$(2).v \
  SDC_DESIGN=$(2) SDC_FILE=$(2).$(3).sdc sta -no_splash -exit $(CURDIR)/scripts/read_handoff_sdc.tcl \
  > $(2).$(3).log 2>&1; status=$$?; \
  sed -n '/^reading /,$$p' $(2).$(3).log | grep -E '^(Warning|Error|FAIL)' | head -5; \
  [ $$status -eq 0 ] && ! sed -n '/^reading /,$$p' $(2).$(3).log | grep -qE '^(Warning|Error|FAIL)' )

HANDOFF_NEW = $(HANDOFF_OUT).new

define handoff_sdc
	@$(call handoff_read,$(HANDOFF_NEW),$(1),$(2),$(3)) || { \
	  echo "FAIL $(1).$(2).sdc does not read cleanly in the hand-off folder, log in $(HANDOFF_NEW)/$(1).$(2).log"; \
	  exit 1; }
	@echo "PASS $(1).$(2).sdc reads in the hand-off folder" && rm $(HANDOFF_NEW)/$(1).$(2).log
endef

# Collect the views of the layouts given, without building them
handoff-collect:
	@rm -rf $(HANDOFF_NEW) $(HANDOFF_PINS)
	$(call handoff_pins,rpc_tile,func,$(HANDOFF_TILE),$(TILE_LEFS),)
	$(call handoff_pins,rpc_tile,shift,$(HANDOFF_TILE),$(TILE_LEFS),)
	$(call handoff_pins,rpc_top,func,$(HANDOFF_TOP),$(HANDOFF_TOP_LEFS),$(HANDOFF_TILE)/rpc_tile_CORNER.lib)
	$(call handoff_pins,rpc_top,shift,$(HANDOFF_TOP),$(HANDOFF_TOP_LEFS),$(HANDOFF_TILE)/rpc_tile_CORNER.lib)
	$(PYTHON) scripts/handoff.py --out $(HANDOFF_NEW) --rules $(HANDOFF_RULES) --helper $(HANDOFF_HELPER) \
	  $(foreach level,rpc_tile rpc_top,$(foreach mode,$(HANDOFF_MODES),--pins $(level).$(mode)=$(HANDOFF_PINS)/$(level).$(mode).tsv)) \
	  $(HANDOFF_FILES)
	$(call handoff_sdc,rpc_tile,func)
	$(call handoff_sdc,rpc_tile,shift)
	$(call handoff_sdc,rpc_top,func,rpc_tile_TT.lib)
	$(call handoff_sdc,rpc_top,shift,rpc_tile_TT.lib)
	@rm -rf $(HANDOFF_OUT) && mv $(HANDOFF_NEW) $(HANDOFF_OUT)
	@echo "hand-off in $(HANDOFF_OUT)"

# The hand-off's SDC checks on planted faults
# The tile's constraints are copied as committed, with only their own source lines pointing into the folder,
# which is the hand-off's earlier form. Their read must stop at the helper's source line. Without that line the
# read must stop at the first budget, and the collection must refuse them for want of a reference pin. The
# routed tile is no prerequisite, so that the check never starts a layout run.
.PHONY: handoff-read-broken

HANDOFF_BROKEN ?= build/handoff-broken

handoff-read-broken:
	@test -f $(HANDOFF_TILE)/final.v || { echo "FAIL no routed tile netlist $(HANDOFF_TILE)/final.v"; exit 1; }
	@rm -rf $(HANDOFF_BROKEN) && mkdir -p $(HANDOFF_BROKEN)/helper $(HANDOFF_BROKEN)/unsourced
	@for folder in helper unsourced; do \
	  cp $(HANDOFF_TILE)/final.v $(HANDOFF_BROKEN)/$$folder/rpc_tile.v; \
	  for sdc in func ports lane; do \
	    sed 's|^source $(HANDOFF_CONSTRAINTS)/\(.*\)$$|source [file join [file dirname [info script]] \1]|' \
	      $(HANDOFF_CONSTRAINTS)/rpc_tile.$$sdc.sdc > $(HANDOFF_BROKEN)/$$folder/rpc_tile.$$sdc.sdc; \
	  done; \
	done
	@grep -qx 'source $(HANDOFF_HELPER)' $(HANDOFF_BROKEN)/helper/rpc_tile.ports.sdc \
	  || { echo "FAIL rpc_tile.ports.sdc does not source $(HANDOFF_HELPER)"; exit 1; }
	@sed -i '\|^source $(HANDOFF_HELPER)$$|d' $(HANDOFF_BROKEN)/unsourced/rpc_tile.ports.sdc
	@if $(call handoff_read,$(HANDOFF_BROKEN)/helper,rpc_tile,func); then \
	  echo "FAIL the tile's constraints read in the hand-off folder while they source $(HANDOFF_HELPER)"; exit 1; fi
	@grep -q '^FAIL rpc_tile.func.sdc: .*source of $(HANDOFF_HELPER)' $(HANDOFF_BROKEN)/helper/rpc_tile.func.log \
	  || { echo "FAIL the read did not stop at the source line of $(HANDOFF_HELPER)"; exit 1; }
	@if $(call handoff_read,$(HANDOFF_BROKEN)/unsourced,rpc_tile,func); then \
	  echo "FAIL the tile's constraints read in the hand-off folder while they call at_mean_arrival"; exit 1; fi
	@grep -q '^FAIL rpc_tile.func.sdc: .*at_mean_arrival belongs to the sign-off' $(HANDOFF_BROKEN)/unsourced/rpc_tile.func.log \
	  || { echo "FAIL the read did not stop at the first call of at_mean_arrival"; exit 1; }
	@if $(PYTHON) scripts/handoff.py --out $(HANDOFF_BROKEN)/collected --rules $(HANDOFF_RULES) \
	  --helper $(HANDOFF_HELPER) $(foreach sdc,func ports lane,rpc_tile.$(sdc).sdc=$(HANDOFF_CONSTRAINTS)/rpc_tile.$(sdc).sdc) \
	  > $(HANDOFF_BROKEN)/collect.log 2>&1; then \
	  echo "FAIL the collection takes the tile's constraints without reference pins"; exit 1; fi
	@grep -E '^FAIL' $(HANDOFF_BROKEN)/collect.log
	@grep -q 'asks at_mean_arrival for clk, which has no resolved reference pin' $(HANDOFF_BROKEN)/collect.log \
	  || { echo "FAIL the collection did not refuse the unresolved budgets"; exit 1; }
	@echo "PASS the hand-off's SDC checks refuse the helper's source line and its unresolved budgets"

# Floorplan picture of the routed top, with signal routing hidden
FLOORPLAN_DEF ?= build/rpc_top/final.def
FLOORPLAN_LEFS ?= $(TOP_LEFS)
FLOORPLAN_PICTURE ?= build/rpc_top/floorplan.png
PYTHON_EXE ?= /opt/eda/bin/python

picture-floorplan-top: $(FLOORPLAN_DEF)
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(FLOORPLAN_DEF) $(foreach lef,$(FLOORPLAN_LEFS),--lef $(lef)) \
	  --output $(FLOORPLAN_PICTURE)

# Hold buffers of the routed top, by cause
# Point HOLD_NETLIST and HOLD_TILE_LEF at saved copies to count another layout.
HOLD_NETLIST ?= build/rpc_top/final.v
HOLD_REPORT ?= build/rpc_top/hold_buffers.txt
HOLD_TILE_LEF ?= build/rpc_tile/rpc_tile.lef
HOLD_LEFS ?= $(filter-out build/rpc_tile/rpc_tile.lef,$(TOP_LEFS)) $(HOLD_TILE_LEF)
HOLD_CENSUS = $(PYTHON) scripts/hold_buffers.py $(foreach lef,$(HOLD_LEFS),--lef $(lef))

hold-buffers-top: $(HOLD_NETLIST)
	$(HOLD_CENSUS) $(HOLD_NETLIST) --report $(HOLD_REPORT)

# Power of the top by place and kind, from the top's sign-off run
POWER_SIGNOFF ?= build/signoff-top
POWER_TILE_REPORT ?= build/signoff-tile/report.json
POWER_REPORT ?= build/rpc_top/power_breakdown.txt
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py $(foreach lef,$(HOLD_LEFS),--lef $(lef)) \
  --report $(POWER_SIGNOFF)/report.json --tile-report $(POWER_TILE_REPORT) \
  --activity $(POWER_SIGNOFF)/activity/activity.tcl \
  --liberty $(POWER_SIGNOFF)/power/macro0.lib --liberty $(POWER_SIGNOFF)/power/macro1.lib \
  --limits signoff/rpc_top.limits.toml

power-breakdown-top: $(HOLD_NETLIST)
	$(POWER_BREAKDOWN) --instances $(POWER_SIGNOFF)/power/instances.tsv $(HOLD_NETLIST) > $(POWER_REPORT)
	@cat $(POWER_REPORT)

# The breakdown on a power table with one row cut short, which must fail
power-breakdown-broken: $(HOLD_NETLIST)
	@mkdir -p $(HOLD_BROKEN)
	@awk -F'\t' -v OFS='\t' '/fakeram_256x128/ && !done {NF = 4; done = 1} {print}' \
	  $(POWER_SIGNOFF)/power/instances.tsv > $(HOLD_BROKEN)/instances_cut.tsv
	@if $(POWER_BREAKDOWN) --instances $(HOLD_BROKEN)/instances_cut.tsv $(HOLD_NETLIST) \
	  > $(HOLD_BROKEN)/power_cut.log 2>&1; then echo "FAIL the breakdown passes a cut row"; exit 1; fi
	@grep '^FAIL' $(HOLD_BROKEN)/power_cut.log | sed 's/^/  /'
	@grep -q '^FAIL .*unparsed row' $(HOLD_BROKEN)/power_cut.log \
	  || { echo "FAIL the breakdown fails on the cut row, but not as unparsed"; exit 1; }
	@echo "PASS the breakdown fails on a power table with a row cut short"

# The census on two broken copies of the netlist, which must both fail
# One copy has its hold buffers renamed, so that none is found, and the other has a line that no netlist holds.
HOLD_BROKEN ?= build/hold_buffers_broken

hold-buffers-broken: $(HOLD_NETLIST)
	@mkdir -p $(HOLD_BROKEN)
	@sed -E 's/\<hold([0-9]+)\>/spare\1/g' $(HOLD_NETLIST) > $(HOLD_BROKEN)/no_hold.v
	@sed '3i\ always @(posedge clk);' $(HOLD_NETLIST) > $(HOLD_BROKEN)/unparsed.v
	@for fault in no_hold unparsed; do \
	  echo "hold buffer census on $(HOLD_BROKEN)/$$fault.v: log in $(HOLD_BROKEN)/$$fault.log"; \
	  $(HOLD_CENSUS) $(HOLD_BROKEN)/$$fault.v > $(HOLD_BROKEN)/$$fault.log 2>&1 \
	    && { echo "FAIL the census passes $(HOLD_BROKEN)/$$fault.v"; exit 1; }; \
	  grep '^FAIL' $(HOLD_BROKEN)/$$fault.log | sed 's/^/  /'; \
	done
	@grep -q '^FAIL no hold buffer' $(HOLD_BROKEN)/no_hold.log \
	  || { echo "FAIL the census fails without hold buffers, but not for want of them"; exit 1; }
	@grep -q '^FAIL .*unparsed.v:3: unparsed' $(HOLD_BROKEN)/unparsed.log \
	  || { echo "FAIL the census fails on the unparsed line, but not at line 3"; exit 1; }
	@echo "PASS the census fails on a netlist without hold buffers and on an unparsed line"

clean-tile:
	rm -rf build/rpc_tile

clean-top:
	rm -rf build/rpc_top

FORCE:
