# Spare cells of both levels (flow/common/spares.tcl)
#
# Each group holds the kinds that the changes made so far needed: a scan
# flop, two inverters, a buffer, two NAND2, NOR2, two AO21, AO22, XOR2 and
# MAJ, with a clock gate in every second group and a tie cell of each
# polarity. The specification derives the kinds, the count and the grid.
SPARE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export SPARES_TCL = $(SPARE_FLOW_DIR)/spares.tcl
export SPARE_KINDS = SDFHx1_ASAP7_75t_R:1 INVx1_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:1 \
  NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:1 AO21x1_ASAP7_75t_R:2 AO22x1_ASAP7_75t_R:1 \
  XOR2x2_ASAP7_75t_R:1 MAJx2_ASAP7_75t_R:1
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_GATE = ICGx2_ASAP7_75t_R
export SPARE_GATE_EVERY = 2
export SPARE_MACRO_CLEARANCE_UM = 1
