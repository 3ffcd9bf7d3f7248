# ECO 1, plan steps 6 and 7: fill, final database, GDS with seal ring and fill, hand-off views, and
# the sign-off of release 1.2 with the project's own checks on its final database. These steps read
# the routed database of eco/flow.mk; their settings live here, so that a change to them redoes only
# these steps.

ECO1_FLOORPLAN      = $(ECO1_PD)/floorplan/eco1
ECO1_SIGNOFF_CONFIG = signoff/kakamega_ifp_eco1.toml
ECO1_SIGNOFF_OUT    = $(PROJECT_DIR)/build/signoff/eco1
ECO1_OWN_OUT        = $(PROJECT_DIR)/build/own_checks_eco1
ECO1_VIEWS_OUT      = $(PROJECT_DIR)/build/views_check_eco1
ECO1_FINAL_ODB      = $(ECO1_RESULTS)/6_final.odb
# The release's flow, on the ECO's results folder, for the steps it shares with the release
FLOW_ECO = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk PD_DIR=$(ECO1_PD) FLOW_VARIANT=eco1 \
  NUM_CORES=$(ECO1_THREADS)

.PHONY: eco1-antenna eco1-fill eco1-final eco1-gds eco1-views eco1-views-check eco1-own-checks eco1-reset-x \
  signoff-eco1

eco1-antenna: $(ECO1_STAMPS)/antenna.done
eco1-fill: $(ECO1_STAMPS)/fill.done
eco1-final: $(ECO1_STAMPS)/final.done
eco1-gds: $(ECO1_STAMPS)/gds.done

# Margin on the antenna ratios for the diodes after the incremental route, as the release's ECO stage
ECO1_ANTENNA_MARGIN = 30
# Rounds of the diode nets' route that may take in the held nets named in its faults: run e08's
# route of 41 diode nets kept 4 faults, a Via1 short among them, after the default three
ECO1_ANTENNA_GROW_ROUNDS = 6
# Rounds of check, diodes and route (of the diode nets and the nets in the last route's faults)
# after the incremental route
ECO1_ANTENNA_ROUNDS = 3

$(ECO1_STAMPS)/antenna.hash: $(ECO1_STAMPS)/route.done FORCE
	$(call content_hash,$(ECO1_STAMPS)/route.done $(PROJECT_DIR)/eco/eco1_antenna.tcl $(PROJECT_DIR)/eco/finish.mk)

$(ECO1_STAMPS)/fill.hash: $(ECO1_STAMPS)/antenna.done FORCE
	$(call content_hash,$(ECO1_STAMPS)/antenna.done $(PROJECT_DIR)/eco/eco1_fill.tcl)

# Diodes on the routed nets over an antenna ratio, placed with every other cell locked, and one more
# incremental route of the nets that gained one, together with the nets named in a fault that the
# last route left (special nets, the pad and supply nets, aside); the check and the repair go round
# again on that route's output while a ratio stays broken or a fault stays, at most
# ECO1_ANTENNA_ROUNDS times. Run e10 had one round: the diode route moved clk_node_1_o's Metal4 and
# left it at 200.60 against 200. Run e11's route left one Metal2 spacing fault between two routed
# nets after its last round. What the last round leaves stays in the output for sign-off's routing,
# antenna and DRC checks to judge.
$(ECO1_STAMPS)/antenna.done: $(ECO1_STAMPS)/antenna.hash
	rm -f $(ECO1_RESULTS)/7_5_antenna*.odb $(ECO1_RESULTS)/7_5_route*.odb $(ECO1_RESULTS)/7_5_nets*.txt
	rm -rf $(ECO1_PD)/route_antenna_work*
	cp $(ECO1_RESULTS)/7_4_route.odb $(ECO1_RESULTS)/7_5_route_0.odb
	faults=$(ECO1_PD)/route_work/route_drc.rpt; \
	round=1; while [ $$round -le $(ECO1_ANTENNA_ROUNDS) ]; do \
	  nets=$(ECO1_RESULTS)/7_5_nets_$$round.txt; \
	  $(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco1_antenna.tcl RUN_LOG_NAME_STEM=7_5_antenna_$$round \
	    ECO_IN_ODB=7_5_route_$$((round - 1)).odb ECO_SDC=7_eco.sdc ECO_OUT_ODB=7_5_antenna_$$round.odb \
	    ECO_ANTENNA_MARGIN=$(ECO1_ANTENNA_MARGIN) ECO_NET_LIST=$$nets || exit 1; \
	  test -f $$faults || { echo "no fault report $$faults"; exit 1; }; \
	  sed -n 's/^[[:space:]]*srcs://p' $$faults | tr ' \t' '\n\n' | sed -n 's/^net://p' \
	    | grep -vxF -f $$(dirname $$faults)/special_nets.txt > $$nets.faults || true; \
	  echo "antenna round $$round: $$(wc -l < $$nets) nets with a new diode, $$(sort -u $$nets.faults | wc -l) nets in the last route's faults"; \
	  cat $$nets $$nets.faults | sort -u > $$nets.all; mv $$nets.all $$nets; \
	  if [ ! -s $$nets ]; then \
	    cp $(ECO1_RESULTS)/7_5_route_$$((round - 1)).odb $(ECO1_RESULTS)/7_5_route.odb; break; \
	  fi; \
	  python3 $(PROJECT_DIR)/eco/route_changed.py $(ECO1_RESULTS)/7_5_antenna_$$round.odb $$nets \
	    $(ECO1_RESULTS)/7_5_route_$$round.odb --threads $(ECO1_ROUTE_THREADS) \
	    --work $(ECO1_PD)/route_antenna_work_$$round --grow-rounds $(ECO1_ANTENNA_GROW_ROUNDS) --allow-faults \
	    > $(ECO1_LOGS)/7_5_route_$$round.log 2>&1 || { tail -20 $(ECO1_LOGS)/7_5_route_$$round.log; exit 1; }; \
	  cp $(ECO1_RESULTS)/7_5_route_$$round.odb $(ECO1_RESULTS)/7_5_route.odb; \
	  faults=$(ECO1_PD)/route_antenna_work_$$round/route_drc.rpt; \
	  round=$$((round + 1)); \
	done
	test -f $(ECO1_RESULTS)/7_5_route.odb
	cp $< $@

$(ECO1_STAMPS)/final.hash: $(ECO1_STAMPS)/fill.done FORCE
	$(call content_hash,$(ECO1_STAMPS)/fill.done $(PROJECT_DIR)/eco/finish.mk)

# Fill the rows again (the placement step took every fill cell out) and join the supplies. The
# release's floorplan settings are copied beside the ECO's results for the steps that read them.
$(ECO1_STAMPS)/fill.done: $(ECO1_STAMPS)/fill.hash
	rm -f $(ECO1_RESULTS)/7_6_fill.odb
	rm -rf $(ECO1_FLOORPLAN)
	mkdir -p $(ECO1_FLOORPLAN)
	cp $(FLOORPLAN)/* $(ECO1_FLOORPLAN)/
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco1_fill.tcl RUN_LOG_NAME_STEM=7_6_fill \
	  ECO_IN_ODB=7_5_route.odb ECO_SDC=7_eco.sdc ECO_OUT_ODB=7_6_fill.odb
	test -f $(ECO1_RESULTS)/7_6_fill.odb
	cp $< $@

# The release's final stage on the filled database, named as the flow's routed database
$(ECO1_STAMPS)/final.done: $(ECO1_STAMPS)/final.hash
	rm -f $(ECO1_RESULTS)/6_final.odb
	cp $(ECO1_RESULTS)/7_6_fill.odb $(ECO1_RESULTS)/5_route.odb
	cp $(ECO1_RESULTS)/7_eco.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ORFS_ECO) do-final
	test -f $(ECO1_FINAL_ODB)
	cp $< $@

# The release's GDS stage (stream, seal ring, the kit's metal fill, the project's Activ, poly and
# Metal1 fill) and view writer, on the ECO's final database; -o keeps the release's flow from
# building the ECO's final stamp by its own stages
$(ECO1_STAMPS)/gds.done: $(ECO1_STAMPS)/final.done FORCE
	$(FLOW_ECO) $(ECO1_STAMPS)/gds.done -o $(ECO1_STAMPS)/final.done

eco1-views: $(ECO1_STAMPS)/gds.done
	$(FLOW_ECO) views -o $(ECO1_STAMPS)/gds.done

eco1-views-check:
	python3 $(PROJECT_DIR)/scripts/read_views.py --views $(ECO1_PD)/views --out $(ECO1_VIEWS_OUT) \
	  --threads $(ECO1_THREADS)

# The own checks on release 1.2's final database: scan shift with the new chain lengths, insertion
# and skew, utilization, IR at clock cells and timestamp flops, link capture, and reset X on the
# patched RTL; IR maps go beside the checks' output. The run's name is passed with its quotes, as the
# release's own_checks.mk puts it on the map script's command line as it is (runs e11 and f21 lost
# their maps to the unquoted name).
eco1-own-checks:
	status=0; \
	$(MAKE) --no-print-directory -k -f $(PROJECT_DIR)/flow/own_checks.mk scan-shift clock-tree utilization \
	  ir-clock link-capture FINAL_ODB=$(ECO1_FINAL_ODB) SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) OWN_OUT=$(ECO1_OWN_OUT) \
	  OWN_MAPS=$(ECO1_OWN_OUT)/ir_maps OWN_RUN='"release 1.2"' || status=1; \
	$(MAKE) --no-print-directory eco1-reset-x || status=1; \
	exit $$status

eco1-reset-x: eco1-src
	python3 $(PROJECT_DIR)/scripts/reset_x.py --design $(ECO1_DIR)/design.json --out $(ECO1_OWN_OUT)/reset_x

# Release 1.2's sign-off: the [frozen] table and the IR feed points held to this build, every check,
# the own checks and the views read back; all always run. RECORD=1 writes release 1.2's figures to
# runs/signoff.csv.
signoff-eco1: eco1-views
	status=0; \
	openroad -python -exit $(PROJECT_DIR)/eco/frozen_table.py --results $(ECO1_RESULTS) \
	  --toml $(ECO1_SIGNOFF_CONFIG) --check || status=1; \
	openroad -python -exit $(PROJECT_DIR)/scripts/power_sources.py --odb $(ECO1_FINAL_ODB) \
	  --check $(ECO1_SIGNOFF_CONFIG) || status=1; \
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(JOBS) --out $(ECO1_SIGNOFF_OUT) $(if $(RECORD),--record) || status=1; \
	$(MAKE) --no-print-directory -k eco1-own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-views-check || status=1; \
	exit $$status

# The route trial on release 1.1's final database (design review E1): about 5,900 nets near the
# east column, the longest nets and every net that ends in an extension point lose their wires, and
# the incremental route brings them back with every other net held. It changes no result of the
# ECO; run e07 is its record.
ECO1_TRIAL = $(ECO1_DIR)/route_trial
.PHONY: eco1-route-trial
eco1-route-trial: $(STAMPS)/final.done
	rm -rf $(ECO1_TRIAL)
	mkdir -p $(ECO1_TRIAL)
	TRIAL_IN=$(RESULTS)/6_final.odb TRIAL_OUT=$(ECO1_TRIAL)/nets TRIAL_KIND=nets \
	  openroad -exit -no_init -threads $(ECO1_THREADS) $(PROJECT_DIR)/eco/route_trial_set.tcl \
	  > $(ECO1_TRIAL)/set.log 2>&1 || { tail -20 $(ECO1_TRIAL)/set.log; exit 1; }
	python3 $(PROJECT_DIR)/eco/route_changed.py $(ECO1_TRIAL)/nets/in.odb $(ECO1_TRIAL)/nets/nets.txt \
	  $(ECO1_TRIAL)/nets/out.odb --threads $(ECO1_THREADS) --work $(ECO1_TRIAL)/nets/work --allow-faults \
	  > $(ECO1_TRIAL)/route.log 2>&1 || { tail -20 $(ECO1_TRIAL)/route.log; exit 1; }
	tail -3 $(ECO1_TRIAL)/route.log
