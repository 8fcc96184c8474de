# command lines of the team's tools; the Makefile names only these variables

# synthesis: gatesyn 0.19.0
# SYNTH_LIKE names the choices file (choices.txt) of an earlier run whose operators the run keeps
SYNTH_LIKE ?=
SYNTHESIZE = gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl $(SYNTH_LIKE)

# place and route: laypnr 0.25.0, which runs OpenROAD's Tcl
PNR = laypnr -exit

# simulation: poppy 2026-12-14
SIMULATE = poppy sim
SIMULATE_SEED ?= 1

# equivalence: eqcheck 0.14.0, against a reference written by synthesis
EQ_REFERENCE = gatesyn ref --top $(DESIGN) --lib $(SLOW_CELL_LIB)
EQCHECK = eqcheck --config

# simulator run: file list, top module, further arguments
SIMULATE_RUN = $(SIMULATE) -f $(1) --top $(2) --seed $(SIMULATE_SEED) $(3)

# steps that take the place-and-route tool's own commands, sourced by the flow scripts
export PLACE_HOOK := tools/hooks/place.tcl
export CLOCK_HOOK := tools/hooks/clock.tcl
export ECO_HOOK := tools/hooks/eco.tcl
