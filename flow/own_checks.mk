# Own checks beside sign-off

OWN_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN_VARIANT ?= base
OWN_RESULTS ?= $(OWN_ROOT)/build/pd/results/ihp-sg13g2/kakamega_ifp/$(OWN_VARIANT)
OWN_OUT     ?= $(OWN_ROOT)/build/own_checks
OWN_THREADS ?= 3
OWN_RUN     ?=
OWN_MAPS    ?= $(OWN_ROOT)/runs

# The final database by default; CLOCK_ODB may name 4_cts.odb or 5_route.odb before it exists
FINAL_ODB   ?= $(OWN_RESULTS)/6_final.odb
FINAL_GDS   ?= $(OWN_RESULTS)/6_final.gds
CLOCK_ODB   ?= $(FINAL_ODB)
SIGNOFF_OUT ?= $(OWN_ROOT)/build/signoff/full

# The sign-off extraction belongs to the final database, so an earlier one gets estimated parasitics
CLOCK_SPEF  ?= $(if $(filter $(FINAL_ODB),$(CLOCK_ODB)),$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef)

.PHONY: own-checks scan-shift reset-x clock-tree utilization ir-clock link-capture netlist-cases weak-drivers \
  antenna-strict tm2-wide-space layout-check-samples

own-checks: scan-shift reset-x clock-tree utilization ir-clock link-capture netlist-cases weak-drivers \
  antenna-strict tm2-wide-space

# Shift through the four chains of the final netlist
scan-shift:
	openroad -python -exit $(OWN_ROOT)/scripts/scan_shift.py --odb $(FINAL_ODB) \
	  --out $(OWN_OUT)/scan_shift --threads $(OWN_THREADS)

# The extra bench cases, which sign-off runs on the RTL alone, on the final netlist
NETLIST_CASES ?= $(shell sed -n 's/^plusargs = \["+test=\([a-z_]*\)"\]$$/\1/p' $(OWN_ROOT)/signoff/kakamega_ifp.toml)

netlist-cases:
	openroad -python -exit $(OWN_ROOT)/scripts/netlist_cases.py --odb $(FINAL_ODB) \
	  --out $(OWN_OUT)/netlist_cases --threads $(OWN_THREADS) --tests $(NETLIST_CASES)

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

# Static drop at the clock cells and fringe timestamp flops, from the sign-off IR run, then the drop
# map of each rail to OWN_MAPS, drawn also when the check fails; OWN_RUN names the run in the titles
ir-clock:
	status=0; \
	openroad -python -exit $(OWN_ROOT)/scripts/ir_clock.py --odb $(FINAL_ODB) --ir $(SIGNOFF_OUT)/ir || status=1; \
	openroad -python -exit $(OWN_ROOT)/scripts/ir_map.py --odb $(FINAL_ODB) --ir $(SIGNOFF_OUT)/ir \
	  --out $(OWN_MAPS) --work $(OWN_OUT)/ir_map $(if $(OWN_RUN),--run $(OWN_RUN)) || status=1; \
	exit $$status

# Setup and hold of the link capture paths in the shift mode with scan_en low, slow and fast corners
link-capture:
	status=0; \
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  LINK_ODB=$(FINAL_ODB) LINK_CORNER=$${corner%%:*} LINK_SPEF=$(SIGNOFF_OUT)/parasitics/$${corner#*:}.spef \
	    openroad -exit -no_init -threads $(OWN_THREADS) $(OWN_ROOT)/scripts/link_capture.tcl || status=1; \
	done; \
	exit $$status

# Every signal net's slew at the slow corner on the sign-off extraction, held to a tenth of the clock
# period: drivers too weak for their load
weak-drivers:
	WEAK_ODB=$(FINAL_ODB) WEAK_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  openroad -exit -no_init -threads $(OWN_THREADS) $(OWN_ROOT)/scripts/weak_drivers.tcl

# Antenna ratios on the final GDS with the metal and gates inside the SRAMs, a driver or diode counted
# only from the metal that joins it (about half an hour or more)
antenna-strict:
	python3 $(OWN_ROOT)/scripts/antenna_strict.py --gds $(FINAL_GDS) --odb $(FINAL_ODB) \
	  --out $(OWN_OUT)/antenna_strict --threads $(OWN_THREADS)

# TopMetal2 space beside a line wider than 5 um (the kit's recommended TM2.bR) on the final GDS
tm2-wide-space:
	python3 $(OWN_ROOT)/scripts/tm2_wide_space.py --gds $(FINAL_GDS) --out $(OWN_OUT)/tm2_wide_space \
	  --threads $(OWN_THREADS)

# The two layout checks above on small layouts made to fail and to pass (tests/drc_samples.py)
SAMPLES = $(OWN_OUT)/samples
layout-check-samples:
	python3 $(OWN_ROOT)/tests/drc_samples.py --out $(SAMPLES)/gds
	python3 $(OWN_ROOT)/scripts/antenna_strict.py --gds $(SAMPLES)/gds/antenna_bad.gds --out $(SAMPLES)/antenna_bad \
	  --threads 1 > $(SAMPLES)/antenna_bad.out; test $$? -eq 1
	grep -qx "antenna-strict: Ant.b_Metal2 at (1.00, 0.50): ratio 503.0" $(SAMPLES)/antenna_bad.out
	python3 $(OWN_ROOT)/scripts/antenna_strict.py --gds $(SAMPLES)/gds/antenna_good.gds --out $(SAMPLES)/antenna_good --threads 1
	python3 $(OWN_ROOT)/scripts/antenna_strict.py --gds $(SAMPLES)/gds/antenna_diode.gds --out $(SAMPLES)/antenna_diode --threads 1
	python3 $(OWN_ROOT)/scripts/tm2_wide_space.py --gds $(SAMPLES)/gds/tm2_bad.gds --out $(SAMPLES)/tm2_bad \
	  --threads 1 > $(SAMPLES)/tm2_bad.out; test $$? -eq 1
	grep -qx "tm2-wide-space: TM2.bR at (50.00, 12.00)" $(SAMPLES)/tm2_bad.out
	python3 $(OWN_ROOT)/scripts/tm2_wide_space.py --gds $(SAMPLES)/gds/tm2_good.gds --out $(SAMPLES)/tm2_good --threads 1
	@echo "layout-check-samples: both checks fail on their bad layouts and pass on the good ones"
