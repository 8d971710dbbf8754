# SBE engine build: synthesis, layout, simulation and sign-off

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL = help

BUILD = build
STAMPS = $(BUILD)/md5

include tools/tools.mk
include flow/setup.mk
-include flow/flow.mk

# Sources, in the order of design.json
json_get = $(shell python3 -c 'import json, sys; v = eval("d" + sys.argv[2], {"d": json.load(open(sys.argv[1]))}); print(" ".join(v) if isinstance(v, list) else v)' $(1) '$(2)')
ENGINE_RTL := $(call json_get,design.json,["files"])
TILE_RTL := $(call json_get,designs/sbe_tile.json,["files"])
BENCH_FILES := $(call json_get,design.json,["bench"]["files"])
BENCH_INC := $(call json_get,design.json,["bench"]["inc"])
BENCH_TOP := $(call json_get,design.json,["bench"]["top"])

# Slow view of the hardened tile, written by the layout
TILE_LIB_SLOW = $(BUILD)/sbe_tile/sbe_tile_slow.lib

.PHONY: help
help:
	@echo "Every target takes THREADS=n (8 by default)."
	@echo "synth-tile synth-engine synth      synthesis of each level (the top's reads the finished tile's view)"
	@echo "eq-tile eq-engine eq-tile-placed   equivalence of each netlist, and of the placed tile, with the RTL"
	@echo "sim TEST=name [SEED=n]             one bench run"
	@echo "bench                              every bench run of design.json"
	@echo "BLOCK-floorplan BLOCK-place BLOCK-cts BLOCK-route BLOCK-eco BLOCK-finish"
	@echo "                                   layout stages of BLOCK, sbe_tile or sbe_engine"
	@echo "BLOCK-check-floorplan              floorplan and scan targets of a placed level"
	@echo "sbe_engine-check-floorplan-finished  the same for the finished top"
	@echo "sbe_tile-abstract sbe_tile-views   the finished tile's LEF and its slow, typical and fast Liberty"
	@echo "check-targets                      SLVT share, routed size, tile utilization, ring hops"
	@echo "scan-shift reset-x                 scan shift through every chain, four-state reset run"
	@echo "frame-count                        the loader's Gray frame count through its wrap"
	@echo "flat-timing                        flat timing of the hierarchy"
	@echo "handoff check-handoff              hand-off views of both levels, each SDC in a fresh timing session"
	@echo "pictures                           doc/images from the finished levels"
	@echo "check-memory-list print-memory-lists  no withdrawn macro in libraries or netlists; the lists"
	@echo "mutant-proofs [MUTANTS=names]      surviving mutants against their unit, from reset (slow)"
	@echo "flow-cells                         cells that the layout added, by kind, after a sign-off run"
	@echo "signoff-validate                   reads both sign-off configurations"
	@echo "signoff-early-tile signoff-early-engine  sign-off's constraint checks on the placed tile, the top's netlist"
	@echo "signoff-tile signoff-engine        the sign-off command on one finished level"
	@echo "eco-sources synth-eco              the RTL and bench with eco/*.patch applied, and its synthesis"
	@echo "sbe_engine-patch                   the functional ECO on the finished top (stage 6_patch)"
	@echo "signoff-engine-eco reset-x-eco     the sign-off command and the four-state run on the ECO"
	@echo "grade-timing [GRADE_PERIOD_PS=1000]  sign-off's timing of both finished levels at another core period"
	@echo "signoff                            both levels to GDS, the command on each, own checks, hand-off"
	@echo "ci                                 what CI runs"


# Content stamps
# A stage depends on the stamps of its inputs, which change only when a file's
# content or a setting's text changes, so edits that keep the content redo nothing.
stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/%.vars: FORCE
	@mkdir -p $(@D)
	@echo '$(strip $(VARS_$*))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:


# Synthesis
VARS_synth = $(LIBS_SS) $(MACRO_LIBS) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(DONT_USE_CELLS)

synth_env = SYNTH_LIBS='$(LIBS_SS)' MACRO_LIBS='$(MACRO_LIBS)' \
  SYNTH_LEFS='$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  THREADS=$(THREADS)

$(BUILD)/sbe_tile/synth/sbe_tile.v: $(call stamp,tools/synth.tcl designs/sbe_tile.json $(TILE_RTL) \
    constraints/sbe_tile/func.sdc constraints/core_period.tcl) $(STAMPS)/synth.vars
	@mkdir -p $(@D)
	@echo "synthesis of sbe_tile, log in $(@D)/sbe_tile.log"
	@$(synth_env) $(SYNTH_RUN) sbe_tile designs/sbe_tile.json 2>&1 | tee $(@D)/sbe_tile.log

# The top takes the tile as a black box, with its timing once the layout has written it
$(BUILD)/sbe_engine/synth/sbe_engine.v: $(call stamp,tools/synth.tcl design.json $(ENGINE_RTL) \
    constraints/sbe_engine/func.sdc constraints/core_period.tcl $(wildcard $(TILE_LIB_SLOW))) $(STAMPS)/synth.vars
	@mkdir -p $(@D)
	@echo "synthesis of sbe_engine, log in $(@D)/sbe_engine.log"
	@$(synth_env) BLOCK_LIBS='$(TILE_LIB_SLOW)' $(SYNTH_RUN) sbe_engine design.json sbe_tile 2>&1 \
	  | tee $(@D)/sbe_engine.log

.PHONY: synth synth-tile synth-engine
synth-tile: $(BUILD)/sbe_tile/synth/sbe_tile.v
synth-engine: $(BUILD)/sbe_engine/synth/sbe_engine.v
synth: synth-tile synth-engine


# Functional ECO sources
# Each patch in eco/ applies to a copy of rtl/ and tb/, in the order of its
# name; design.json is rewritten to that copy, and the copy is synthesized for
# the ECO stage and its sign-off (flow/flow.mk).
# ECO_DIR and ECO_PATCHES are set with the layout rules.
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh))
ECO_RTL = $(addprefix $(ECO_DIR)/src/,$(ENGINE_RTL))

$(ECO_DIR)/src/patched: $(call stamp,$(ECO_PATCHES) $(ECO_COPIED))
	@rm -rf $(ECO_DIR)/src
	@mkdir -p $(ECO_DIR)/src
	@cp -r rtl tb $(ECO_DIR)/src/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_DIR)/src -p1 --no-backup-if-mismatch --forward --batch -s < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(ECO_DIR)/design.json: design.json $(ECO_DIR)/src/patched
	@python3 -c 'import json, sys; d = json.load(open("design.json")); s = sys.argv[1] + "/"; \
	  moved = lambda p: s + p if p.split("/")[0] in ("rtl", "tb") else p; \
	  d["files"] = [moved(f) for f in d["files"]]; \
	  d["bench"]["files"] = [moved(f) for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [moved(f) for f in d["bench"]["inc"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_DIR)/src $@

$(ECO_DIR)/synth/sbe_engine.v: $(call stamp,tools/synth.tcl $(ECO_DIR)/design.json \
    constraints/sbe_engine/func.sdc constraints/core_period.tcl $(wildcard $(TILE_LIB_SLOW))) \
    $(ECO_DIR)/src/patched $(STAMPS)/synth.vars
	@mkdir -p $(@D)
	@echo "synthesis of the patched sbe_engine, log in $(@D)/sbe_engine.log"
	@$(synth_env) BLOCK_LIBS='$(TILE_LIB_SLOW)' SYNTH_OUT=$(@D) $(SYNTH_RUN) sbe_engine $(ECO_DIR)/design.json sbe_tile \
	  2>&1 | tee $(@D)/sbe_engine.log > /dev/null

$(STAMPS)/$(ECO_DIR)/design.json.md5: $(ECO_DIR)/design.json

.PHONY: eco-sources synth-eco
eco-sources: $(ECO_DIR)/design.json
synth-eco: $(ECO_DIR)/synth/sbe_engine.v


# Equivalence of each netlist with its RTL, run in the real build folder
.PHONY: eq-tile eq-engine
eq-tile: $(BUILD)/sbe_tile/synth/sbe_tile.v
	cd $$(realpath $(BUILD)/sbe_tile) && $(EQ_RUN) synth/sbe_tile.eq.yaml

eq-engine: $(BUILD)/sbe_engine/synth/sbe_engine.v
	cd $$(realpath $(BUILD)/sbe_engine) && $(EQ_RUN) synth/sbe_engine.eq.yaml

# The placed tile, scan stitched, against the RTL
.PHONY: eq-tile-placed
eq-tile-placed: $(BUILD)/sbe_tile/2_place.odb
	$(EQ_LAYOUT_RUN) sbe_tile designs/sbe_tile.json 2_place

# Surviving mutants against their unit, from reset (tests/mutants/mutants.txt).
# Slow, so not part of CI: each proof may take MUTANT_BUDGET_S seconds.
.PHONY: mutant-proofs mutant-proofs-tile mutant-proofs-engine
mutant-proofs-tile:
	$(MUTANT_PROOF_RUN) tile $(MUTANTS)

mutant-proofs-engine:
	$(MUTANT_PROOF_RUN) engine $(MUTANTS)

mutant-proofs: mutant-proofs-tile mutant-proofs-engine


# Simulation
# The bench uses the kit's clock gate model and the macro models; plusargs come
# from design.json, with the core period added last as sign-off does.
SIM_DIR = $(BUILD)/sim
SEED ?= 1
TEST ?= workload
# The bench runs the core clock at the period that design.json gives, as sign-off does
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

$(SIM_DIR)/files.f: $(call stamp,design.json)
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix -I ,$(BENCH_INC)) tb/cells/ICGx1_ASAP7_75t_L.v $(ENGINE_RTL) $(BENCH_FILES) > $@

.PHONY: sim bench
sim: $(SIM_DIR)/files.f
	$(SIM_RUN) -f $< --top $(BENCH_TOP) --seed $(SEED) +test=$(TEST) +period_ns=$(BENCH_PERIOD_NS) 2>&1 \
	  | tee $(SIM_DIR)/$(TEST).log
	@grep -q '^BENCH PASS' $(SIM_DIR)/$(TEST).log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$(TEST).log

bench: $(SIM_DIR)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  | { status=0; \
	    while read -r args; do \
	      name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	      echo "bench run $$name"; \
	      $(SIM_RUN) -f $< --top $(BENCH_TOP) --seed $(SEED) $$args +period_ns=$(BENCH_PERIOD_NS) 2>&1 \
	        | tee $(SIM_DIR)/$$name.log; \
	      grep -q '^BENCH PASS' $(SIM_DIR)/$$name.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.log \
	        || { echo "bench run $$name: FAIL"; status=1; }; \
	    done; \
	    exit $$status; }


# Own checks
# Scan shift through every chain of the finished netlists, and the four-state
# reset run of the RTL. The top's chains run through the tile's finished netlist.
SCAN_SHIFT_RUN = CELL_LIBS='$(LIBS_SS)' THREADS=$(THREADS) tools/scan_shift.sh
RESET_X_FILES = tb/cells/ICGx1_ASAP7_75t_L.v $(ENGINE_RTL) tb/macros/fakeram_256x64.sv \
  tb/macros/fakeram7_64x28.sv tb/reset_x_tb.sv

.PHONY: scan-shift scan-shift-tile scan-shift-engine reset-x reset-x-eco frame-count pictures
scan-shift-tile: $(BUILD)/sbe_tile/5_finish.odb
	@$(SCAN_SHIFT_RUN) sbe_tile

scan-shift-engine: $(BUILD)/sbe_tile/5_finish.odb $(BUILD)/sbe_engine/$(FINAL_STAGE_sbe_engine).odb
	@SCAN_STAGE_sbe_engine=$(FINAL_STAGE_sbe_engine) $(SCAN_SHIFT_RUN) sbe_engine

scan-shift: scan-shift-tile scan-shift-engine

reset-x:
	@THREADS=$(THREADS) tools/reset_x.sh $(BUILD)/reset_x $(RESET_X_FILES)

# The same run on the RTL of the functional ECO
reset-x-eco: $(ECO_DIR)/src/patched
	@THREADS=$(THREADS) tools/reset_x.sh $(BUILD)/reset_x_eco tb/cells/ICGx1_ASAP7_75t_L.v $(ECO_RTL) \
	  tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x28.sv tb/reset_x_tb.sv

# Pictures in doc/images, scaled down from the finished levels
pictures: $(BUILD)/sbe_tile/5_finish.png $(BUILD)/sbe_engine/$(FINAL_STAGE_sbe_engine).png
	convert $(BUILD)/sbe_tile/5_finish.png -resize 500x doc/images/sbe_tile_finish.png
	convert $(BUILD)/sbe_engine/$(FINAL_STAGE_sbe_engine).png -resize 1000x doc/images/sbe_engine_finish.png

# The loader's Gray frame count, through its wrap, as the fabric samples it
FRAME_COUNT_FILES = tb/cells/ICGx1_ASAP7_75t_L.v rtl/sbe_pkg.sv rtl/sbe_clock_gate.sv rtl/sbe_loader.sv \
  tb/frame_count_tb.sv

# FRAMES read back to back across core resets, on a synchronizer model whose
# first stage takes each changed bit one edge late at random
FRAMES_RESET_FILES = tb/cells/ICGx1_ASAP7_75t_L.v tb/sbe_sync_late.sv $(filter-out rtl/sbe_sync.sv,$(ENGINE_RTL)) \
  tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x28.sv tb/frames_reset_tb.sv

frame-count:
	@status=0; \
	THREADS=$(THREADS) tools/frame_count.sh $(BUILD)/frame_count frame_count_tb 'FRAME COUNT PASS' \
	  $(FRAME_COUNT_FILES) || status=1; \
	THREADS=$(THREADS) tools/frame_count.sh $(BUILD)/frames_reset frames_reset_tb 'FRAMES RESET PASS' \
	  $(FRAMES_RESET_FILES) || status=1; \
	exit $$status

# SLVT share, the routed tile's utilization and the ring hops, on each finished level
CHECK_TARGETS_ENV = TECH_LEF='$(TECH_LEF)' SC_LEFS='$(SC_LEFS)' MACRO_LEFS='$(MACRO_LEFS)'

.PHONY: check-targets check-targets-tile check-targets-engine
check-targets-tile: $(BUILD)/sbe_tile/5_finish.odb
	@rm -f $(BUILD)/sbe_tile/size.txt
	@$(CHECK_TARGETS_ENV) BLOCK=sbe_tile DEF=$(BUILD)/sbe_tile/5_finish.def SIZE_OUT=$(BUILD)/sbe_tile/size.txt \
	  $(CHECK_RUN) scripts/check_targets.tcl 2>&1 | grep -E '^(ok|MISS|check_)'

# The block's size counts the routed tile eight times
check-targets-engine: $(BUILD)/sbe_engine/$(FINAL_STAGE_sbe_engine).odb check-targets-tile
	@$(CHECK_TARGETS_ENV) BLOCK=sbe_engine DEF=$(BUILD)/sbe_engine/$(FINAL_STAGE_sbe_engine).def \
	  TILE_SIZE=$(BUILD)/sbe_tile/size.txt \
	  BLOCK_LEFS=$(BUILD)/sbe_tile/sbe_tile.lef $(CHECK_RUN) scripts/check_targets.tcl 2>&1 \
	  | grep -E '^(ok|MISS|check_)'

check-targets: check-targets-engine


# Memory list
.PHONY: check-memory-list print-memory-lists
check-memory-list:
	scripts/check_memory_list.sh

# Needs the routed netlists and sign-off's report of each level
.PHONY: flow-cells
flow-cells:
	python3 scripts/flow_cells.py $(BUILD) sbe_tile
	python3 scripts/flow_cells.py $(BUILD) sbe_engine

print-memory-lists:
	@echo "MACRO_LEFS $(MACRO_LEFS)"
	@echo "MACRO_LIBS $(MACRO_LIBS)"
	@echo "LIBS_SS $(LIBS_SS)"
	@echo "LIBS_TT $(LIBS_TT)"
	@echo "LIBS_FF $(LIBS_FF)"


# Sign-off
# The early runs judge constraints before routing: the tile on its placement when
# the layout rules are present, the top on its netlist.
ifneq ($(wildcard flow/flow.mk),)
EARLY_TILE = $(BUILD)/sbe_tile/2_place.def
else
EARLY_TILE = $(BUILD)/sbe_tile/synth/sbe_tile.v
endif
EARLY_ENGINE = $(BUILD)/sbe_engine/synth/sbe_engine.v

.PHONY: signoff-validate signoff-early-tile signoff-early-engine signoff-tile signoff-engine signoff-engine-eco signoff
signoff-validate:
	$(SIGNOFF) validate signoff/sbe_tile.toml
	$(SIGNOFF) validate signoff/sbe_engine.toml

signoff-early-tile: $(EARLY_TILE)
	$(SIGNOFF) run signoff/sbe_tile.toml --early $< -j $(THREADS)

signoff-early-engine: $(EARLY_ENGINE)
	$(SIGNOFF) run signoff/sbe_engine.toml --early $< -j $(THREADS)

# SIGNOFF_FLAGS=--record writes the figures of a whole run to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-tile: $(BUILD)/sbe_tile/5_finish.gds
	$(SIGNOFF) run signoff/sbe_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The top's level check needs the tile's own run on the same GDS and RTL
signoff-engine: $(BUILD)/sbe_engine/5_finish.gds sbe_tile-views
	$(SIGNOFF) run signoff/sbe_engine.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The functional ECO of the top, against the frozen top's finished layout
signoff-engine-eco: $(BUILD)/sbe_engine/6_patch.gds $(ECO_DIR)/synth/sbe_engine.v $(ECO_DIR)/design.json \
    $(BUILD)/sbe_engine/5_finish.def sbe_tile-views
	$(SIGNOFF) run signoff/sbe_engine_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Timing of the finished layout of both levels at another speed grade, from the
# same files with the core period set for the run; the goals, which hold the
# layout to the signed-off period, are left out. Each level writes its own folder.
GRADE_PERIOD_PS ?= 1000
GRADE_DIR = $(BUILD)/grade-$(GRADE_PERIOD_PS)

.PHONY: grade-timing
grade-timing: $(BUILD)/sbe_tile/5_finish.gds $(BUILD)/sbe_engine/5_finish.gds sbe_tile-views
	@status=0; \
	for block in sbe_tile sbe_engine; do \
	  CORE_PERIOD_PS=$(GRADE_PERIOD_PS) $(SIGNOFF) run signoff/$$block.toml --only timing \
	    --out $(GRADE_DIR)/$$block -j $(THREADS) > $(GRADE_DIR)-$$block.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR)|^ +fail|^figures|^SIGNOFF' $(GRADE_DIR)-$$block.log; \
	  grep -q "period_ns=$$(awk 'BEGIN { printf "%g", $(GRADE_PERIOD_PS) / 1000 }') " $(GRADE_DIR)-$$block.log \
	    || { echo "$$block: the run did not time the layout at $(GRADE_PERIOD_PS) ps"; status=1; }; \
	  grep -q '^SIGNOFF PARTIAL' $(GRADE_DIR)-$$block.log || status=1; \
	done; \
	exit $$status

# Every level from the sources to GDS, the command on each, then the project's
# own checks and the hand-off views; a failure of one does not hide the others
signoff:
	@status=0; \
	for target in signoff-tile signoff-engine $(if $(ECO_PATCHES),signoff-engine-eco) scan-shift reset-x \
	    $(if $(ECO_PATCHES),reset-x-eco) frame-count check-targets sbe_engine-check-floorplan-finished flat-timing \
	    check-memory-list check-handoff; do \
	  $(MAKE) $$target || { echo "$$target: FAIL"; status=1; }; \
	done; \
	for block in $(LAYOUT_BLOCKS); do \
	  echo "hand-off MD5SUMS of $$block"; \
	  if [ -f $(HANDOFF_DIR)/$$block/MD5SUMS ]; then cat $(HANDOFF_DIR)/$$block/MD5SUMS; \
	  else echo "no MD5SUMS for $$block"; status=1; fi; \
	done; \
	exit $$status


# CI
.PHONY: ci tools-present
ci:
	scripts/ci.sh

tools-present:
	@$(TOOLS_PRESENT)
