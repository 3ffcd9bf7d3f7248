# Own checks beside sign-off

OWN_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN_VARIANT ?= base
OWN_RESULTS ?= $(OWN_ROOT)/build/pd/results/ihp-sg13g2/kakamega_ifp/$(OWN_VARIANT)
OWN_OUT     ?= $(OWN_ROOT)/build/own_checks
OWN_THREADS ?= 3

# The final database by default; CLOCK_ODB may name 4_cts.odb or 5_route.odb before it exists
FINAL_ODB   ?= $(OWN_RESULTS)/6_final.odb
CLOCK_ODB   ?= $(FINAL_ODB)
SIGNOFF_OUT ?= $(OWN_ROOT)/build/signoff/full

# The sign-off extraction belongs to the final database, so an earlier one gets estimated parasitics
CLOCK_SPEF  ?= $(if $(filter $(FINAL_ODB),$(CLOCK_ODB)),$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef)

.PHONY: own-checks scan-shift reset-x clock-tree utilization ir-clock link-capture

own-checks: scan-shift reset-x clock-tree utilization ir-clock link-capture

# Shift through the four chains of the final netlist
scan-shift:
	openroad -python -exit $(OWN_ROOT)/scripts/scan_shift.py --odb $(FINAL_ODB) \
	  --out $(OWN_OUT)/scan_shift --threads $(OWN_THREADS)

# Control outputs known after reset, RTL in four states
reset-x:
	python3 $(OWN_ROOT)/scripts/reset_x.py --out $(OWN_OUT)/reset_x

# Cells without fill, and macros, over the core
utilization:
	openroad -python -exit $(OWN_ROOT)/scripts/utilization.py --odb $(FINAL_ODB)

# Insertion delay from the clk pad and skew at the slow corner, on the sign-off extraction when there is one
clock-tree:
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) \
	  openroad -exit -no_init -threads $(OWN_THREADS) $(OWN_ROOT)/scripts/clock_tree.tcl

# Static drop at the clock cells and fringe timestamp flops, from the sign-off IR run; the maps go to runs/
ir-clock:
	openroad -python -exit $(OWN_ROOT)/scripts/ir_clock.py --odb $(FINAL_ODB) --ir $(SIGNOFF_OUT)/ir \
	  --maps $(OWN_ROOT)/runs

# Setup and hold of the link capture paths in the shift mode with scan_en low, slow and fast corners
link-capture:
	status=0; \
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  LINK_ODB=$(FINAL_ODB) LINK_CORNER=$${corner%%:*} LINK_SPEF=$(SIGNOFF_OUT)/parasitics/$${corner#*:}.spef \
	    openroad -exit -no_init -threads $(OWN_THREADS) $(OWN_ROOT)/scripts/link_capture.tcl || status=1; \
	done; \
	exit $$status
