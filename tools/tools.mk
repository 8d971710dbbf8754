# Tool commands, included by the Makefile ahead of flow/setup.mk

THREADS ?= 8

# Commands
SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -threads $(THREADS) -exit
SIM_RUN = poppy sim
EQ_RUN = eqcheck --config
SIGNOFF = signoff

# Equivalence of a layout stage's netlist with the RTL
EQ_LAYOUT_RUN = SYNTH_LIBS='$(LIBS_SS)' MACRO_LIBS='$(MACRO_LIBS)' THREADS=$(THREADS) tools/eq_layout.sh

# The four project tools must be on the path
TOOLS_PRESENT = for tool in gatesyn laypnr poppy eqcheck; do \
  command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
  done; echo "tools present"

# Steps that only the place-and-route tool has, sourced by the layout stages
HOOK_DIR = tools/hooks

# Sequential equivalence of a unit with its mutants, from reset
MUTANT_PROOF_RUN = SYNTH_LIBS='$(LIBS_SS)' MACRO_LIBS='$(MACRO_LIBS)' THREADS=$(THREADS) tools/mutant_proof.sh
