# Physical flow targets

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PD_DIR      ?= $(PROJECT_DIR)/build/pd
FLOW_VARIANT ?= base
NUM_CORES   ?= 6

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
  $(PROJECT_DIR)/flow/scan_replace.tcl $(PROJECT_DIR)/flow/pad_straps.tcl
PLACE_INPUTS     = $(PROJECT_DIR)/flow/scan_stitch.tcl $(PROJECT_DIR)/flow/output_column.tcl $(PROJECT_DIR)/flow/report_timing.tcl

.PHONY: synth floorplan place timing check FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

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

# Report setup at the slow corner and hold at the fast one, one corner a session
timing:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_timing.tcl TIMING_CORNER=slow RUN_LOG_NAME_STEM=3_timing_slow
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_timing.tcl TIMING_CORNER=fast RUN_LOG_NAME_STEM=3_timing_fast

check: $(STAMPS)/place.done
	openroad -python -exit $(PROJECT_DIR)/scripts/check_floorplan.py \
	  --odb $(RESULTS)/3_place.odb --config $(PROJECT_DIR)/flow/config.mk
