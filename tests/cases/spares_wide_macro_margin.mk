# Deliberate fault: a spare margin of 350 um around the macros, which leaves
# no point among the link registers of port 0. Placement must stop.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk
export SPARE_MACRO_MARGIN = 350
