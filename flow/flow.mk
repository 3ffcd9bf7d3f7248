# Physical flow targets

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PD_DIR      ?= $(PROJECT_DIR)/build/pd
FLOW_VARIANT ?= base
NUM_CORES   ?= 8

# VERILOG_FILES and SDC_FILE given on the command line reach the flow through MAKEFLAGS
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(PD_DIR) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  OR_SEED=1

RESULTS   = $(PD_DIR)/results/ihp-sg13g2/kakamega_ifp/$(FLOW_VARIANT)
STAMPS    = $(PD_DIR)/stamps/$(FLOW_VARIANT)
FLOORPLAN = $(PD_DIR)/floorplan/$(FLOW_VARIANT)

# Inputs of each stage, hashed so that a stage reruns when content changes, not dates
SYNTH_INPUTS     = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv) $(VERILOG_FILES)) $(PROJECT_DIR)/flow/config.mk \
  $(wildcard $(PROJECT_DIR)/flow/sdc/*.sdc) $(SDC_FILE)
FLOORPLAN_INPUTS = $(wildcard $(PROJECT_DIR)/flow/floorplan/*.py) $(PROJECT_DIR)/flow/make_tracks.tcl \
  $(PROJECT_DIR)/flow/fastroute.tcl $(PROJECT_DIR)/flow/tapcell.tcl $(PROJECT_DIR)/flow/pdn.tcl \
  $(PROJECT_DIR)/flow/scan_replace.tcl $(PROJECT_DIR)/flow/pad_straps.tcl $(PROJECT_DIR)/flow/pad_ports.tcl \
  $(PROJECT_DIR)/flow/post_pdn.tcl $(PROJECT_DIR)/flow/layer_rc.tcl $(PROJECT_DIR)/flow/macro_diodes.tcl
PLACE_INPUTS     = $(PROJECT_DIR)/flow/scan_stitch.tcl $(PROJECT_DIR)/flow/output_column.tcl $(PROJECT_DIR)/flow/report_timing.tcl \
  $(PROJECT_DIR)/flow/place_repair.tcl $(PROJECT_DIR)/flow/rebuffer_chains.tcl
CTS_INPUTS       = $(PROJECT_DIR)/flow/cts.mk $(PROJECT_DIR)/flow/post_cts.tcl $(PROJECT_DIR)/flow/rebuffer_chains.tcl \
                   $(PROJECT_DIR)/flow/clock_trunk.tcl $(PROJECT_DIR)/flow/clock_balance.tcl
ROUTE_INPUTS     = $(PROJECT_DIR)/flow/route.mk $(PROJECT_DIR)/flow/grt_repair.tcl
ECO_INPUTS       = $(PROJECT_DIR)/flow/eco_extract.tcl $(PROJECT_DIR)/flow/eco.tcl $(PROJECT_DIR)/flow/eco_isolate.tcl \
                   $(PROJECT_DIR)/flow/eco.mk $(PROJECT_DIR)/flow/macro_diodes.tcl $(PROJECT_DIR)/flow/diode_rehome.tcl
TOUCHUP_INPUTS   = $(PROJECT_DIR)/flow/touchup.tcl $(PROJECT_DIR)/flow/touchup.mk $(PROJECT_DIR)/eco/route_changed.py \
                   $(PROJECT_DIR)/eco/route_changed.tcl $(PROJECT_DIR)/flow/macro_diodes.tcl
FINAL_INPUTS     = $(PROJECT_DIR)/flow/route.mk
GDS_INPUTS       = $(PROJECT_DIR)/flow/flow.mk $(PROJECT_DIR)/flow/fill.py
VIEWS_DIR        = $(PD_DIR)/views

.PHONY: synth floorplan place cts route eco touchup final gds views views-check image timing check FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
touchup: $(STAMPS)/touchup.done
final: $(STAMPS)/final.done
gds: $(STAMPS)/gds.done

# Rewrite a hash only when it differs, so that its date moves with its content
define content_hash
	@mkdir -p $(dir $@)
	@cat $(1) | sha256sum > $@.new
	@echo "$(VERILOG_FILES) $(SDC_FILE)" | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(notdir $@)"; fi
endef

$(STAMPS)/synth.hash: FORCE
	$(call content_hash,$(SYNTH_INPUTS))

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.done FORCE
	$(call content_hash,$(STAMPS)/synth.done $(FLOORPLAN_INPUTS))

$(STAMPS)/place.hash: $(STAMPS)/floorplan.done FORCE
	$(call content_hash,$(STAMPS)/floorplan.done $(PLACE_INPUTS))

$(STAMPS)/cts.hash: $(STAMPS)/place.done FORCE
	$(call content_hash,$(STAMPS)/place.done $(CTS_INPUTS))

$(STAMPS)/route.hash: $(STAMPS)/cts.done FORCE
	$(call content_hash,$(STAMPS)/cts.done $(ROUTE_INPUTS))

$(STAMPS)/eco.hash: $(STAMPS)/route.done FORCE
	$(call content_hash,$(STAMPS)/route.done $(ECO_INPUTS))

$(STAMPS)/touchup.hash: $(STAMPS)/eco.done FORCE
	$(call content_hash,$(STAMPS)/eco.done $(TOUCHUP_INPUTS))

$(STAMPS)/final.hash: $(STAMPS)/touchup.done FORCE
	$(call content_hash,$(STAMPS)/touchup.done $(FINAL_INPUTS))

$(STAMPS)/gds.hash: $(STAMPS)/final.done FORCE
	$(call content_hash,$(STAMPS)/final.done $(GDS_INPUTS))

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	openroad -python -exit -threads $(NUM_CORES) $(PROJECT_DIR)/flow/floorplan/generate.py \
	  --odb $(RESULTS)/1_synth.odb --out $(FLOORPLAN)
	$(ORFS) do-floorplan
	cp $< $@

$(STAMPS)/place.done: $(STAMPS)/place.hash
	$(ORFS) do-place
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk timing
	cp $< $@

$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	$(ORFS) do-cts
	cp $< $@

$(STAMPS)/route.done: $(STAMPS)/route.hash
	$(ORFS) do-route
	cp $< $@

# Extract the routes, then repair slew, capacitance, setup and hold on them and route the chip again
# on its global routes (ECO_REROUTE). The stage reads the router's 5_3_fillcell.odb and writes
# 5_route.odb and 5_4_eco_result.odb, with its extraction after the route (5_4_eco_<corner>.spef); it
# can run again on the same input. It fails, and leaves no 5_route.odb, when the router ends with a
# fault. Setup and hold misses in its own report after the route go to the touch-up stage.
include $(PROJECT_DIR)/flow/eco.mk
$(STAMPS)/eco.done: $(STAMPS)/eco.hash
	rm -f $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_EXTRACT_ODB=5_3_fillcell.odb ECO_EXTRACT_SPEF=5_4_eco_routed \
	  ECO_RCX_RULES=$(ECO_RCX_RULES) ECO_WIRE_CAP_SCALE="$(ECO_WIRE_CAP_SCALE)"
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_RCX_RULES=$(ECO_RCX_RULES) ECO_WIRE_CAP_SCALE="$(ECO_WIRE_CAP_SCALE)" ECO_REROUTE=$(ECO_REROUTE) \
	  ECO_OUTPUT_REGISTER=$(ECO_OUTPUT_REGISTER) ECO_ISOLATE_STAGE=$(ECO_ISOLATE_STAGE) \
	  ECO_ISOLATE_ENDPOINTS=$(ECO_ISOLATE_ENDPOINTS) ECO_ISOLATE_BUFFER=$(ECO_ISOLATE_BUFFER) \
	  ECO_ISOLATE_OFFPATH_BUFFER=$(ECO_ISOLATE_OFFPATH_BUFFER) ECO_ISOLATE_OFFPATH_SLACK=$(ECO_ISOLATE_OFFPATH_SLACK) \
	  ECO_ISOLATE_SLEW=$(ECO_ISOLATE_SLEW) ECO_WEAK_SLEW=$(ECO_WEAK_SLEW) ECO_WEAK_BUFFER=$(ECO_WEAK_BUFFER) \
	  ECO_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN)
	test -f $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco_result.odb
	cp $< $@

# Repair the setup and hold misses and the drivers too weak for their load that the ECO stage's route
# left, on its extraction (flow/touchup.tcl), route the changed nets alone with every other net's
# wiring held (eco/route_changed.py), and check the result on a fresh extraction. The stage reads the
# ECO stage's 5_4_eco_result.odb and writes 5_route.odb, so it can run again on the same input; when
# it changes nothing, 5_route.odb is that database. When the check after a pass misses, the next pass
# repairs the result on the check's extraction (TOUCHUP_PASSES passes at most).
include $(PROJECT_DIR)/flow/touchup.mk
$(STAMPS)/touchup.done: $(STAMPS)/touchup.hash
	test -f $(RESULTS)/5_4_eco_result.odb
	rm -f $(RESULTS)/5_route.odb $(RESULTS)/5_5_touchup_nets.txt $(RESULTS)/5_5_touchup_in.odb
	input=5_4_eco_result.odb; spef=5_4_eco; pass=1; \
	while true; do \
	  echo "touch-up: pass $$pass on $$input"; \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/touchup.tcl RUN_LOG_NAME_STEM=5_5_touchup_repair_$$pass \
	    TOUCHUP_STEP=repair TOUCHUP_INPUT=$$input TOUCHUP_SPEF=$$spef \
	    TOUCHUP_SLEW=$(TOUCHUP_SLEW) TOUCHUP_BUFFER=$(TOUCHUP_BUFFER) \
	    TOUCHUP_SETUP_MARGIN=$(TOUCHUP_SETUP_MARGIN) TOUCHUP_HOLD_MARGIN=$(TOUCHUP_HOLD_MARGIN) \
	    TOUCHUP_DIODE_DISTANCE=$(TOUCHUP_DIODE_DISTANCE) \
	    ECO_WIRE_CAP_SCALE="$(ECO_WIRE_CAP_SCALE)" || exit 1; \
	  if [ -s $(RESULTS)/5_5_touchup_nets.txt ]; then \
	    python3 $(PROJECT_DIR)/eco/route_changed.py $(RESULTS)/5_5_touchup_placed.odb $(RESULTS)/5_5_touchup_nets.txt \
	      $(RESULTS)/5_route.odb --threads $(NUM_CORES) --work $(PD_DIR)/touchup_route/$(FLOW_VARIANT)_$$pass \
	      --fail-on-antenna; status=$$?; round=0; \
	    while [ $$status -eq 3 ] && [ -f $(RESULTS)/5_route.odb ] && [ $$round -lt $(TOUCHUP_ANTENNA_ROUNDS) ]; do \
	      round=$$((round + 1)); echo "touch-up: pass $$pass, antenna round $$round"; \
	      $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/touchup.tcl RUN_LOG_NAME_STEM=5_5_touchup_antenna_$${pass}_$$round \
	        TOUCHUP_STEP=antenna TOUCHUP_SLEW=$(TOUCHUP_SLEW) || exit 1; \
	      python3 $(PROJECT_DIR)/eco/route_changed.py $(RESULTS)/5_5_touchup_antenna.odb \
	        $(RESULTS)/5_5_touchup_antenna_nets.txt $(RESULTS)/5_route.odb --threads $(NUM_CORES) \
	        --work $(PD_DIR)/touchup_route/$(FLOW_VARIANT)_$${pass}_antenna_$$round --fail-on-antenna; status=$$?; \
	    done; \
	    if [ $$status -ne 0 ]; then rm -f $(RESULTS)/5_route.odb; exit $$status; fi; \
	  else \
	    cp $(RESULTS)/$$input $(RESULTS)/5_route.odb; \
	  fi; \
	  if $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/touchup.tcl RUN_LOG_NAME_STEM=5_5_touchup_check_$$pass \
	       TOUCHUP_STEP=check TOUCHUP_SLEW=$(TOUCHUP_SLEW) ECO_RCX_RULES=$(ECO_RCX_RULES) \
	       ECO_WIRE_CAP_SCALE="$(ECO_WIRE_CAP_SCALE)"; then break; fi; \
	  if [ $$pass -ge $(TOUCHUP_PASSES) ]; then rm -f $(RESULTS)/5_route.odb; exit 1; fi; \
	  mv $(RESULTS)/5_route.odb $(RESULTS)/5_5_touchup_in.odb; \
	  input=5_5_touchup_in.odb; spef=5_5_touchup; pass=$$((pass + 1)); \
	done
	cp $< $@

$(STAMPS)/final.done: $(STAMPS)/final.hash
	$(ORFS) do-final
	cp $< $@

# Stream the database, then add the seal ring, the kit's metal fill and the project's Activ, poly and
# Metal1 fill in the top cell. The kit's Activ and poly fill is left out, because on this die it runs
# for hours. The seal ring cell takes its width along y and its height along x, so the die's height is
# given as the width. The die is read from the floorplan's settings when the stage runs, since in a
# clean build they are written after make has read its files.
SEAL_RING = $(RESULTS)/6_final_seal.gds
METAL_FILL = $(RESULTS)/6_final_metal.gds
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
$(STAMPS)/gds.done: $(STAMPS)/gds.hash
	$(ORFS) do-gds
	set -- $$(sed -n 's/^export DIE_AREA *= *//p' $(FLOORPLAN)/floorplan.mk); \
	test $$# -eq 4 || { echo "no DIE_AREA in $(FLOORPLAN)/floorplan.mk"; exit 1; }; \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(RESULTS)/6_final.gds -rd output=$(SEAL_RING) \
	  -rd width=$$4 -rd height=$$3
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(METAL_FILL) -rd no_activ $(SEAL_RING)
	$(KIT_KLAYOUT) -r $(PROJECT_DIR)/flow/fill.py -rd input=$(METAL_FILL) -rd output=$(RESULTS)/6_final.gds
	rm $(SEAL_RING) $(METAL_FILL)
	cp $< $@

# Write the hand-off views: GDS, abstract LEF, netlist, Liberty and SPEF at each corner, SDC of each sign-off
# mode. The folder is emptied first, so that no view of an earlier build is handed off.
VIEW_CORNERS = slow typ fast
VIEW_MODES   = func shift mbist
views: $(STAMPS)/gds.done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/kakamega_ifp.gds
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/write_views.tcl VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) \
	    RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/write_view_sdc.tcl VIEW_MODE=$$mode \
	    VIEW_SDC=$(PROJECT_DIR)/flow/sdc/$$mode.sdc VIEWS_DIR=$(VIEWS_DIR) RUN_LOG_NAME_STEM=7_views_$$mode || exit 1; \
	done

# Read every view back as a user would, on the views folder of this build
views-check:
	python3 $(PROJECT_DIR)/scripts/read_views.py --views $(VIEWS_DIR) --out $(PROJECT_DIR)/build/views_check \
	  --threads $(NUM_CORES)

# Draw the final layout for the run records
image: $(STAMPS)/final.done
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(RESULTS)/6_final.odb IMAGE_WIDTH=400 \
	  IMAGE_FILE=$(PROJECT_DIR)/runs/kakamega_ifp_layout.png \
	  openroad -threads 1 -no_splash -exit $(PROJECT_DIR)/flow/layout_image.tcl

# Report setup at the slow corner and hold at the fast one, one corner a session
timing:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_timing.tcl TIMING_CORNER=slow RUN_LOG_NAME_STEM=3_timing_slow
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_timing.tcl TIMING_CORNER=fast RUN_LOG_NAME_STEM=3_timing_fast
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_units.tcl TIMING_CORNER=slow TIMING_STAGE=3_place \
	  RUN_LOG_NAME_STEM=3_timing_units

check: $(STAMPS)/place.done
	openroad -python -exit $(PROJECT_DIR)/scripts/check_floorplan.py \
	  --odb $(RESULTS)/3_place.odb --config $(PROJECT_DIR)/flow/config.mk
