# laypnr runs every OpenROAD step of the flow, and the flow's own sessions
export OPENROAD_EXE := $(shell command -v laypnr)
PNR_SESSION = $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES)

# triage of the worst paths after placement
export TIMING_TRIAGE_TCL = $(PROJECT_DIR)/tools/pnr_triage.tcl
