# Deliberate fault: the compact derivative's first guess of 3,146 x 1,049 um,
# which is 3,300,154 um2, over the outline goal. The floorplan must stop.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk
export DIE_AREA = 0 0 3146.00 1049.00
export CORE_AREA = 30.24 30.24 3115.76 1018.76
