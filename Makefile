# PTU build

SHELL := /bin/bash
BUILD ?= build

.PHONY: all
all: place

include $(sort $(wildcard mk/*.mk))
