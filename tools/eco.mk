# commands of the functional ECO, included by the top Makefile after tools.mk

# the RTL patch is applied with GNU patch, without questions and without backup files; the layout stage runs one
# session at a time on THREADS threads, so that a rerun repeats exactly
ECO_PATCH_CMD = patch --batch --forward --no-backup-if-mismatch
ECO_LAYOUT_CMD = $(LAYOUT_CMD)
ECO_NETLIST_HOOK = tools/eco_netlist.tcl

export ECO_NETLIST_HOOK
