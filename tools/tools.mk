# Tool commands for the flow

# Synthesis: gatesyn with the project's script
GATESYN ?= gatesyn
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# Layout stages: laypnr runs each flow/*.tcl script and exits
LAYPNR ?= laypnr
RUN_STAGE = $(LAYPNR) -exit

# Sign-off
SIGNOFF ?= signoff

# Timing on the hand-off views: OpenSTA runs each script and exits
STA ?= sta
TIME_VIEWS = $(STA) -no_init -no_splash -threads $(THREADS) -exit

# Python for the stack derivation, stamps and checks
PYTHON ?= python3

# Threads for one job; the machine is shared
THREADS ?= 8

# The installed ASAP7 platform
KIT ?= /opt/orfs/flow/platforms/asap7
LIB_DIR ?= $(KIT)/lib/NLDM

# Equivalence of a placed netlist with the RTL
PROVE_EQUIVALENCE = tools/eqcheck.sh

# Summary lines of each tool's log, echoed after its stage
# The synthesis notes give the cell count and estimated slack (FLOW-040),
# the constraints read (FLOW-042) and the self-check (PROOF-001).
SYNTH_SUMMARY = grep -E "FLOW-040|FLOW-042|PROOF-001"
# The layout tool's timing reports and the router's violation count and wire length
STA_SUMMARY = grep -E "^worst|^tns"
ROUTE_SUMMARY = grep -E "Number of violations|Total wire length ="
