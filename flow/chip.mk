# the stitched chip, from the placed database to GDS (FLOW_VARIANT=scan)
CHIP_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(CHIP_DIR)config.mk
include $(CHIP_DIR)cts.mk
include $(CHIP_DIR)route.mk
