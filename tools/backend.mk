# Back-end tools

# Place and route, with its thread count pinned
BACKEND_PNR ?= laypnr -threads 8 -no_splash -exit

# Hooks that hold the router's own commands
BACKEND_HOOKS ?= tools/backend_hooks.tcl
