# Erzurum-EVD release 2.0 layout settings: release 1.3's function in the compact outline
# Every setting of releases 1.0 to 1.3 holds unless it is set again below. Their file stays unchanged, so that their
# layouts still equal their committed digests.

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# Floorplan: 2:1 from 60% starting utilization, frozen in flow/compact/floorplan.tcl
export CORE_UTILIZATION_TARGET = 60
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/compact/floorplan.tcl

# Placement
# Spread the cells over the band's whole length. At the flow's 0.60 the trial left both ends of the band empty and
# overflowed 11,615 gcell edges of the band and middle column (run compact-1); 0.50 halved that (run compact-2).
export PLACE_DENSITY = 0.50
