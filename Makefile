# cyllene_pcon build: simulation, synthesis, layout and sign-off
SHELL := /bin/bash
BUILD ?= build
TOP := cyllene_pcon
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all
all: place

include $(sort $(wildcard mk/*.mk))
-include tools/tools.mk
