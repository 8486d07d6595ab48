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
# Release 1.0.2 changes release 1.0 in metal only: that layout is built from
# its commit in a folder of its own, patched, and its one widened supply pin
# shape is the abstract's only change
RELEASE_BASE_COMMIT := 53d3801
RELEASE_KIND := metal
RELEASE_BASE_DIR := $(BUILD)/base-tpf6
RELEASE_CHANGED_SHAPES := M9:2.166,2.151,2.226,31.09:1.266,2.151,2.226,31.09
BACKEND_PICTURE := runs/layout_tpf6.png
FLOORPLAN_PICTURE := runs/floorplan_tpf6.png
else
$(error LEVEL is one of $(LEVELS), not '$(LEVEL)')
endif

# The level's top RTL, which sets the lane split
TOP_RTL := rtl/$(LEVEL).sv
