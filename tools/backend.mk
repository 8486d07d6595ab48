# Back-end tools

# Place and route, eight threads on the cores that PINNED names
BACKEND_PNR ?= $(PINNED) laypnr -threads 8 -no_splash -exit

# Hooks that hold the router's own commands
BACKEND_HOOKS ?= tools/backend_hooks.tcl
