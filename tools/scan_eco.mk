# commands of the scan ECO of release 1.2, included by the top Makefile after tools.mk

# the stage runs one session at a time on THREADS threads, so that a rerun repeats exactly; the hook holds the
# layout tool's own repair and wiring commands
SCAN_ECO_LAYOUT_CMD = $(LAYOUT_CMD)
SCAN_ECO_REPAIR_HOOK = tools/scan_eco_repair.tcl
