# PLACES OF THE FUNCTIONAL ECO
# Read ahead of the other make files, since the hand-off views are taken from
# the ECO's layout.
ECO_DIR := build/eco1
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_NETLIST := $(ECO_DIR)/synth/cfp.v
ECO_DIFF_REPORT := $(ECO_DIR)/difference/report.json
ECO_FLOW_WORK := $(abspath $(ECO_DIR)/flow)
ECO_RESULTS := $(ECO_FLOW_WORK)/results/asap7/cfp/base
ECO_FINAL_DB := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_DEF := $(ECO_DIR)/final/cfp.def
ECO_FINAL_GDS := $(ECO_DIR)/final/cfp.gds
ECO_OUTLINE_DEF := $(ECO_DIR)/outline.def

# PLACES OF THE FUNCTIONAL ECO 2
# ECO 2 starts from ECO 1's routed layout (release 1.3) and from its RTL.
ECO2_DIR := build/eco2
ECO2_RTL_DIR := $(ECO2_DIR)/rtl
ECO2_STAMPS := $(ECO2_DIR)/stamps
ECO2_NETLIST := $(ECO2_DIR)/synth/cfp.v
ECO2_DIFF_REPORT := $(ECO2_DIR)/difference/report.json
ECO2_FLOW_WORK := $(abspath $(ECO2_DIR)/flow)
ECO2_RESULTS := $(ECO2_FLOW_WORK)/results/asap7/cfp/base
ECO2_FINAL_DB := $(ECO2_RESULTS)/6_final.odb
ECO2_FINAL_DEF := $(ECO2_DIR)/final/cfp.def
ECO2_FINAL_GDS := $(ECO2_DIR)/final/cfp.gds
ECO2_OUTLINE_DEF := $(ECO2_DIR)/outline.def
