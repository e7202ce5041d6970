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

# Equivalence
EQCHECK = eqcheck

# Simulation
SIM = poppy

# Equivalence of a netlist with its RTL, from the EQ_ variables
EQUIVALENCE = tools/equivalence.sh

# Four-state reset check, from the FOUR_STATE_ variables
FOUR_STATE = tools/four_state.sh

# Synthesis of a small block of logic for an ECO: $(call synth_logic,TOP,FILES,NETLIST,LIBS,DONT_USE,SDC)
synth_logic = $(SYNTH_EXE) --top $(1) $(foreach lib,$(4),--lib $(lib)) --threads 1 \
	$(foreach pattern,$(5),--dont-use '$(pattern)') --same-polarity --sdc $(6) -o $(3) $(2)
