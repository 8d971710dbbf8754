# Layout stages, included by the Makefile after tools/tools.mk, which gives the
# place-and-route command and the thread count, and flow/setup.mk, which gives the
# kit's and the memories' lists.

FLOW_DIR      := flow
LAYOUT_BLOCKS ?= sbe_tile sbe_engine
BUILD         ?= build
STAMPS        ?= $(BUILD)/md5

PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
CHECK_RUN   ?= openroad -no_init -no_splash -exit
STREAM_RUN  ?= QT_QPA_PLATFORM=offscreen klayout -zz
STA_RUN     ?= sta -no_init -no_splash -exit

# The core period that every SDC sources
PERIOD_FILE = constraints/core_period.tcl

# Margins of the hold plan before the ECO, in ps: setup misses below the first,
# hold kept above the second at the fast corner
HOLD_PLAN_SETUP_MARGIN ?= 15
HOLD_PLAN_HOLD_MARGIN ?= 6

FLOW_LIB = $(FLOW_DIR)/lib/util.tcl $(FLOW_DIR)/lib/power_grid.tcl $(FLOW_DIR)/lib/scan.tcl

# Content stamps: a stamp is rewritten only when the sum of its file changes, so a
# stage is redone for a changed input and not for a touched one.
layout_stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Kit settings as text, so that a changed library list or dont-use list redoes the layout
LAYOUT_VARS = $(PLATFORM_DIR) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(LIBS_SS) $(MACRO_LIBS) $(DONT_USE_CELLS)

$(STAMPS)/layout.vars: FORCE
	@mkdir -p $(@D)
	@echo '$(strip $(LAYOUT_VARS))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Later stages also read the fast corner and stream the cells' layouts
ROUTE_VARS = $(LAYOUT_VARS) $(LIBS_FF) $(CELL_GDS) $(HOLD_CELLS)

$(STAMPS)/holdplan.vars: FORCE
	@mkdir -p $(@D)
	@echo '$(HOLD_PLAN_SETUP_MARGIN) $(HOLD_PLAN_HOLD_MARGIN)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/route.vars: FORCE
	@mkdir -p $(@D)
	@echo '$(strip $(ROUTE_VARS))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Stage rules of one block
define layout_block
$(1)_NETLIST ?= $(BUILD)/$(1)/synth/$(1).v
$(1)_SDC     ?= constraints/$(1)/func.sdc
$(1)_SHIFT   ?= constraints/$(1)/shift.sdc
$(1)_CHECK   ?= scripts/check_floorplan.tcl

$(1)_ENV = BLOCK=$(1) BUILD=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$$($(1)_NETLIST) SDC_FUNC=$$($(1)_SDC) SDC_SHIFT=$$($(1)_SHIFT) \
  TECH_LEF='$(TECH_LEF)' SC_LEFS='$(SC_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
  LIBS_SS='$(LIBS_SS)' MACRO_LIBS='$(MACRO_LIBS)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  BLOCK_LEFS='$$($(1)_BLOCK_LEFS)' BLOCK_LIBS='$$($(1)_BLOCK_LIBS)' HOOK_DIR=$(HOOK_DIR)

$(1)_ROUTE_ENV = $$($(1)_ENV) LIBS_FF='$(LIBS_FF)' BLOCK_LIBS_FAST='$$($(1)_BLOCK_LIBS_FAST)' \
  CELL_GDS='$(CELL_GDS)' BLOCK_GDS='$$($(1)_BLOCK_GDS)' HOLD_CELLS='$(HOLD_CELLS)'
$(1)_ROUTE_LIB = $(FLOW_DIR)/lib/util.tcl $(FLOW_DIR)/lib/corners.tcl $(FLOW_DIR)/lib/clock_balance.tcl \
  $(FLOW_DIR)/lib/power_grid.tcl \
  $(FLOW_DIR)/$(1)/setup.tcl $$($(1)_BLOCK_LIBS) $$($(1)_BLOCK_LIBS_FAST)

$(BUILD)/$(1)/1_floorplan.odb: $$(call layout_stamp,$$($(1)_NETLIST) $(FLOW_DIR)/$(1)/setup.tcl \
    $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/lib/floorplan.tcl $(FLOW_LIB) $$($(1)_BLOCK_LEFS)) \
    $(STAMPS)/layout.vars
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "floorplan of $(1), log in $(BUILD)/$(1)/logs/1_floorplan.log"
	@$$($(1)_ENV) $(PNR_RUN) $(FLOW_DIR)/lib/floorplan.tcl > $(BUILD)/$(1)/logs/1_floorplan.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/1_floorplan.log; exit 1; }
	@grep -E '^(outline|utilization|scan swap: [0-9]|power grid|elapsed)' $(BUILD)/$(1)/logs/1_floorplan.log

# Generated inputs are made before their sums are taken
$(STAMPS)/$$($(1)_NETLIST).md5: $$($(1)_NETLIST)
$(STAMPS)/$(BUILD)/$(1)/1_floorplan.odb.md5: $(BUILD)/$(1)/1_floorplan.odb

$(BUILD)/$(1)/2_place.odb: $$(call layout_stamp,$(BUILD)/$(1)/1_floorplan.odb $$($(1)_SDC) $(PERIOD_FILE) \
    $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/lib/place.tcl $(FLOW_LIB) $$($(1)_BLOCK_LIBS)) $(STAMPS)/layout.vars
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "placement of $(1), log in $(BUILD)/$(1)/logs/2_place.log"
	@$$($(1)_ENV) $(PNR_RUN) $(FLOW_DIR)/lib/place.tcl > $(BUILD)/$(1)/logs/2_place.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/2_place.log; exit 1; }
	@if grep -E 'STA-0366|not found' $(BUILD)/$(1)/logs/2_place.log; then \
	  echo "a constraint of $$($(1)_SDC) matches nothing"; exit 1; fi
	@grep -E '^(scan chain|utilization|elapsed|worst slack|tns|supply drop)' $(BUILD)/$(1)/logs/2_place.log

$(STAMPS)/$(BUILD)/$(1)/2_place.odb.md5: $(BUILD)/$(1)/2_place.odb

$(BUILD)/$(1)/3_cts.odb: $$(call layout_stamp,$(BUILD)/$(1)/2_place.odb $$($(1)_SDC) $(PERIOD_FILE) \
    $(FLOW_DIR)/$(1)/clock.tcl $(FLOW_DIR)/lib/cts.tcl $(FLOW_DIR)/lib/scan.tcl $$($(1)_ROUTE_LIB)) $(STAMPS)/route.vars
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "clock tree of $(1), log in $(BUILD)/$(1)/logs/3_cts.log"
	@$$($(1)_ROUTE_ENV) $(PNR_RUN) $(FLOW_DIR)/lib/cts.tcl > $(BUILD)/$(1)/logs/3_cts.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/3_cts.log; exit 1; }
	@if grep -E 'STA-0366|not found' $(BUILD)/$(1)/logs/3_cts.log; then \
	  echo "a constraint of $$($(1)_SDC) matches nothing"; exit 1; fi
	@grep -E '^(clock tree:.*detached|elapsed|worst slack|tns|utilization)' $(BUILD)/$(1)/logs/3_cts.log

$(STAMPS)/$(BUILD)/$(1)/3_cts.odb.md5: $(BUILD)/$(1)/3_cts.odb

$(BUILD)/$(1)/4_route.odb: $$(call layout_stamp,$(BUILD)/$(1)/3_cts.odb $$($(1)_SDC) $(PERIOD_FILE) \
    $(FLOW_DIR)/$(1)/clock.tcl $$(wildcard $(FLOW_DIR)/$(1)/route.tcl) $(FLOW_DIR)/lib/route.tcl $$($(1)_ROUTE_LIB)) \
    $(STAMPS)/route.vars
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "routing of $(1), log in $(BUILD)/$(1)/logs/4_route.log"
	@$$($(1)_ROUTE_ENV) $(PNR_RUN) $(FLOW_DIR)/lib/route.tcl > $(BUILD)/$(1)/logs/4_route.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/4_route.log; exit 1; }
	@grep -E '^(router|wire length|elapsed|worst slack|tns)' $(BUILD)/$(1)/logs/4_route.log

$(STAMPS)/$(BUILD)/$(1)/4_route.odb.md5: $(BUILD)/$(1)/4_route.odb

# Parasitics of a routed stage as sign-off extracts them, and the hold buffers
# that its setup misses can give up, read by sign-off's timer one corner a
# session: before the ECO (4_route) and after it (4_eco)
$(BUILD)/$(1)/4_route.spef: $$(call layout_stamp,$(BUILD)/$(1)/4_route.odb $(FLOW_DIR)/lib/extract.tcl \
    $(FLOW_DIR)/lib/util.tcl $$($(1)_BLOCK_LEFS)) $(STAMPS)/layout.vars
	@mkdir -p $(BUILD)/$(1)/logs
	@$$($(1)_ENV) EXTRACT_STAGE=4_route EXTRACT_SPEF=$$@ $(CHECK_RUN) $(FLOW_DIR)/lib/extract.tcl \
	  > $(BUILD)/$(1)/logs/4_route_extract.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/4_route_extract.log; exit 1; }
	@grep -E '^extraction' $(BUILD)/$(1)/logs/4_route_extract.log

$(STAMPS)/$(BUILD)/$(1)/4_route.spef.md5: $(BUILD)/$(1)/4_route.spef

$(BUILD)/$(1)/4_route.holdplan: $$(call layout_stamp,$(BUILD)/$(1)/4_route.spef $$($(1)_SDC) $(PERIOD_FILE) \
    $(FLOW_DIR)/lib/hold_plan.tcl $(FLOW_DIR)/lib/util.tcl $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS)) $(STAMPS)/route.vars $(STAMPS)/holdplan.vars
	@$$($(1)_ENV) PLAN_STAGE=4_route PLAN_CORNER=slow PLAN_LIBS='$(LIBS_SS)' PLAN_BLOCK_LIBS='$$($(1)_BLOCK_LIBS)' \
	  PLAN_MARGIN=$(HOLD_PLAN_SETUP_MARGIN) PLAN_FILE=$$@.slow $(CHECK_RUN) $(FLOW_DIR)/lib/hold_plan.tcl \
	  > $(BUILD)/$(1)/logs/4_route_holdplan_slow.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/4_route_holdplan_slow.log; exit 1; }
	@$$($(1)_ENV) PLAN_STAGE=4_route PLAN_CORNER=fast PLAN_LIBS='$(LIBS_FF)' PLAN_BLOCK_LIBS='$$($(1)_BLOCK_LIBS_FAST)' \
	  PLAN_MARGIN=$(HOLD_PLAN_HOLD_MARGIN) PLAN_CANDIDATES=$$@.slow PLAN_FILE=$$@ $(CHECK_RUN) $(FLOW_DIR)/lib/hold_plan.tcl \
	  > $(BUILD)/$(1)/logs/4_route_holdplan_fast.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/4_route_holdplan_fast.log; exit 1; }
	@grep -h -E '^hold plan' $(BUILD)/$(1)/logs/4_route_holdplan_slow.log $(BUILD)/$(1)/logs/4_route_holdplan_fast.log

$(STAMPS)/$(BUILD)/$(1)/4_route.holdplan.md5: $(BUILD)/$(1)/4_route.holdplan

$(BUILD)/$(1)/4_eco.spef: $$(call layout_stamp,$(BUILD)/$(1)/4_eco.odb $(FLOW_DIR)/lib/extract.tcl \
    $(FLOW_DIR)/lib/util.tcl $$($(1)_BLOCK_LEFS)) $(STAMPS)/layout.vars
	@mkdir -p $(BUILD)/$(1)/logs
	@$$($(1)_ENV) EXTRACT_STAGE=4_eco EXTRACT_SPEF=$$@ $(CHECK_RUN) $(FLOW_DIR)/lib/extract.tcl \
	  > $(BUILD)/$(1)/logs/4_eco_extract.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/4_eco_extract.log; exit 1; }
	@grep -E '^extraction' $(BUILD)/$(1)/logs/4_eco_extract.log

$(STAMPS)/$(BUILD)/$(1)/4_eco.spef.md5: $(BUILD)/$(1)/4_eco.spef

$(BUILD)/$(1)/4_eco.holdplan: $$(call layout_stamp,$(BUILD)/$(1)/4_eco.spef $$($(1)_SDC) $(PERIOD_FILE) \
    $(FLOW_DIR)/lib/hold_plan.tcl $(FLOW_DIR)/lib/util.tcl $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS)) $(STAMPS)/route.vars $(STAMPS)/holdplan.vars
	@$$($(1)_ENV) PLAN_STAGE=4_eco PLAN_CORNER=slow PLAN_LIBS='$(LIBS_SS)' PLAN_BLOCK_LIBS='$$($(1)_BLOCK_LIBS)' \
	  PLAN_MARGIN=$(HOLD_PLAN_SETUP_MARGIN) PLAN_FILE=$$@.slow $(CHECK_RUN) $(FLOW_DIR)/lib/hold_plan.tcl \
	  > $(BUILD)/$(1)/logs/4_eco_holdplan_slow.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/4_eco_holdplan_slow.log; exit 1; }
	@$$($(1)_ENV) PLAN_STAGE=4_eco PLAN_CORNER=fast PLAN_LIBS='$(LIBS_FF)' PLAN_BLOCK_LIBS='$$($(1)_BLOCK_LIBS_FAST)' \
	  PLAN_MARGIN=$(HOLD_PLAN_HOLD_MARGIN) PLAN_CANDIDATES=$$@.slow PLAN_FILE=$$@ $(CHECK_RUN) $(FLOW_DIR)/lib/hold_plan.tcl \
	  > $(BUILD)/$(1)/logs/4_eco_holdplan_fast.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/4_eco_holdplan_fast.log; exit 1; }
	@grep -h -E '^hold plan' $(BUILD)/$(1)/logs/4_eco_holdplan_slow.log $(BUILD)/$(1)/logs/4_eco_holdplan_fast.log

$(STAMPS)/$(BUILD)/$(1)/4_eco.holdplan.md5: $(BUILD)/$(1)/4_eco.holdplan


$(BUILD)/$(1)/4_eco.odb: $$(call layout_stamp,$(BUILD)/$(1)/4_route.odb $(BUILD)/$(1)/4_route.spef \
    $(BUILD)/$(1)/4_route.holdplan $$($(1)_SDC) $(PERIOD_FILE) \
    $(FLOW_DIR)/$(1)/clock.tcl $(FLOW_DIR)/$(1)/eco.tcl $$(wildcard $(FLOW_DIR)/$(1)/route.tcl) \
    $(FLOW_DIR)/lib/eco.tcl $$($(1)_ROUTE_LIB)) $(STAMPS)/route.vars
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "timing repair of routed $(1), log in $(BUILD)/$(1)/logs/4_eco.log"
	@$$($(1)_ROUTE_ENV) $(PNR_RUN) $(FLOW_DIR)/lib/eco.tcl > $(BUILD)/$(1)/logs/4_eco.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/4_eco.log; exit 1; }
	@grep -E '^(eco|router|elapsed)' $(BUILD)/$(1)/logs/4_eco.log

$(STAMPS)/$(BUILD)/$(1)/4_eco.odb.md5: $(BUILD)/$(1)/4_eco.odb

$(BUILD)/$(1)/4_trim.odb: $$(call layout_stamp,$(BUILD)/$(1)/4_eco.odb $(BUILD)/$(1)/4_eco.holdplan \
    $(FLOW_DIR)/lib/trim.tcl $$(wildcard $(FLOW_DIR)/$(1)/route.tcl) $$($(1)_ROUTE_LIB)) $(STAMPS)/route.vars
	@echo "hold trim of $(1), log in $(BUILD)/$(1)/logs/4_trim.log"
	@$$($(1)_ROUTE_ENV) $(PNR_RUN) $(FLOW_DIR)/lib/trim.tcl > $(BUILD)/$(1)/logs/4_trim.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/4_trim.log; exit 1; }
	@grep -E '^(eco|trim|router|elapsed)' $(BUILD)/$(1)/logs/4_trim.log

$(STAMPS)/$(BUILD)/$(1)/4_trim.odb.md5: $(BUILD)/$(1)/4_trim.odb

$(BUILD)/$(1)/5_finish.odb: $$(call layout_stamp,$(BUILD)/$(1)/4_trim.odb \
    $$(wildcard $(FLOW_DIR)/$(1)/route.tcl) $(FLOW_DIR)/lib/finish.tcl $$($(1)_ROUTE_LIB) $$($(1)_BLOCK_GDS)) \
    $(STAMPS)/route.vars
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "finish of $(1), log in $(BUILD)/$(1)/logs/5_finish.log"
	@$$($(1)_ROUTE_ENV) $(PNR_RUN) $(FLOW_DIR)/lib/finish.tcl > $(BUILD)/$(1)/logs/5_finish.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/5_finish.log; exit 1; }
	@grep -E '^(fill|router|wiring|saved|elapsed)' $(BUILD)/$(1)/logs/5_finish.log

# The GDS is merged by KLayout from the finished DEF, the cells' GDS and the
# block's GDS; the fakeram macros ship none and stay empty cells.
$(BUILD)/$(1)/5_finish.gds: $(BUILD)/$(1)/5_finish.odb $(FLOW_DIR)/lib/stream_tech.py $(FLOW_DIR)/lib/gds_clean_stamps.py
	@python3 $(FLOW_DIR)/lib/stream_tech.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(BUILD)/$(1)/stream.lyt \
	  $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $$($(1)_BLOCK_LEFS)
	@GDS_ALLOW_EMPTY='fakeram.*' $(STREAM_RUN) -rd design_name=$(1) \
	  -rd in_def=$(abspath $(BUILD)/$(1)/5_finish.def) \
	  -rd in_files="$(CELL_GDS) $$(abspath $$($(1)_BLOCK_GDS))" -rd seal_file="" \
	  -rd out_file=$(abspath $(BUILD)/$(1)/5_finish.gds) \
	  -rd tech_file=$(abspath $(BUILD)/$(1)/stream.lyt) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/5_stream.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/5_stream.log; rm -f $$@; exit 1; }
	@$(STREAM_RUN) -rd gds_file=$(abspath $(BUILD)/$(1)/5_finish.gds) -r $(FLOW_DIR)/lib/gds_clean_stamps.py \
	  >> $(BUILD)/$(1)/logs/5_stream.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/5_stream.log; rm -f $$@; exit 1; }
	@echo "streamed $$@"

$(BUILD)/$(1)/1_floorplan.def: $(BUILD)/$(1)/1_floorplan.odb ;
$(BUILD)/$(1)/2_place.def: $(BUILD)/$(1)/2_place.odb ;
$(BUILD)/$(1)/3_cts.def: $(BUILD)/$(1)/3_cts.odb ;
$(BUILD)/$(1)/4_route.def: $(BUILD)/$(1)/4_route.odb ;
$(BUILD)/$(1)/4_eco.def: $(BUILD)/$(1)/4_eco.odb ;
$(BUILD)/$(1)/4_trim.def: $(BUILD)/$(1)/4_trim.odb ;
$(BUILD)/$(1)/5_finish.def: $(BUILD)/$(1)/5_finish.odb ;

$(BUILD)/$(1)/2_place.png: $(BUILD)/$(1)/2_place.def $(FLOW_DIR)/lib/picture.tcl
	@$$($(1)_ENV) DEF=$(BUILD)/$(1)/2_place.def PNG=$$@ $(PICTURE_RUN) $(FLOW_DIR)/lib/picture.tcl \
	  > $(BUILD)/$(1)/logs/2_place_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/2_place_picture.log; exit 1; }

$(BUILD)/$(1)/5_finish.png: $(BUILD)/$(1)/5_finish.def $(FLOW_DIR)/lib/picture.tcl
	@$$($(1)_ENV) DEF=$(BUILD)/$(1)/5_finish.def PNG=$$@ $(PICTURE_RUN) $(FLOW_DIR)/lib/picture.tcl \
	  > $(BUILD)/$(1)/logs/5_finish_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/5_finish_picture.log; exit 1; }

.PHONY: $(1)-floorplan $(1)-place $(1)-check-floorplan $(1)-cts $(1)-route $(1)-eco $(1)-finish
$(1)-floorplan: $(BUILD)/$(1)/1_floorplan.odb
$(1)-place: $(BUILD)/$(1)/2_place.odb $(BUILD)/$(1)/2_place.png
$(1)-cts: $(BUILD)/$(1)/3_cts.odb
$(1)-route: $(BUILD)/$(1)/4_route.odb
$(1)-eco: $(BUILD)/$(1)/4_eco.odb
$(1)-finish: $(BUILD)/$(1)/5_finish.odb $(BUILD)/$(1)/5_finish.gds $(BUILD)/$(1)/5_finish.png

$(1)-check-floorplan: $(BUILD)/$(1)/2_place.def
	@$$($(1)_ENV) DEF=$(BUILD)/$(1)/2_place.def SETUP=$(FLOW_DIR)/$(1)/setup.tcl \
	  $(CHECK_RUN) $$($(1)_CHECK) 2>&1 | grep -E '^(ok|MISS|  |check_)'
endef

# The top reads the tile as an abstract and, from placement on, as its slow view,
# from the clock tree on as its fast view too, and merges the tile's GDS into its
# own. It is checked by its own script.
sbe_engine_BLOCK_LEFS = $(BUILD)/sbe_tile/sbe_tile.lef
sbe_engine_BLOCK_LIBS = $(BUILD)/sbe_tile/sbe_tile_slow.lib
sbe_engine_BLOCK_LIBS_FAST = $(BUILD)/sbe_tile/sbe_tile_fast.lib
sbe_engine_BLOCK_GDS = $(BUILD)/sbe_tile/5_finish.gds
sbe_engine_CHECK = scripts/check_top_floorplan.tcl

$(foreach block,$(LAYOUT_BLOCKS),$(eval $(call layout_block,$(block))))

$(STAMPS)/$(BUILD)/sbe_tile/5_finish.gds.md5: $(BUILD)/sbe_tile/5_finish.gds

.PHONY: floorplan place check-floorplan
floorplan: $(foreach block,$(LAYOUT_BLOCKS),$(block)-floorplan)
place: $(foreach block,$(LAYOUT_BLOCKS),$(block)-place)
check-floorplan: $(foreach block,$(LAYOUT_BLOCKS),$(block)-check-floorplan)


# Abstract of the tile for the top, from the finished tile
TILE_ABSTRACT_STAGE ?= 5_finish

$(STAMPS)/$(BUILD)/sbe_tile/$(TILE_ABSTRACT_STAGE).odb.md5: $(BUILD)/sbe_tile/$(TILE_ABSTRACT_STAGE).odb

$(BUILD)/sbe_tile/sbe_tile.lef: $(call layout_stamp,$(BUILD)/sbe_tile/$(TILE_ABSTRACT_STAGE).odb \
    $(FLOW_DIR)/sbe_tile/setup.tcl $(FLOW_DIR)/lib/abstract.tcl $(FLOW_DIR)/lib/util.tcl) $(STAMPS)/layout.vars
	@mkdir -p $(BUILD)/sbe_tile/logs
	@echo "abstract of sbe_tile from $(TILE_ABSTRACT_STAGE), log in $(BUILD)/sbe_tile/logs/abstract.log"
	@$(sbe_tile_ENV) ABSTRACT_STAGE=$(TILE_ABSTRACT_STAGE) $(PNR_RUN) $(FLOW_DIR)/lib/abstract.tcl \
	  > $(BUILD)/sbe_tile/logs/abstract.log 2>&1 || { tail -30 $(BUILD)/sbe_tile/logs/abstract.log; exit 1; }
	@grep -E '^abstract' $(BUILD)/sbe_tile/logs/abstract.log

$(STAMPS)/$(BUILD)/sbe_tile/sbe_tile.lef.md5: $(BUILD)/sbe_tile/sbe_tile.lef

.PHONY: sbe_tile-abstract
sbe_tile-abstract: $(BUILD)/sbe_tile/sbe_tile.lef


# Timing views of the tile for the top, one corner a session, from the same stage
# as the abstract unless told otherwise
TILE_VIEW_STAGE ?= $(TILE_ABSTRACT_STAGE)
TILE_VIEW_DIR = $(BUILD)/sbe_tile/views
TILE_VIEW_CORNERS = slow typical fast
VIEW_LIBS_slow = $(LIBS_SS)
VIEW_LIBS_typical = $(LIBS_TT)
VIEW_LIBS_fast = $(LIBS_FF)

$(STAMPS)/views.vars: FORCE
	@mkdir -p $(@D)
	@echo '$(strip $(LAYOUT_VARS) $(LIBS_TT) $(LIBS_FF))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/$(BUILD)/sbe_tile/$(TILE_VIEW_STAGE).odb.md5: $(BUILD)/sbe_tile/$(TILE_VIEW_STAGE).odb

# The views are written without the port driving cells, which the model would
# count into every arc
$(TILE_VIEW_DIR)/func.sdc: $(call layout_stamp,$(sbe_tile_SDC))
	@mkdir -p $(@D)
	@grep -v '^[[:space:]]*set_driving_cell' $(sbe_tile_SDC) > $@

$(STAMPS)/$(TILE_VIEW_DIR)/func.sdc.md5: $(TILE_VIEW_DIR)/func.sdc

$(BUILD)/sbe_tile/sbe_tile_%.lib: $(call layout_stamp,$(BUILD)/sbe_tile/$(TILE_VIEW_STAGE).odb \
    $(TILE_VIEW_DIR)/func.sdc $(PERIOD_FILE) $(FLOW_DIR)/sbe_tile/setup.tcl $(FLOW_DIR)/lib/timing_view.tcl \
    $(FLOW_DIR)/lib/util.tcl) $(STAMPS)/views.vars
	@mkdir -p $(BUILD)/sbe_tile/logs
	@echo "$* view of sbe_tile from $(TILE_VIEW_STAGE), log in $(BUILD)/sbe_tile/logs/view_$*.log"
	@$(sbe_tile_ENV) VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_CORNER=$* VIEW_LIBS='$(VIEW_LIBS_$*)' \
	  VIEW_SDC=$(TILE_VIEW_DIR)/func.sdc VIEW_FILE=$@ $(PNR_RUN) $(FLOW_DIR)/lib/timing_view.tcl \
	  > $(BUILD)/sbe_tile/logs/view_$*.log 2>&1 || { tail -30 $(BUILD)/sbe_tile/logs/view_$*.log; exit 1; }
	@grep -E '^timing view' $(BUILD)/sbe_tile/logs/view_$*.log

$(foreach corner,$(TILE_VIEW_CORNERS),$(eval \
  $(STAMPS)/$(BUILD)/sbe_tile/sbe_tile_$(corner).lib.md5: $(BUILD)/sbe_tile/sbe_tile_$(corner).lib))

# The top's synthesis reads the slow view, so a single make call builds the tile first
$(BUILD)/sbe_engine/synth/sbe_engine.v: $(STAMPS)/$(BUILD)/sbe_tile/sbe_tile_slow.lib.md5

.PHONY: sbe_tile-views
sbe_tile-views: $(foreach corner,$(TILE_VIEW_CORNERS),$(BUILD)/sbe_tile/sbe_tile_$(corner).lib)


# Final netlist and parasitics of each level, written from its finished layout
# The finished stage of each level. The top's is its functional ECO when eco/
# holds a patch (see the ECO rules below).
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
FINAL_STAGE_sbe_tile = 5_finish
FINAL_STAGE_sbe_engine = $(if $(ECO_PATCHES),6_patch,5_finish)

# The top's floorplan and scan targets on its finished layout, whose routing the
# layer check then covers too
.PHONY: sbe_engine-check-floorplan-finished
sbe_engine-check-floorplan-finished: $(BUILD)/sbe_engine/$(FINAL_STAGE_sbe_engine).def
	@$(sbe_engine_ENV) DEF=$< SETUP=$(FLOW_DIR)/sbe_engine/setup.tcl \
	  $(CHECK_RUN) $(sbe_engine_CHECK) 2>&1 | grep -E '^(ok|MISS|  |check_)'
SPEF_CORNERS = slow fast
final_files = $(BUILD)/$(1)/final/$(1).v $(foreach corner,$(SPEF_CORNERS),$(BUILD)/$(1)/final/$(1)_$(corner).spef)

define final_views
$(STAMPS)/$(BUILD)/$(1)/$(FINAL_STAGE_$(1)).odb.md5: $(BUILD)/$(1)/$(FINAL_STAGE_$(1)).odb

$(call final_files,$(1)) &: $$(call layout_stamp,$(BUILD)/$(1)/$(FINAL_STAGE_$(1)).odb $(FLOW_DIR)/$(1)/setup.tcl \
    $(FLOW_DIR)/lib/handoff.tcl $(FLOW_DIR)/lib/util.tcl $$($(1)_BLOCK_LEFS)) $(STAMPS)/layout.vars
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "netlist and parasitics of $(1) from $(FINAL_STAGE_$(1)), log in $(BUILD)/$(1)/logs/final.log"
	@$$($(1)_ENV) FINAL_STAGE=$(FINAL_STAGE_$(1)) FINAL_DIR=$(BUILD)/$(1)/final SPEF_CORNERS='$(SPEF_CORNERS)' \
	  $(PNR_RUN) $(FLOW_DIR)/lib/handoff.tcl > $(BUILD)/$(1)/logs/final.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/final.log; exit 1; }
	@grep -E '^(final|elapsed)' $(BUILD)/$(1)/logs/final.log
endef

$(foreach block,$(LAYOUT_BLOCKS),$(eval $(call final_views,$(block))))


# Flat timing of the top with the tiles as routed logic, one session for each
# mode and corner. A failed session does not stop the others, so the summary
# always covers all four.
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_DIR = $(BUILD)/sbe_engine/flat
FLAT_SUMMARY = $(BUILD)/sbe_engine/flat_timing.txt
FLAT_TOP_DIR ?= $(BUILD)/sbe_engine/final
FLAT_TILE_DIR ?= $(BUILD)/sbe_tile/final
FLAT_SDC_func ?= $(sbe_engine_SDC)
FLAT_SDC_shift ?= $(sbe_engine_SHIFT)
# The port budgets count from the hand-off SDC's reference registers, which are
# the top's, as the chip sees them. FLAT_REFERENCE=signoff reads the sign-off
# SDC instead, whose budgets count from the mean arrival of every register,
# the tiles' own among them.
FLAT_REFERENCE ?= handoff
flat_sdc_handoff = $(BUILD)/sbe_engine/handoff_sdc/sbe_engine_$(1)_$(2).sdc
flat_sdc_signoff = $(FLAT_SDC_$(1))
flat_sdc = $(call flat_sdc_$(FLAT_REFERENCE),$(1),$(2))
FLAT_LIBS_slow = $(LIBS_SS) $(MACRO_LIBS)
FLAT_LIBS_fast = $(LIBS_FF) $(MACRO_LIBS)

flat_base = $(FLAT_DIR)/$(1)_$(2)
define flat_session
$(sbe_engine_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_SDC=$(call flat_sdc,$(1),$(2)) \
  TOP_NETLIST=$(FLAT_TOP_DIR)/sbe_engine.v TOP_SPEF=$(FLAT_TOP_DIR)/sbe_engine_$(2).spef \
  PARTITION_NETLIST=$(FLAT_TILE_DIR)/sbe_tile.v PARTITION_SPEF=$(FLAT_TILE_DIR)/sbe_tile_$(2).spef \
  FLAT_REPORT=$(call flat_base,$(1),$(2)).txt FLAT_PATHS=$(call flat_base,$(1),$(2))_paths.rpt \
  $(PNR_RUN) $(FLOW_DIR)/lib/flat_timing.tcl > $(call flat_base,$(1),$(2)).log 2>&1 || failed=1; \
if [ -f $(call flat_base,$(1),$(2)).txt ]; then cat $(call flat_base,$(1),$(2)).txt; \
  else echo "$(1) mode, $(2) corner: FAIL"; echo "no summary, see $(call flat_base,$(1),$(2)).log"; fi >> $(FLAT_SUMMARY); \
echo >> $(FLAT_SUMMARY);
endef

.PHONY: flat-timing
flat-timing: $(call final_files,sbe_tile) $(call final_files,sbe_engine) \
    $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_sdc,$(mode),$(corner))))
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.txt $(FLAT_DIR)/*_paths.rpt
	@echo "flat timing of sbe_engine, logs in $(FLAT_DIR)"
	@echo "Flat timing of sbe_engine from $(FLAT_TOP_DIR) and $(FLAT_TILE_DIR), port budgets from the $(FLAT_REFERENCE) SDC" > $(FLAT_SUMMARY)
	@echo >> $(FLAT_SUMMARY)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) \
	grep -E ': (PASS|FAIL)$$|^(setup|hold|failed|parasitics):' $(FLAT_SUMMARY); \
	echo "summary in $(FLAT_SUMMARY)"; \
	if [ $$failed -ne 0 ] || grep -q ': FAIL$$' $(FLAT_SUMMARY); then exit 1; fi


# Abstract of the top, for the chip
$(BUILD)/sbe_engine/sbe_engine.lef: $(call layout_stamp,$(BUILD)/sbe_engine/$(FINAL_STAGE_sbe_engine).odb \
    $(FLOW_DIR)/sbe_engine/setup.tcl $(FLOW_DIR)/lib/abstract.tcl $(FLOW_DIR)/lib/util.tcl $(sbe_engine_BLOCK_LEFS)) \
    $(STAMPS)/layout.vars
	@mkdir -p $(BUILD)/sbe_engine/logs
	@echo "abstract of sbe_engine from $(FINAL_STAGE_sbe_engine), log in $(BUILD)/sbe_engine/logs/abstract.log"
	@$(sbe_engine_ENV) ABSTRACT_STAGE=$(FINAL_STAGE_sbe_engine) $(PNR_RUN) $(FLOW_DIR)/lib/abstract.tcl \
	  > $(BUILD)/sbe_engine/logs/abstract.log 2>&1 || { tail -30 $(BUILD)/sbe_engine/logs/abstract.log; exit 1; }
	@grep -E '^abstract' $(BUILD)/sbe_engine/logs/abstract.log


# Timing views of the top, one corner a session, each with the tile's view of
# the same corner and without the port driving cells, as for the tile
TOP_VIEW_DIR = $(BUILD)/sbe_engine/views

$(TOP_VIEW_DIR)/func.sdc: $(call layout_stamp,$(sbe_engine_SDC))
	@mkdir -p $(@D)
	@grep -v '^[[:space:]]*set_driving_cell' $(sbe_engine_SDC) > $@

$(STAMPS)/$(TOP_VIEW_DIR)/func.sdc.md5: $(TOP_VIEW_DIR)/func.sdc

$(BUILD)/sbe_engine/sbe_engine_%.lib: $(call layout_stamp,$(BUILD)/sbe_engine/$(FINAL_STAGE_sbe_engine).odb \
    $(TOP_VIEW_DIR)/func.sdc $(PERIOD_FILE) $(BUILD)/sbe_tile/sbe_tile_%.lib $(FLOW_DIR)/sbe_engine/setup.tcl \
    $(FLOW_DIR)/lib/timing_view.tcl $(FLOW_DIR)/lib/util.tcl $(sbe_engine_BLOCK_LEFS)) $(STAMPS)/views.vars
	@mkdir -p $(BUILD)/sbe_engine/logs
	@echo "$* view of sbe_engine from $(FINAL_STAGE_sbe_engine), log in $(BUILD)/sbe_engine/logs/view_$*.log"
	@$(sbe_engine_ENV) VIEW_STAGE=$(FINAL_STAGE_sbe_engine) VIEW_CORNER=$* \
	  VIEW_LIBS='$(VIEW_LIBS_$*) $(BUILD)/sbe_tile/sbe_tile_$*.lib' VIEW_SDC=$(TOP_VIEW_DIR)/func.sdc VIEW_FILE=$@ \
	  $(PNR_RUN) $(FLOW_DIR)/lib/timing_view.tcl > $(BUILD)/sbe_engine/logs/view_$*.log 2>&1 \
	  || { tail -30 $(BUILD)/sbe_engine/logs/view_$*.log; exit 1; }
	@grep -E '^timing view' $(BUILD)/sbe_engine/logs/view_$*.log

.PHONY: sbe_engine-views
sbe_engine-views: $(foreach corner,$(TILE_VIEW_CORNERS),$(BUILD)/sbe_engine/sbe_engine_$(corner).lib)


# Standalone SDC of each level, mode and corner, written from the finished
# layout and its parasitics with the port budgets resolved against its clock
# tree, and the slacks that it must give again. Sign-off's timer writes them:
# the router's own chose reference registers behind clock gates that other
# timers leave unclocked in shift mode (runs/handoff-sdc.rst).
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
HANDOFF_SDC_DIR = $(BUILD)/$(1)/handoff_sdc
handoff_sdc_source_func = $$($(1)_SDC)
handoff_sdc_source_shift = $$($(1)_SHIFT)
HANDOFF_LIBS_slow = $(LIBS_SS) $(MACRO_LIBS)
HANDOFF_LIBS_fast = $(LIBS_FF) $(MACRO_LIBS)
HANDOFF_BLOCK_LIBS_sbe_engine = $(BUILD)/sbe_tile/sbe_tile_$(1).lib

define handoff_sdc
$(call HANDOFF_SDC_DIR,$(1))/$(1)_$(2)_$(3).sdc $(call HANDOFF_SDC_DIR,$(1))/$(1)_$(2)_$(3).ref &: \
    $$(call layout_stamp,$(BUILD)/$(1)/$(FINAL_STAGE_$(1)).def $(BUILD)/$(1)/final/$(1)_$(3).spef \
    $(call handoff_sdc_source_$(2),$(1)) $(PERIOD_FILE) $(FLOW_DIR)/lib/handoff_sdc.tcl $(FLOW_DIR)/lib/util.tcl \
    $$($(1)_BLOCK_LEFS) $(call HANDOFF_BLOCK_LIBS_$(1),$(3))) $(STAMPS)/route.vars
	@mkdir -p $(call HANDOFF_SDC_DIR,$(1)) $(BUILD)/$(1)/logs
	@echo "$(2) hand-off SDC of $(1) at the $(3) corner, log in $(BUILD)/$(1)/logs/handoff_sdc_$(2)_$(3).log"
	@$$($(1)_ENV) FINAL_STAGE=$(FINAL_STAGE_$(1)) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_LIBS='$(HANDOFF_LIBS_$(3)) $(call HANDOFF_BLOCK_LIBS_$(1),$(3))' \
	  HANDOFF_SPEF=$(BUILD)/$(1)/final/$(1)_$(3).spef HANDOFF_SOURCE=$(call handoff_sdc_source_$(2),$(1)) \
	  HANDOFF_SDC=$(call HANDOFF_SDC_DIR,$(1))/$(1)_$(2)_$(3).sdc \
	  HANDOFF_REFERENCE=$(call HANDOFF_SDC_DIR,$(1))/$(1)_$(2)_$(3).ref \
	  $(CHECK_RUN) $(FLOW_DIR)/lib/handoff_sdc.tcl > $(BUILD)/$(1)/logs/handoff_sdc_$(2)_$(3).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/handoff_sdc_$(2)_$(3).log; exit 1; }
	@grep -E '^hand-off sdc' $(BUILD)/$(1)/logs/handoff_sdc_$(2)_$(3).log
endef

$(foreach block,$(LAYOUT_BLOCKS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,$(block),$(mode),$(corner))))))

$(foreach block,$(LAYOUT_BLOCKS),$(foreach corner,$(SPEF_CORNERS), \
  $(eval $(STAMPS)/$(BUILD)/$(block)/final/$(block)_$(corner).spef.md5: $(BUILD)/$(block)/final/$(block)_$(corner).spef)))
$(foreach block,$(LAYOUT_BLOCKS),$(eval $(STAMPS)/$(BUILD)/$(block)/$(FINAL_STAGE_$(block)).def.md5: $(BUILD)/$(block)/$(FINAL_STAGE_$(block)).def))


# Hand-off views of each level, as source:name pairs
HANDOFF_DIR = $(BUILD)/handoff
handoff_common = $(BUILD)/$(1)/$(FINAL_STAGE_$(1)).gds:$(1).gds $(BUILD)/$(1)/$(1).lef:$(1).lef \
  $(BUILD)/$(1)/final/$(1).v:$(1).v \
  $(foreach corner,$(SPEF_CORNERS),$(BUILD)/$(1)/final/$(1)_$(corner).spef:$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(call HANDOFF_SDC_DIR,$(1))/$(1)_$(mode)_$(corner).sdc:$(1)_$(mode)_$(corner).sdc))
HANDOFF_sbe_tile = $(call handoff_common,sbe_tile) \
  $(foreach corner,$(TILE_VIEW_CORNERS),$(BUILD)/sbe_tile/sbe_tile_$(corner).lib:sbe_tile_$(corner).lib)
HANDOFF_sbe_engine = $(call handoff_common,sbe_engine) \
  $(foreach corner,$(TILE_VIEW_CORNERS),$(BUILD)/sbe_engine/sbe_engine_$(corner).lib:sbe_engine_$(corner).lib)
handoff_sources = $(foreach pair,$(HANDOFF_$(1)),$(firstword $(subst :, ,$(pair))))

.PHONY: handoff
handoff: $(foreach block,$(LAYOUT_BLOCKS),$(call handoff_sources,$(block)))
	@$(foreach block,$(LAYOUT_BLOCKS), \
	  rm -rf $(HANDOFF_DIR)/$(block) && mkdir -p $(HANDOFF_DIR)/$(block) && \
	  $(foreach pair,$(HANDOFF_$(block)),cp $(subst :, $(HANDOFF_DIR)/$(block)/,$(pair)) &&) \
	  git describe --always --dirty > $(HANDOFF_DIR)/$(block)/COMMIT && \
	  (cd $(HANDOFF_DIR)/$(block) && md5sum * > MD5SUMS) && \
	  echo "hand-off of $(block): $$(ls $(HANDOFF_DIR)/$(block) | grep -vc MD5SUMS) files in $(HANDOFF_DIR)/$(block)";)

# Each hand-off SDC in a fresh timing session from the hand-off folder and the kit
.PHONY: check-handoff
check-handoff: handoff
	@STA_RUN='$(STA_RUN)' SLOW_LIBS='$(LIBS_SS)' FAST_LIBS='$(LIBS_FF)' MACRO_LIBS='$(MACRO_LIBS)' \
	  scripts/check_handoff_sdc.sh $(HANDOFF_DIR) $(BUILD)


# Hold buffers of each finished level by the path that each serves, read at the
# fast corner, where every hold buffer's worst path lies, with the level's
# extracted wires and the functional SDC with scan_en free, as the repair saw
# them (scripts/hold_causes.py sorts them into classes)
HOLD_CAUSE_CORNER ?= fast
HOLD_CAUSE_LIBS_fast = $(LIBS_FF)
HOLD_CAUSE_LIBS_slow = $(LIBS_SS)
HOLD_CAUSE_BLOCK_LIBS_sbe_engine = $(BUILD)/sbe_tile/sbe_tile_$(HOLD_CAUSE_CORNER).lib
HOLD_CAUSE_MARGIN ?= 10

.PHONY: hold-causes
hold-causes: $(call final_files,sbe_tile) $(call final_files,sbe_engine) \
    $(BUILD)/sbe_tile/sbe_tile_$(HOLD_CAUSE_CORNER).lib
	@$(foreach block,$(LAYOUT_BLOCKS), \
	  echo "hold buffers of $(block) by cause, log in $(BUILD)/$(block)/logs/hold_causes.log" && \
	  $($(block)_ENV) CAUSE_STAGE=$(FINAL_STAGE_$(block)) CAUSE_SPEF=$(BUILD)/$(block)/final/$(block)_$(HOLD_CAUSE_CORNER).spef \
	    CAUSE_LIBS='$(HOLD_CAUSE_LIBS_$(HOLD_CAUSE_CORNER)) $(HOLD_CAUSE_BLOCK_LIBS_$(block))' CAUSE_SDC=$($(block)_SDC) \
	    CAUSE_FILE=$(BUILD)/$(block)/hold_causes.tsv $(PNR_RUN) $(FLOW_DIR)/lib/hold_causes.tcl \
	    > $(BUILD)/$(block)/logs/hold_causes.log 2>&1 || { tail -20 $(BUILD)/$(block)/logs/hold_causes.log; exit 1; } && \
	  python3 scripts/hold_causes.py $(block) $(BUILD)/$(block)/hold_causes.tsv --margin $(HOLD_CAUSE_MARGIN) \
	    --netlist $(BUILD)/$(block)/final/$(block).v > $(BUILD)/$(block)/hold_causes.txt || exit 1 && \
	  cat $(BUILD)/$(block)/hold_causes.txt &&) true


# Functional ECO of the top
# The frozen top's RTL and scripts stay as they are, so its routed database is
# built as before. The patches in eco/ apply to a copy of rtl/ and tb/ (the
# Makefile synthesizes that RTL), and stage 6_patch copies the input cones of
# the registers that each patch's .registers file lists from the new netlist
# into the finished top, places and routes them incrementally and keeps the rest.
ECO_DIR = $(BUILD)/eco
ECO_REGISTERS = $(ECO_PATCHES:.patch=.registers)

$(ECO_DIR)/cones.tcl: $(call layout_stamp,$(ECO_DIR)/synth/sbe_engine.v $(ECO_REGISTERS) scripts/eco_cones.py) \
    $(STAMPS)/layout.vars
	@mkdir -p $(@D)
	@python3 scripts/eco_cones.py $(ECO_DIR)/synth/sbe_engine.v $(addprefix --register-file ,$(ECO_REGISTERS)) \
	  --liberty $(LIBS_SS) $(MACRO_LIBS) $(sbe_engine_BLOCK_LIBS) -o $@

$(STAMPS)/$(ECO_DIR)/synth/sbe_engine.v.md5: $(ECO_DIR)/synth/sbe_engine.v
$(STAMPS)/$(ECO_DIR)/cones.tcl.md5: $(ECO_DIR)/cones.tcl
$(STAMPS)/$(BUILD)/sbe_engine/5_finish.odb.md5: $(BUILD)/sbe_engine/5_finish.odb

$(BUILD)/sbe_engine/6_patch.odb: $(call layout_stamp,$(BUILD)/sbe_engine/5_finish.odb $(ECO_DIR)/cones.tcl \
    $(FLOW_DIR)/lib/patch.tcl $(wildcard $(FLOW_DIR)/sbe_engine/route.tcl) $(sbe_engine_ROUTE_LIB)) $(STAMPS)/route.vars
	@mkdir -p $(BUILD)/sbe_engine/logs
	@echo "functional ECO of sbe_engine, log in $(BUILD)/sbe_engine/logs/6_patch.log"
	@$(sbe_engine_ROUTE_ENV) PATCH_CONES=$(ECO_DIR)/cones.tcl $(PNR_RUN) $(FLOW_DIR)/lib/patch.tcl \
	  > $(BUILD)/sbe_engine/logs/6_patch.log 2>&1 \
	  || { tail -30 $(BUILD)/sbe_engine/logs/6_patch.log; exit 1; }
	@grep -E '^(patch|router|fill|wiring|saved|elapsed)' $(BUILD)/sbe_engine/logs/6_patch.log

$(STAMPS)/$(BUILD)/sbe_engine/6_patch.odb.md5: $(BUILD)/sbe_engine/6_patch.odb
$(BUILD)/sbe_engine/6_patch.def: $(BUILD)/sbe_engine/6_patch.odb ;

$(BUILD)/sbe_engine/6_patch.gds: $(BUILD)/sbe_engine/6_patch.odb $(FLOW_DIR)/lib/stream_tech.py $(FLOW_DIR)/lib/gds_clean_stamps.py
	@python3 $(FLOW_DIR)/lib/stream_tech.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(BUILD)/sbe_engine/stream.lyt \
	  $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(sbe_engine_BLOCK_LEFS)
	@GDS_ALLOW_EMPTY='fakeram.*' $(STREAM_RUN) -rd design_name=sbe_engine \
	  -rd in_def=$(abspath $(BUILD)/sbe_engine/6_patch.def) \
	  -rd in_files="$(CELL_GDS) $(abspath $(sbe_engine_BLOCK_GDS))" -rd seal_file="" \
	  -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(BUILD)/sbe_engine/stream.lyt) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/sbe_engine/logs/6_stream.log 2>&1 \
	  || { tail -20 $(BUILD)/sbe_engine/logs/6_stream.log; rm -f $@; exit 1; }
	@$(STREAM_RUN) -rd gds_file=$(abspath $@) -r $(FLOW_DIR)/lib/gds_clean_stamps.py \
	  >> $(BUILD)/sbe_engine/logs/6_stream.log 2>&1 || { tail -20 $(BUILD)/sbe_engine/logs/6_stream.log; rm -f $@; exit 1; }
	@echo "streamed $@"

$(BUILD)/sbe_engine/6_patch.png: $(BUILD)/sbe_engine/6_patch.def $(FLOW_DIR)/lib/picture.tcl
	@$(sbe_engine_ENV) DEF=$(BUILD)/sbe_engine/6_patch.def PNG=$@ $(PICTURE_RUN) $(FLOW_DIR)/lib/picture.tcl \
	  > $(BUILD)/sbe_engine/logs/6_patch_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/sbe_engine/logs/6_patch_picture.log; exit 1; }

.PHONY: sbe_engine-patch
sbe_engine-patch: $(BUILD)/sbe_engine/6_patch.odb $(BUILD)/sbe_engine/6_patch.gds $(BUILD)/sbe_engine/6_patch.png
