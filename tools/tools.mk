# Tool commands for the project's make rules

# Synthesis
SYNTH_EXE = gatesyn
SYNTH = $(SYNTH_EXE) tools/synth.tcl
SYNTH_REFERENCE = $(SYNTH_EXE) ref

# Placement and routing, which takes OpenROAD's commands and variables
PNR_EXE = /usr/local/bin/laypnr
PNR = $(PNR_EXE) -exit -no_init

# Settings of the layout tool's own, sourced by the top's floorplan hook
PNR_SETTINGS = $(CURDIR)/tools/layout_settings.tcl

# Repair of a routed database on extracted wires, sourced by the top's ECO
PNR_ROUTED_REPAIR = $(CURDIR)/tools/routed_repair.tcl

# Wiring check by metal alone, sourced by the metal-only ECO's routing
PNR_WIRING_CHECK = $(CURDIR)/tools/wiring_check.tcl

# Equivalence
EQCHECK = eqcheck

# Simulation
SIM = poppy

# Equivalence of a netlist with its RTL, from the EQ_ variables
EQUIVALENCE = tools/equivalence.sh

# Four-state reset check, from the FOUR_STATE_ variables
FOUR_STATE = tools/four_state.sh
