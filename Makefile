# ALOFI-RXEQ physical flow: synthesis and OpenROAD up to placement, for the tile and the top.
#
#   make                 everything: both levels placed, the tile's views, the floorplan checks
#   make synth           both netlists (build/tile/1_synth.v, build/top/1_synth.v)
#   make tile-place      tile: 1_synth.v -> 2_floorplan.odb -> 3_pdn.odb -> 4_place.odb
#   make tile-views      tile abstract LEF and timing models (from 4_place.odb)
#   make tile-cts tile-route tile-gds   tile: 4_place.odb -> 5_cts.odb -> 6_grt.odb, 7_route.odb -> rxeq_tile.gds
#   make top-place       top: ... -> 4_place.odb (needs tile-views)
#   make tile-check top-check   flow/check_floorplan.tcl on the placed databases
#
# build/ persists across sessions while the checkout is recreated, so every stage depends on a
# stamp (build/<level>/<N>_<stage>.stamp) that holds a hash of its inputs' CONTENT (scripts, RTL,
# SDC, settings and the previous stage's stamp); the stamp is rewritten only when that changes.
#
# Variables: NUM_THREADS (default 8), BUILD, SRC (root of design.json and the RTL; a stub tree
# elsewhere for flow tests), and the settings in flow/config.mk.

SHELL       := /bin/bash
NUM_THREADS ?= 8
SRC         ?= $(CURDIR)
BUILD       ?= $(CURDIR)/build
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
YOSYS       ?= yosys
OPENROAD    ?= openroad
TILE_JSON   ?= $(SRC)/designs/rxeq_tile.json
TOP_JSON    ?= $(SRC)/design.json

include flow/config.mk

FLOW     := $(CURDIR)/flow
CONS     := $(CURDIR)/constraints
T        := $(BUILD)/tile
P        := $(BUILD)/top
LIBDIR   := $(BUILD)/lib
PLATFORM := $(FLOW_HOME)/platforms/asap7

TILE_FILES := $(shell $(PYTHON) $(FLOW)/design_files.py $(TILE_JSON) files)
TILE_INCS  := $(shell $(PYTHON) $(FLOW)/design_files.py $(TILE_JSON) inc)
TOP_FILES  := $(shell $(PYTHON) $(FLOW)/design_files.py $(TOP_JSON) files)
TOP_INCS   := $(shell $(PYTHON) $(FLOW)/design_files.py $(TOP_JSON) inc)
PKG        := $(firstword $(filter %/rxeq_pkg.sv,$(TOP_FILES)))
# NTAPS comes from the RTL package
NTAPS      := $(shell sed -n 's/.*localparam *int *NTAPS *= *\([0-9][0-9]*\).*/\1/p' $(PKG))

TOOLS := "yosys=$(shell $(YOSYS) -V 2>/dev/null | head -1)" \
         "openroad=$(shell $(OPENROAD) -version 2>/dev/null | head -1)"

STAMP := $(PYTHON) $(FLOW)/stamp.py --root build=$(BUILD) --root src=$(SRC) --root repo=$(CURDIR) --out
OR    := $(OPENROAD) -no_init -exit
COMMON_SCRIPTS := $(FLOW)/common.tcl $(FLOW)/stamp.py

LIB_SRC := $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_*_nldm_*.lib*))

.PHONY: all synth tile-synth top-synth tile-floorplan tile-pdn tile-place tile-views tile-cts tile-route tile-gds \
        top-floorplan top-pdn top-place place check tile-check top-check libs clean-stamps info FORCE
.DELETE_ON_ERROR:

all: place check
synth: tile-synth top-synth

# CI (.ci/run calls 'make ci'): model studies, the sign-off command's function checks at both
# levels, the tile through placement with its floorplan check, and the early constraint checks.
SIGNOFF   ?= signoff
SIGNOFF_J ?= 6
CI_OUT    := $(BUILD)/ci
.PHONY: tile-check-bad ci model-tests tile-function top-function tile-early top-early
ci: model-tests tile-function top-function tile-check tile-early top-early

model-tests:
	$(PYTHON) -m pytest -q tests/model

tile-function:
	$(SIGNOFF) run signoff/rxeq_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out $(CI_OUT)/tile_function
top-function:
	$(SIGNOFF) run signoff/rxeq_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out $(CI_OUT)/top_function

tile-early: $(T)/4_place.odb
	$(SIGNOFF) run signoff/rxeq_tile.toml --early $(T)/4_place.odb -j $(SIGNOFF_J) --out $(CI_OUT)/tile_early
top-early: $(P)/1_synth.v
	$(SIGNOFF) run signoff/rxeq_top.toml --early $(P)/1_synth.v -j $(SIGNOFF_J) --out $(CI_OUT)/top_early
place: tile-place top-place
check: tile-check top-check

info:
	@echo "NTAPS=$(NTAPS) NUM_THREADS=$(NUM_THREADS) BUILD=$(BUILD)"
	@echo "tile files: $(TILE_FILES)"
	@echo "top files:  $(TOP_FILES)"

$(T) $(P) $(LIBDIR):
	mkdir -p $@

# ------------------------------------------------------------------ Liberty (decompressed copies, outside the repository)
libs: $(LIBDIR)/libs.done
$(LIBDIR)/libs.stamp: FORCE | $(LIBDIR)
	@$(STAMP) $@ --meta $(LIB_SRC)
$(LIBDIR)/libs.done: $(LIBDIR)/libs.stamp
	cd $(LIBDIR) && for f in $(LIB_SRC); do b=$$(basename $$f .gz); \
	  case $$f in *.gz) zcat $$f > $$b ;; *) cp $$f $$b ;; esac; done
	touch $@

# ------------------------------------------------------------------ synthesis
define synth_rule
# $(1) build folder, $(2) top module, $(3) files, $(4) includes, $(5) black boxes, $(6) level
$(1)/1_synth.stamp: $(LIBDIR)/libs.stamp FORCE | $(1)
	@$$(STAMP) $$@ --file $(FLOW)/synth.tcl $(FLOW)/cellcount.py $(LIBDIR)/libs.stamp $(3) \
	  --var top=$(2) "bb=$(5)" period=$(PERIOD_PS) "vt=$(LOGIC_VT)" $(TOOLS)
$(1)/1_synth.v: $(1)/1_synth.stamp | $(LIBDIR)/libs.done
	cd $(SRC) && TMPDIR=/tmp RXEQ_TOP=$(2) RXEQ_FILES="$(3)" RXEQ_INCS="$(4)" RXEQ_BLACKBOX="$(5)" \
	  RXEQ_OUT=$(1) RXEQ_PERIOD_PS=$(PERIOD_PS) RXEQ_LIBDIR=$(LIBDIR) RXEQ_LOGIC_VT="$(LOGIC_VT)" \
	  FLOW_HOME=$(FLOW_HOME) $(YOSYS) -c $(FLOW)/synth.tcl > $(1)/1_synth.log 2>&1 \
	  || { tail -20 $(1)/1_synth.log; exit 1; }
	$(PYTHON) $(FLOW)/cellcount.py $(1)/1_synth.v $(LIBDIR) $(1)/synth_cells $(6)
endef
$(eval $(call synth_rule,$(T),rxeq_tile,$(TILE_FILES),$(TILE_INCS),,tile))
$(eval $(call synth_rule,$(P),rxeq_top,$(TOP_FILES),$(TOP_INCS),rxeq_tile,top))
tile-synth: $(T)/1_synth.v
top-synth: $(P)/1_synth.v

# ------------------------------------------------------------------ OpenROAD stages
# $(1) level, $(2) build folder, $(3) N_stage, $(4) script, $(5) previous stamp, $(6) previous output,
# $(7) more input files, $(8) settings
define or_stage
$(2)/$(3).stamp: $(5) FORCE
	@$$(STAMP) $$@ --file $(FLOW)/$(4) $(COMMON_SCRIPTS) $(5) $(7) --var $(8) $(TOOLS)
$(2)/$(3).odb: $(2)/$(3).stamp | $(6)
	cd $(CURDIR) && RXEQ_LEVEL=$(1) RXEQ_BUILD=$(2) RXEQ_LIBDIR=$(LIBDIR) RXEQ_TILE_DIR=$(T) \
	  NUM_THREADS=$(NUM_THREADS) FLOW_HOME=$(FLOW_HOME) $(ENV_$(1)) \
	  $(OR) $(FLOW)/$(4) > $(2)/$(3).log 2>&1 || { tail -30 $(2)/$(3).log; exit 1; }
endef

ENV_tile := RXEQ_TILE_UTIL=$(TILE_UTIL) RXEQ_PLACE_DENSITY=$(TILE_DENSITY) RXEQ_PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING)
# setup repair after the top's placement (its LMS paths cross the spine; the tile meets timing
# without it)
TOP_PLACE_REPAIR_TIMING ?= 1
ENV_top  := RXEQ_TOP_WEST=$(TOP_WEST) RXEQ_TOP_CHANNEL=$(TOP_CHANNEL) RXEQ_TOP_EAST=$(TOP_EAST) \
            RXEQ_TOP_SPINE=$(TOP_SPINE) RXEQ_TOP_BAND=$(TOP_BAND) RXEQ_TILE_HALO=$(TOP_HALO) \
            RXEQ_PLACE_DENSITY=$(TOP_DENSITY) RXEQ_PLACE_REPAIR_TIMING=$(TOP_PLACE_REPAIR_TIMING) \
            RXEQ_PLACE_PADDING=$(TOP_PADDING) RXEQ_BANK_PADDING=$(TOP_BANK_PADDING)
VARS_tile := "env=$(ENV_tile)"
VARS_top  := "env=$(ENV_top)"

$(eval $(call or_stage,tile,$(T),2_floorplan,floorplan.tcl,$(T)/1_synth.stamp,$(T)/1_synth.v,$(FLOW)/scan_swap.tcl,$(VARS_tile)))
$(eval $(call or_stage,tile,$(T),3_pdn,pdn.tcl,$(T)/2_floorplan.stamp,$(T)/2_floorplan.odb,,$(VARS_tile)))
$(eval $(call or_stage,tile,$(T),4_place,place.tcl,$(T)/3_pdn.stamp,$(T)/3_pdn.odb,$(CONS)/rxeq_tile.func.sdc $(FLOW)/scan_swap.tcl,$(VARS_tile)))
tile-floorplan: $(T)/2_floorplan.odb
tile-pdn: $(T)/3_pdn.odb
tile-place: $(T)/4_place.odb

# tile back end: clock tree, routing, GDS and the hand-off views
# The tile keeps a larger hold margin than the top: flat timing reads hold inside a tile a few ps
# worse than the tile alone.
TILE_HOLD_MARGIN ?= 12
# global-route layer adjustments on M2, M3 and above: at 0.20 on M2 or more, one gcell by the
# tile's input pins kept an overflow
TILE_GRT_ADJUST ?= 0.10 0.10 0.10
# last detailed-route iteration: the tile routed clean at iteration 27 (commit 9270724); at commit
# 6c009c8 it held 2 violations from iteration 32 on and sat for 28 minutes in iteration 43. The
# ECO stage routes the nets of any violation left again.
TILE_DRT_END_ITER ?= 30
ENV_tile_back := RXEQ_HOLD_MARGIN=$(TILE_HOLD_MARGIN) RXEQ_DRT_END_ITER=$(TILE_DRT_END_ITER)
VARS_tile_back := "env=$(ENV_tile_back)"
$(T)/5_cts.stamp: $(T)/4_place.stamp FORCE
	@$(STAMP) $@ --file $(FLOW)/cts.tcl $(FLOW)/corners.tcl $(COMMON_SCRIPTS) $(T)/4_place.stamp \
	  $(CONS)/rxeq_tile.func.sdc --var $(VARS_tile_back) $(TOOLS)
$(T)/5_cts.odb: $(T)/5_cts.stamp | $(T)/4_place.odb
	cd $(CURDIR) && RXEQ_LEVEL=tile RXEQ_BUILD=$(T) RXEQ_LIBDIR=$(LIBDIR) NUM_THREADS=$(NUM_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) $(ENV_tile_back) $(OR) $(FLOW)/cts.tcl > $(T)/5_cts.log 2>&1 \
	  || { tail -30 $(T)/5_cts.log; exit 1; }
$(T)/7_route.stamp: $(T)/5_cts.stamp FORCE
	@$(STAMP) $@ --file $(FLOW)/route.tcl $(FLOW)/corners.tcl $(COMMON_SCRIPTS) $(T)/5_cts.stamp \
	  $(CONS)/rxeq_tile.func.sdc --var $(VARS_tile_back) "grt=$(TILE_GRT_ADJUST)" $(TOOLS)
$(T)/7_route.odb: $(T)/7_route.stamp | $(T)/5_cts.odb
	cd $(CURDIR) && RXEQ_LEVEL=tile RXEQ_BUILD=$(T) RXEQ_LIBDIR=$(LIBDIR) NUM_THREADS=$(NUM_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) $(ENV_tile_back) RXEQ_GRT_ADJUST="$(TILE_GRT_ADJUST)" $(OR) $(FLOW)/route.tcl > $(T)/7_route.log 2>&1 \
	  || { tail -30 $(T)/7_route.log; exit 1; }
GDS_META := --meta $(PLATFORM)/KLayout/asap7.lyt $(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*.gds) \
  --var "klayout=$(shell klayout -v 2>/dev/null)"
$(T)/8_eco.stamp: $(T)/7_route.stamp FORCE
	@$(STAMP) $@ --file $(FLOW)/eco.tcl $(FLOW)/eco_route.tcl $(FLOW)/eco.sh $(FLOW)/corners.tcl $(COMMON_SCRIPTS) $(T)/7_route.stamp \
	  $(CONS)/rxeq_tile.func.sdc --var $(VARS_tile_back) "grt=$(TILE_GRT_ADJUST)" $(TOOLS)
$(T)/8_eco.odb: $(T)/8_eco.stamp | $(T)/7_route.odb
	cd $(CURDIR) && RXEQ_LEVEL=tile RXEQ_BUILD=$(T) RXEQ_LIBDIR=$(LIBDIR) NUM_THREADS=$(NUM_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) $(ENV_tile_back) RXEQ_GRT_ADJUST="$(TILE_GRT_ADJUST)" $(FLOW)/eco.sh $(OR)
$(T)/9_gds.stamp: $(T)/8_eco.stamp FORCE
	@$(STAMP) $@ --file $(FLOW)/gds.tcl $(FLOW)/def2gds.py $(COMMON_SCRIPTS) $(T)/8_eco.stamp $(GDS_META) $(TOOLS)
$(T)/rxeq_tile.gds: $(T)/9_gds.stamp | $(T)/8_eco.odb
	cd $(CURDIR) && RXEQ_LEVEL=tile RXEQ_BUILD=$(T) RXEQ_LIBDIR=$(LIBDIR) NUM_THREADS=$(NUM_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) $(OR) $(FLOW)/gds.tcl > $(T)/9_gds.log 2>&1 \
	  || { tail -30 $(T)/9_gds.log; exit 1; }
tile-cts: $(T)/5_cts.odb
tile-route: $(T)/7_route.odb
tile-eco: $(T)/8_eco.odb
tile-gds: $(T)/rxeq_tile.gds

# the tile's abstract for the top, from the routed tile: LEF, and one Liberty model per corner,
# each written in a session of its own
$(T)/10_views.stamp: $(T)/9_gds.stamp FORCE
	@$(STAMP) $@ --file $(FLOW)/abstract.tcl $(COMMON_SCRIPTS) $(T)/9_gds.stamp $(CONS)/rxeq_tile.func.sdc \
	  --var "corners=$(TILE_MODEL_CORNERS)" $(TOOLS)
$(T)/10_views.done: $(T)/10_views.stamp | $(T)/rxeq_tile.gds
	cd $(CURDIR) && RXEQ_LEVEL=tile RXEQ_BUILD=$(T) RXEQ_LIBDIR=$(LIBDIR) NUM_THREADS=$(NUM_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) RXEQ_WRITE_LEF=1 $(OR) $(FLOW)/abstract.tcl > $(T)/10_views_lef.log 2>&1 \
	  || { tail -30 $(T)/10_views_lef.log; exit 1; }
	for c in $(TILE_MODEL_CORNERS); do \
	  cd $(CURDIR) && RXEQ_LEVEL=tile RXEQ_BUILD=$(T) RXEQ_LIBDIR=$(LIBDIR) NUM_THREADS=$(NUM_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) RXEQ_CORNER=$$c $(OR) $(FLOW)/abstract.tcl > $(T)/10_views_$$c.log 2>&1 \
	  || { tail -30 $(T)/10_views_$$c.log; exit 1; }; done
	touch $@
tile-views: $(T)/10_views.done

$(eval $(call or_stage,top,$(P),2_floorplan,floorplan.tcl,$(P)/1_synth.stamp $(T)/10_views.stamp,$(P)/1_synth.v $(T)/10_views.done,$(FLOW)/scan_swap.tcl,$(VARS_top)))
$(eval $(call or_stage,top,$(P),3_pdn,pdn.tcl,$(P)/2_floorplan.stamp,$(P)/2_floorplan.odb,$(FLOW)/pdn_top.tcl,$(VARS_top)))
$(P)/4_place.stamp: $(P)/3_pdn.stamp FORCE
	@$(STAMP) $@ --file $(FLOW)/place.tcl $(COMMON_SCRIPTS) $(P)/3_pdn.stamp $(CONS)/rxeq_top.func.sdc \
	  $(FLOW)/scan_swap.tcl --var $(VARS_top) $(TOOLS)
$(P)/4_place.odb: $(P)/4_place.stamp | $(P)/3_pdn.odb
	for phase in global detail; do \
	  cd $(CURDIR) && RXEQ_LEVEL=top RXEQ_BUILD=$(P) RXEQ_LIBDIR=$(LIBDIR) RXEQ_TILE_DIR=$(T) \
	  NUM_THREADS=$(NUM_THREADS) FLOW_HOME=$(FLOW_HOME) $(ENV_top) RXEQ_PLACE_PHASE=$$phase \
	  $(OR) $(FLOW)/place.tcl > $(P)/4_place_$$phase.log 2>&1 || { tail -30 $(P)/4_place_$$phase.log; exit 1; }; done
top-floorplan: $(P)/2_floorplan.odb
top-pdn: $(P)/3_pdn.odb
top-place: $(P)/4_place.odb

# top back end: designed clock trunk matched to the tile's insertion delay, routing, GDS with the
# tiles' own GDS, and the top's LEF
TOP_HOLD_MARGIN ?= 8
# With a 20 um spine and every track given to the global router (0.0), the detailed router's
# first pass left 73,445 violations on M2 and M4 in the spine. The spine is now 28 um and the
# cells are legalized with a site of padding, and M2 and M3 keep headroom. Headroom on M4 to M7
# (0.15) cost the long nets and the clock their upper layers: -206.6 ps at SS on the first global
# route, against -7.4 ps with none there, on the same clock-tree database (runs/clean_signoff.rst).
TOP_GRT_ADJUST ?= 0.30 0.20 0.0
TOP_GRT_ITERATIONS ?= 15
# layer assignment by wire resistance at global route (and in the clock stage's trial route)
TOP_GRT_RESISTANCE_AWARE ?= 1
# The floor stops a hopeless miss before the repair at global route. On the 28 um spine the first
# global route read -206.6 ps at SS, on a few weakly driven control nets that fan out across the
# spine (the PAM8 tag of the decision packer into dec_data, the window's valid bit, the prefix
# network's entries; slews up to 311 ps), which that repair buffers.
TOP_GRT_SETUP_FLOOR ?= -300
# The repair at global route stopped the top's incremental global router (GRT-0228), so the top
# repairs on the global-route estimate and then routes every net again (route.tcl).
TOP_GRT_REPAIR ?= full
# last detailed-route iteration: the ECO stage routes the nets of what is left. On the clean top of
# commit 23fa7dd (twelve threads) iterations 0 to 7 took 3 h 25 min and left 151 violations, and
# each later one about ten minutes for a few dozen fewer (runs/clean_signoff.rst), so the route
# stage ends its detailed route at iteration 7 and writes its database within a session.
TOP_DRT_END_ITER ?= 7
# rounds of the ECO's rerouting of what the router leaves (the tile keeps the default of three):
# on the top each round runs the detailed router over the whole die again
TOP_ECO_ROUNDS ?= 1
# repair passes of the top's single-step ECO route (flow/eco_route.tcl), and the passes without a
# lower violation count after which it stops; 6 to 30 minutes a pass on twelve threads
TOP_ECO_STEPS ?= 24
TOP_ECO_STEP_STALL ?= 6
# and the minutes after which no further pass starts, so that the stage ends within a session
TOP_ECO_STEP_MINUTES ?= 150
# iterations of the clock stage's trial global route, on which the branches are aligned again
# (0: alignment on the clock stage's wire estimate only). Off: on the placed top of the trunk
# trial, the register spread on the route stage's global route grew from 105.5 to 159.7 ps at SS
# with it, since the trial's routes of the delayed branches did not hold in the full route.
TOP_TRUNK_GRT_ITERATIONS ?= 0
# the routed tile's mean insertion delay at SS, from its ECO summary (the last figure, after the
# ECO; the summary also gives the routed stage's)
TILE_LATENCY_SS = $(shell sed -n 's/^SS  insertion delay mean \([0-9.]*\) ps.*/\1/p' $(T)/8_eco.timing.txt | tail -n 1)
ENV_top_back = RXEQ_HOLD_MARGIN=$(TOP_HOLD_MARGIN) RXEQ_PLACE_PADDING=$(TOP_PADDING) RXEQ_BANK_PADDING=$(TOP_BANK_PADDING) RXEQ_TILE_LATENCY_SS=$(TILE_LATENCY_SS) RXEQ_GRT_ADJUST="$(TOP_GRT_ADJUST)" \
               RXEQ_GRT_SETUP_FLOOR=$(TOP_GRT_SETUP_FLOOR) RXEQ_GRT_ALLOW_CONGESTION=1 \
               RXEQ_GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) RXEQ_GRT_REPAIR=$(TOP_GRT_REPAIR) RXEQ_DRT_END_ITER=$(TOP_DRT_END_ITER) \
               RXEQ_TRUNK_GRT_ITERATIONS=$(TOP_TRUNK_GRT_ITERATIONS) RXEQ_GRT_RESISTANCE_AWARE=$(TOP_GRT_RESISTANCE_AWARE) \
               RXEQ_ECO_ROUNDS=$(TOP_ECO_ROUNDS) RXEQ_ECO_STEPS=$(TOP_ECO_STEPS) RXEQ_ECO_STEP_STALL=$(TOP_ECO_STEP_STALL) RXEQ_ECO_STEP_MINUTES=$(TOP_ECO_STEP_MINUTES)
# The clock-tree and route stages repair against implementation constraints: the functional SDC
# with margins of setup and slew for what their estimates miss against extraction (the SDC gives
# the figures). The ECO stage and sign-off use the functional SDC alone.
TOP_IMPL_SDC := $(CONS)/rxeq_top.impl.sdc
$(P)/5_cts.stamp: $(P)/4_place.stamp $(T)/10_views.stamp FORCE
	@$(STAMP) $@ --file $(FLOW)/cts.tcl $(FLOW)/clock_trunk.tcl $(FLOW)/head_split.tcl $(FLOW)/corners.tcl $(COMMON_SCRIPTS) $(P)/4_place.stamp \
	  $(T)/10_views.stamp $(CONS)/rxeq_top.func.sdc $(TOP_IMPL_SDC) --var "hold=$(TOP_HOLD_MARGIN)" "grt=$(TOP_GRT_ADJUST)" \
	  "trunk_grt=$(TOP_TRUNK_GRT_ITERATIONS)" "resistance_aware=$(TOP_GRT_RESISTANCE_AWARE)" "padding=$(TOP_PADDING) $(TOP_BANK_PADDING)" $(TOOLS)
$(P)/5_cts.odb: $(P)/5_cts.stamp | $(P)/4_place.odb $(T)/10_views.done
	test -n "$(TILE_LATENCY_SS)" || { echo "no tile insertion delay in $(T)/8_eco.timing.txt"; exit 1; }
	cd $(CURDIR) && RXEQ_LEVEL=top RXEQ_BUILD=$(P) RXEQ_LIBDIR=$(LIBDIR) RXEQ_TILE_DIR=$(T) NUM_THREADS=$(NUM_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) $(ENV_top_back) RXEQ_SDC=$(TOP_IMPL_SDC) $(OR) $(FLOW)/cts.tcl > $(P)/5_cts.log 2>&1 \
	  || { tail -30 $(P)/5_cts.log; exit 1; }
$(P)/7_route.stamp: $(P)/5_cts.stamp FORCE
	@$(STAMP) $@ --file $(FLOW)/route.tcl $(FLOW)/corners.tcl $(COMMON_SCRIPTS) $(P)/5_cts.stamp \
	  $(CONS)/rxeq_top.func.sdc $(TOP_IMPL_SDC) --var "hold=$(TOP_HOLD_MARGIN)" "grt=$(TOP_GRT_ADJUST)" "floor=$(TOP_GRT_SETUP_FLOOR)" "iterations=$(TOP_GRT_ITERATIONS)" allow_congestion=1 "grt_repair=$(TOP_GRT_REPAIR)" "resistance_aware=$(TOP_GRT_RESISTANCE_AWARE)" "padding=$(TOP_PADDING) $(TOP_BANK_PADDING)" "drt_end=$(TOP_DRT_END_ITER)" $(TOOLS)
$(P)/7_route.odb: $(P)/7_route.stamp | $(P)/5_cts.odb
	cd $(CURDIR) && RXEQ_LEVEL=top RXEQ_BUILD=$(P) RXEQ_LIBDIR=$(LIBDIR) RXEQ_TILE_DIR=$(T) NUM_THREADS=$(NUM_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) $(ENV_top_back) RXEQ_SDC=$(TOP_IMPL_SDC) $(OR) $(FLOW)/route.tcl > $(P)/7_route.log 2>&1 \
	  || { tail -30 $(P)/7_route.log; exit 1; }
$(P)/8_eco.stamp: $(P)/7_route.stamp FORCE
	@$(STAMP) $@ --file $(FLOW)/eco.tcl $(FLOW)/eco.sh $(FLOW)/eco_top.tcl $(FLOW)/eco_top_after.tcl $(FLOW)/eco_route.tcl $(FLOW)/clock_trunk.tcl $(FLOW)/head_split.tcl $(FLOW)/corners.tcl $(COMMON_SCRIPTS) $(P)/7_route.stamp \
	  $(CONS)/rxeq_top.func.sdc --var "grt=$(TOP_GRT_ADJUST)" "hold=$(TOP_HOLD_MARGIN)" "padding=$(TOP_PADDING) $(TOP_BANK_PADDING)" "drt_end=$(TOP_DRT_END_ITER)" "eco_rounds=$(TOP_ECO_ROUNDS)" "eco_steps=$(TOP_ECO_STEPS) $(TOP_ECO_STEP_STALL) $(TOP_ECO_STEP_MINUTES)" $(TOOLS)
$(P)/8_eco.odb: $(P)/8_eco.stamp | $(P)/7_route.odb
	cd $(CURDIR) && RXEQ_LEVEL=top RXEQ_BUILD=$(P) RXEQ_LIBDIR=$(LIBDIR) RXEQ_TILE_DIR=$(T) NUM_THREADS=$(NUM_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) $(ENV_top_back) $(FLOW)/eco.sh $(OR)
	cd $(CURDIR) && RXEQ_LEVEL=top RXEQ_BUILD=$(P) RXEQ_LIBDIR=$(LIBDIR) RXEQ_TILE_DIR=$(T) NUM_THREADS=$(NUM_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) $(ENV_top_back) $(OR) $(FLOW)/eco_top_after.tcl > $(P)/8_eco_after.log 2>&1 \
	  || { tail -30 $(P)/8_eco_after.log; exit 1; }
$(P)/9_gds.stamp: $(P)/8_eco.stamp $(T)/9_gds.stamp FORCE
	@$(STAMP) $@ --file $(FLOW)/gds.tcl $(FLOW)/def2gds.py $(FLOW)/abstract.tcl $(COMMON_SCRIPTS) $(P)/8_eco.stamp \
	  $(T)/9_gds.stamp $(GDS_META) $(TOOLS)
$(P)/rxeq_top.gds: $(P)/9_gds.stamp | $(P)/8_eco.odb $(T)/rxeq_tile.gds
	cd $(CURDIR) && RXEQ_LEVEL=top RXEQ_BUILD=$(P) RXEQ_LIBDIR=$(LIBDIR) RXEQ_TILE_DIR=$(T) NUM_THREADS=$(NUM_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) $(OR) $(FLOW)/gds.tcl > $(P)/9_gds.log 2>&1 \
	  || { tail -30 $(P)/9_gds.log; exit 1; }
	cd $(CURDIR) && RXEQ_LEVEL=top RXEQ_BUILD=$(P) RXEQ_LIBDIR=$(LIBDIR) RXEQ_TILE_DIR=$(T) NUM_THREADS=$(NUM_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) RXEQ_WRITE_LEF=1 $(OR) $(FLOW)/abstract.tcl > $(P)/10_lef.log 2>&1 \
	  || { tail -30 $(P)/10_lef.log; exit 1; }
top-cts: $(P)/5_cts.odb
top-route: $(P)/7_route.odb
top-eco: $(P)/8_eco.odb
top-gds: $(P)/rxeq_top.gds

# full sign-off: both levels built to GDS, the signoff command on the tile and the top, and the
# project's own checks (flow/signoff.sh writes build/signoff/summary.txt)
# With make -j2 the tile's phase runs while the top is built.
.PHONY: signoff signoff-tile
signoff-tile: $(T)/10_views.done
	BUILD=$(BUILD) NUM_THREADS=$(NUM_THREADS) SIGNOFF_J=$(SIGNOFF_J) flow/signoff.sh tile
signoff: handoff signoff-tile
	BUILD=$(BUILD) NUM_THREADS=$(NUM_THREADS) SIGNOFF_J=$(SIGNOFF_J) flow/signoff.sh top

# the project's own checks, each on a bad input that it must fail
.PHONY: own-faults
own-faults: $(T)/10_views.done
	BUILD=$(BUILD) tests/faults/run.sh

# hand-off views of both levels in build/handoff
HANDOFF := $(BUILD)/handoff
.PHONY: handoff top-cts top-route top-eco top-gds tile-eco
handoff: $(P)/rxeq_top.gds $(T)/10_views.done
	mkdir -p $(HANDOFF)
	cp $(P)/rxeq_top.gds $(P)/rxeq_top.lef $(P)/rxeq_top.v $(P)/rxeq_top.spef $(HANDOFF)/
	cp $(T)/rxeq_tile.gds $(T)/rxeq_tile.lef $(T)/rxeq_tile.v $(T)/rxeq_tile.spef $(T)/rxeq_tile_*.lib $(HANDOFF)/
	cp $(CONS)/*.sdc $(HANDOFF)/
	cd $(HANDOFF) && sha256sum * > SHA256SUMS

# ------------------------------------------------------------------ floorplan checks (fail on a violation)
tile-check: $(T)/4_place.odb
	cd $(CURDIR) && RXEQ_LEVEL=tile RXEQ_BUILD=$(T) RXEQ_LIBDIR=$(LIBDIR) NUM_THREADS=$(NUM_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) RXEQ_TILE_UTIL=$(TILE_UTIL) RXEQ_CHECK_DB=$(T)/4_place.odb \
	  $(OR) $(FLOW)/check_floorplan.tcl 2>&1 | tee $(T)/check_floorplan.log; exit $${PIPESTATUS[0]}
top-check: $(P)/4_place.odb
	cd $(CURDIR) && RXEQ_LEVEL=top RXEQ_BUILD=$(P) RXEQ_LIBDIR=$(LIBDIR) RXEQ_TILE_DIR=$(T) NUM_THREADS=$(NUM_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) RXEQ_TOP_CHANNEL=$(TOP_CHANNEL) RXEQ_CHECK_DB=$(P)/4_place.odb \
	  $(OR) $(FLOW)/check_floorplan.tcl 2>&1 | tee $(P)/check_floorplan.log; exit $${PIPESTATUS[0]}

# The floorplan check must fail on a wrong database and an SDC query that matches nothing.
tile-check-bad: $(T)/4_place.odb
	mkdir -p $(BUILD)/faults
	RXEQ_GOOD_DB=$(T)/4_place.odb RXEQ_BAD_DB=$(BUILD)/faults/bad_tile.odb \
	  $(OR) tests/faults/floorplan_bad_tile.tcl > $(BUILD)/faults/bad_tile.log 2>&1
	cp $(CONS)/rxeq_tile.func.sdc $(BUILD)/faults/bad.sdc
	echo 'set_input_delay 0 [get_ports no_such_port]' >> $(BUILD)/faults/bad.sdc
	if RXEQ_LEVEL=tile RXEQ_BUILD=$(T) RXEQ_LIBDIR=$(LIBDIR) NUM_THREADS=$(NUM_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  RXEQ_TILE_UTIL=$(TILE_UTIL) RXEQ_SDC=$(BUILD)/faults/bad.sdc RXEQ_CHECK_DB=$(BUILD)/faults/bad_tile.odb \
	  $(OR) $(FLOW)/check_floorplan.tcl > $(BUILD)/faults/check_bad.log 2>&1; \
	then echo "floorplan check passed a wrong database"; exit 1; \
	else grep -E '^FAIL' $(BUILD)/faults/check_bad.log; echo "floorplan check failed on the wrong database, as it must"; fi

clean-stamps:
	rm -f $(T)/*.stamp $(P)/*.stamp

FORCE:

# cell maps of the routed levels (flow/layout_map.tcl): build/<level>/8_eco_map.png, with the
# violations of the ECO's detailed route drawn on them when it left a report
.PHONY: pictures
pictures: $(T)/8_eco_map.png $(P)/8_eco_map.png
$(T)/8_eco_map.png: $(FLOW)/layout_map.tcl | $(T)/8_eco.odb
	RXEQ_LEVEL=tile RXEQ_BUILD=$(T) RXEQ_LIBDIR=$(LIBDIR) NUM_THREADS=1 RXEQ_MAP_DB=$(T)/8_eco.odb RXEQ_MAP_OUT=$@ \
	  $(if $(wildcard $(T)/8_eco.drc.rpt),RXEQ_MAP_DRC=$(T)/8_eco.drc.rpt) RXEQ_MAP_BIN=1.0 RXEQ_MAP_SCALE=14 $(OR) $(FLOW)/layout_map.tcl > $(T)/8_eco_map.log 2>&1 || { tail -5 $(T)/8_eco_map.log; exit 1; }
$(P)/8_eco_map.png: $(FLOW)/layout_map.tcl | $(P)/8_eco.odb
	RXEQ_LEVEL=top RXEQ_BUILD=$(P) RXEQ_LIBDIR=$(LIBDIR) NUM_THREADS=1 RXEQ_MAP_DB=$(P)/8_eco.odb RXEQ_MAP_OUT=$@ \
	  $(if $(wildcard $(P)/8_eco.drc.rpt),RXEQ_MAP_DRC=$(P)/8_eco.drc.rpt) $(OR) $(FLOW)/layout_map.tcl > $(P)/8_eco_map.log 2>&1 || { tail -5 $(P)/8_eco_map.log; exit 1; }

# setup on extraction against the global router's estimate, path by path (flow/estimate_gap.tcl;
# diagnostic): build/<level>/estimate_gap.txt
.PHONY: tile-gap top-gap
define gap_rule
$(1)-gap: | $(2)/7_route.odb
	for m in spef grt; do cd $(CURDIR) && RXEQ_LEVEL=$(1) RXEQ_BUILD=$(2) RXEQ_LIBDIR=$(LIBDIR) RXEQ_TILE_DIR=$(T) \
	  NUM_THREADS=$(NUM_THREADS) FLOW_HOME=$(FLOW_HOME) $(3) RXEQ_GAP_MODE=$$$$m \
	  $(OR) $(FLOW)/estimate_gap.tcl > $(2)/estimate_gap_$$$$m.log 2>&1 || { tail -5 $(2)/estimate_gap_$$$$m.log; exit 1; }; done
	paste -d' ' <(awk '{print $$$$1, "extracted", $$$$2, $$$$3, $$$$4, $$$$5}' $(2)/estimate_gap.spef.txt) \
	  <(awk '{print "estimate", $$$$2, $$$$3, $$$$4, $$$$5}' $(2)/estimate_gap.grt.txt) > $(2)/estimate_gap.txt
	head -20 $(2)/estimate_gap.txt
endef
$(eval $(call gap_rule,tile,$(T),RXEQ_GRT_ADJUST="$(TILE_GRT_ADJUST)"))
$(eval $(call gap_rule,top,$(P),RXEQ_GRT_ADJUST="$(TOP_GRT_ADJUST)" RXEQ_GRT_RESISTANCE_AWARE=$(TOP_GRT_RESISTANCE_AWARE)))
# capacitance per micron of each layer, fitted on a routed level's extraction (diagnostic):
# flow/wire_lengths.py, flow/rc_fit.py; on the route stage's database and SPEF
.PHONY: tile-rcfit top-rcfit
define rcfit_rule
$(1)-rcfit: | $(2)/7_route.odb
	RXEQ_FIT_DB=$(2)/7_route.odb RXEQ_FIT_OUT=$(2)/wire_lengths.txt $(OR) -python $(FLOW)/wire_lengths.py \
	  > $(2)/wire_lengths.log 2>&1 || { tail -5 $(2)/wire_lengths.log; exit 1; }
	$(PYTHON) $(FLOW)/rc_fit.py $(2)/wire_lengths.txt $(2)/7_route.spef | tee $(2)/rc_fit.txt
endef
$(eval $(call rcfit_rule,tile,$(T)))
$(eval $(call rcfit_rule,top,$(P)))
