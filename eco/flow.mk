# ECO 1 on release 1.1's final database

ECO1_PD      = $(PROJECT_DIR)/build/eco1/pd
ECO1_RESULTS = $(ECO1_PD)/results/ihp-sg13g2/kakamega_ifp/eco1
ECO1_LOGS    = $(ECO1_PD)/logs/ihp-sg13g2/kakamega_ifp/eco1
ECO1_STAMPS  = $(ECO1_PD)/stamps/eco1
ECO1_VIEWS   = $(ECO1_PD)/views
ECO1_NETLIST = $(PROJECT_DIR)/build/eco1/synth/1_2_yosys.v
ECO1_THREADS ?= 4
LIBERTY_TYP = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The release's flow on the ECO's results folder. The floorplan's settings are the release's.
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ECO1_PD) FLOW_VARIANT=eco1 \
  NUM_CORES=$(ECO1_THREADS) OR_SEED=1 FLOORPLAN_DIR=$(FLOORPLAN)

# Settings of the new nets' buffering: the flow's margins, and wires cut near the length that
# repair_design gives as the least delay on this kit (1,506 um)
ECO1_SLEW_MARGIN = 20
ECO1_CAP_MARGIN  = 40
ECO1_MAX_WIRE    = 1500
# Setup margin of the repair of the new paths on placement estimates, in ns: run e10's worst path
# lost 0.663 ns from this estimate to the routed extraction
ECO1_SETUP_MARGIN = 0.8
# The setup repair's cap on inserted buffers, in percent of the design's cells (0.1% is about 75)
ECO1_REPAIR_BUFFER_PERCENT = 0.1
# Buffers the ECO's buffering does not use (run e10's slow select trees were of buf_1)
ECO1_DONT_USE_BUFFERS = sg13g2_buf_1
# New flops take a free sink of a leaf net within this distance, in um
ECO1_LEAF_REACH  = 40
# A start register on the clock of the new flops (the ungated core clock); only its leaves take them
ECO1_CLOCK_REFERENCE = u_core.u_link_tx.status_write_sel
# Rounds of pulling the new cells toward their nets before legalizing, and the largest net that pulls
ECO1_RELAX_ROUNDS   = 60
ECO1_RELAX_MAX_PINS = 64

.PHONY: eco1-synth eco1-cone eco1-place eco1-buffer

eco1-synth: $(ECO1_STAMPS)/synth.done
eco1-cone: $(ECO1_STAMPS)/cone.done
eco1-place: $(ECO1_STAMPS)/place.done
eco1-buffer: $(ECO1_STAMPS)/buffer.done

# Synthesize the patched copy with the release's settings
$(ECO1_STAMPS)/synth.done: $(PROJECT_DIR)/build/eco1/src/.done FORCE
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk synth PD_DIR=$(ECO1_PD) FLOW_VARIANT=eco1 \
	  NUM_CORES=$(ECO1_THREADS) VERILOG_FILES="$(sort $(wildcard $(PROJECT_DIR)/build/eco1/src/rtl/*.sv))"
	test -f $@

$(ECO1_STAMPS)/cone.hash: $(ECO1_STAMPS)/synth.done $(STAMPS)/final.done FORCE
	$(call content_hash,$(ECO1_STAMPS)/synth.done $(STAMPS)/final.done $(PROJECT_DIR)/eco/cone_copy.py)

$(ECO1_STAMPS)/place.hash: $(ECO1_STAMPS)/cone.done FORCE
	$(call content_hash,$(ECO1_STAMPS)/cone.done $(PROJECT_DIR)/eco/eco1_place.tcl $(PROJECT_DIR)/eco/flow.mk)

$(ECO1_STAMPS)/buffer.hash: $(ECO1_STAMPS)/place.done FORCE
	$(call content_hash,$(ECO1_STAMPS)/place.done $(PROJECT_DIR)/eco/eco1_buffer.tcl $(PROJECT_DIR)/eco/flow.mk)

# Copy the changed registers' fan-in cones from the patched netlist into release 1.1's final
# database, sweep the gates that drive nothing any more, and write the netlist with the registers
# named as in the database (files.synth of the ECO's sign-off)
$(ECO1_STAMPS)/cone.done: $(ECO1_STAMPS)/cone.hash
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(dir $(ECO1_NETLIST))
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/7_eco.sdc
	openroad -python -exit $(PROJECT_DIR)/eco/cone_copy.py --odb $(RESULTS)/6_final.odb \
	  --netlist $(ECO1_RESULTS)/1_2_yosys.v --netlist-out $(ECO1_NETLIST) --liberty $(LIBERTY_TYP) \
	  --out $(ECO1_RESULTS)/7_1_cone.odb --report $(ECO1_RESULTS)/7_1_cone.json 2>&1 | tee $(ECO1_LOGS)/7_1_cone.log
	test -f $(ECO1_RESULTS)/7_1_cone.odb
	cp $< $@

# Place the new cells among the locked start cells, clock them at leaf level, stitch them into
# chain 3 and move the strip boundaries east
$(ECO1_STAMPS)/place.done: $(ECO1_STAMPS)/place.hash
	rm -f $(ECO1_RESULTS)/7_2_place.odb
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco1_place.tcl RUN_LOG_NAME_STEM=7_2_place \
	  ECO_IN_ODB=7_1_cone.odb ECO_SDC=7_eco.sdc ECO_START_ODB=$(RESULTS)/6_final.odb \
	  ECO_OUT_ODB=7_2_place.odb ECO_LEAF_REACH=$(ECO1_LEAF_REACH) ECO_CLOCK_REFERENCE=$(ECO1_CLOCK_REFERENCE) \
	  ECO_RELAX_ROUNDS=$(ECO1_RELAX_ROUNDS) ECO_RELAX_MAX_PINS=$(ECO1_RELAX_MAX_PINS)
	test -f $(ECO1_RESULTS)/7_2_place.odb
	cp $< $@

# Buffer the new and changed nets on placement estimates, in a session of their own
$(ECO1_STAMPS)/buffer.done: $(ECO1_STAMPS)/buffer.hash
	rm -f $(ECO1_RESULTS)/7_3_buffer.odb
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco1_buffer.tcl RUN_LOG_NAME_STEM=7_3_buffer \
	  ECO_IN_ODB=7_2_place.odb ECO_SDC=7_eco.sdc ECO_START_ODB=$(RESULTS)/6_final.odb \
	  ECO_OUT_ODB=7_3_buffer.odb ECO_SLEW_MARGIN=$(ECO1_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO1_CAP_MARGIN) \
	  ECO_MAX_WIRE=$(ECO1_MAX_WIRE) ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO_NET_LIST=$(ECO1_RESULTS)/7_3_nets.txt \
	  ECO_REPAIR_BUFFER_PERCENT=$(ECO1_REPAIR_BUFFER_PERCENT) ECO_DONT_USE_BUFFERS="$(ECO1_DONT_USE_BUFFERS)"
	test -f $(ECO1_RESULTS)/7_3_buffer.odb
	cp $< $@

# Threads of the incremental route, pinned so that the route repeats
ECO1_ROUTE_THREADS ?= 8

.PHONY: eco1-route
eco1-route: $(ECO1_STAMPS)/route.done

$(ECO1_STAMPS)/route.hash: $(ECO1_STAMPS)/buffer.done FORCE
	$(call content_hash,$(ECO1_STAMPS)/buffer.done $(PROJECT_DIR)/eco/route_changed.py $(PROJECT_DIR)/eco/route_changed.tcl $(PROJECT_DIR)/flow/fastroute.tcl)

# Route the listed nets again, globally and in detail, with every other net's wiring held (design
# review E1); held nets that the router's faults name join the list, within the goal of 8,000 nets;
# faults the last round leaves stay in the output for sign-off's routing and DRC checks to judge
$(ECO1_STAMPS)/route.done: $(ECO1_STAMPS)/route.hash
	rm -f $(ECO1_RESULTS)/7_4_route.odb
	python3 $(PROJECT_DIR)/eco/route_changed.py $(ECO1_RESULTS)/7_3_buffer.odb $(ECO1_RESULTS)/7_3_nets.txt \
	  $(ECO1_RESULTS)/7_4_route.odb --sdc $(ECO1_RESULTS)/7_eco.sdc --threads $(ECO1_ROUTE_THREADS) \
	  --work $(ECO1_PD)/route_work --allow-faults > $(ECO1_LOGS)/7_4_route.log 2>&1 || { tail -20 $(ECO1_LOGS)/7_4_route.log; exit 1; }
	test -f $(ECO1_RESULTS)/7_4_route.odb
	cp $< $@
