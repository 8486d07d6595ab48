# Levels

# tpf is the 12-lane block and tpf6 the six-lane derivative, built from the
# same RTL. Name the level on the command line (make LEVEL=tpf6 ...); each
# level builds into its own folder under $(BUILD), on its own cores, so that
# both can run side by side.
LEVELS := tpf tpf6

ifeq ($(LEVEL),tpf)
DESIGN_JSON := design.json
SETTINGS := flow/settings.tcl
PIN_CPUS ?= 0-7
FLOORPLAN_PICTURE := runs/floorplan.png
else ifeq ($(LEVEL),tpf6)
DESIGN_JSON := designs/tpf6.json
SETTINGS := flow/settings_tpf6.tcl
PIN_CPUS ?= 7-14
# Release 1.1 is built on all layers and keeps release 1.0.2's pins, their
# order and the outline: that layout is built from its commit in a folder
# of its own (and builds release 1.0's from 53d3801 on its way)
RELEASE_BASE_COMMIT := 8921e40
RELEASE_KIND := all
RELEASE_BASE_DIR := $(BUILD)/base-tpf6
BACKEND_PICTURE := runs/layout_tpf6.png
FLOORPLAN_PICTURE := runs/floorplan_tpf6.png
else
$(error LEVEL is one of $(LEVELS), not '$(LEVEL)')
endif

# The level's top RTL, which sets the lane split
TOP_RTL := rtl/$(LEVEL).sv
