# Top-level targets. Each area keeps its rules in mk/*.mk.
SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build
NPROC ?= $(shell nproc)

.PHONY: all test engine
all: engine

include $(sort $(wildcard mk/*.mk))
