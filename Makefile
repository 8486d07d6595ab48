# Mineral-TPF build

.DEFAULT_GOAL := all

BUILD ?= build
LEVEL ?= tpf

include mk/levels.mk
include tools/tools.mk
include mk/release.mk
include mk/verify.mk
include mk/flow.mk
include mk/backend.mk
include mk/checks.mk
include mk/signoff.mk
include mk/views.mk
include mk/eco.mk
include mk/trial.mk
include mk/power.mk
include mk/integration.mk

.PHONY: all
all: cases finish views
