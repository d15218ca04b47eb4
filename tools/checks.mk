# Tool commands for the project's own checks (tests/checks.mk)

ifndef PNR_CMD
include tools/tools.mk
endif

# Layout sessions of the checks run on four threads, beside the flow's own runs
CHECK_THREADS ?= 4
CHECK_PNR_RUN = $(PNR_CMD) -no_splash -threads $(CHECK_THREADS) -exit

# Scan shift simulation of the stitched netlists
CHECK_SIM = tools/scan_sim.sh

# Extraction for the layer RC fit, by the open extractor that the sign-off runs
CHECK_EXTRACT_RUN = openroad -no_splash -threads $(CHECK_THREADS) -exit
