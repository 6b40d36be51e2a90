# ============================================================================
# Makefile : Limavady-AGE build, checks and hand-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
THREADS     ?= 4

.PHONY: all
all: place

# tool bindings, then project rules
include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))
