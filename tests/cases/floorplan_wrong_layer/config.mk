# Slice settings routed above Metal5

CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(CASE_DIR)/../../../flow/htr_slice/config.mk

# Route signals on TopMetal1, which the slice's limits reserve for its grid
export MAX_ROUTING_LAYER = TopMetal1
