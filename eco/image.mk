# Pictures and reports of release 1.2 for the run records

.PHONY: eco1-image
# Layout picture of release 1.2, with the cells that release 1.1 lacks highlighted
eco1-image: $(ECO1_STAMPS)/final.done
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(ECO1_FINAL_ODB) IMAGE_START_ODB=$(RESULTS)/6_final.odb IMAGE_WIDTH=500 \
	  IMAGE_FILE=$(PROJECT_DIR)/runs/kakamega_ifp_eco1_layout.png \
	  openroad -threads 1 -no_splash -exit $(PROJECT_DIR)/eco/eco1_image.tcl

.PHONY: eco1-clock-branches
# Insertion delay and local skew of each clock leaf that ECO 1 touched, on the slow-corner extraction
# of release 1.2's sign-off (a report for the run record; the limits are judged by the clocks check
# and make eco1-own-checks)
eco1-clock-branches:
	CLOCK_ODB=$(ECO1_FINAL_ODB) CLOCK_START_ODB=$(RESULTS)/6_final.odb \
	  CLOCK_SPEF=$(firstword $(wildcard $(ECO1_SIGNOFF_OUT)/parasitics/*slow*.spef) $(ECO1_SIGNOFF_OUT)/parasitics/slow.spef) \
	  openroad -exit -no_init -threads 1 $(PROJECT_DIR)/eco/eco1_clock_branches.tcl | tee $(ECO1_DIR)/clock_branches.log
