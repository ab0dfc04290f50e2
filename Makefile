FLOW_HOME ?= /opt/orfs/flow
# Every stage of the layout runs at twelve threads, since the tools repeat a result exactly only at a fixed count.
NUM_CORES = 12
FLOW_VARIANT ?= base
BUILD = $(CURDIR)/build/flow
RESULTS = $(BUILD)/results/ihp-sg13g2/bluffton/$(FLOW_VARIANT)

ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES)

.PHONY: constraints synth floorplan place cts groute route final views signoff routed-picture floorplan-check picture placed-odb ci bench model

# The flow reads a copy of the SDC in the results folder, and the SDC sources its companions from its own folder.
constraints:
	mkdir -p $(RESULTS)
	cp constraints/*.tcl $(RESULTS)/

synth: constraints
	$(ORFS) synth

floorplan: constraints
	$(ORFS) floorplan

place: constraints
	$(ORFS) 3_3_place_gp

# Scan stitching, repair and detailed placement ahead of the clock tree, then hold at the fast corner in each mode
REPAIR = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/corner_repair.tcl
HOLD_MARGIN = 0.05

cts: constraints
	$(ORFS) cts SKIP_REPORT_METRICS=1
	$(MAKE) $(RESULTS)/4_2_hold.done

$(RESULTS)/4_2_hold.done: $(RESULTS)/4_1_cts.odb
	for mode in func shift capture; do \
	  $(REPAIR) CORNERS=fast RUN_LOG_NAME_STEM=4_2_hold_$$mode REPAIR_IN=4_cts.odb REPAIR_OUT=4_cts.odb \
	    REPAIR_SDC=$(CURDIR)/constraints/$$mode.sdc REPAIR_CHECK=hold REPAIR_MARGIN=$(HOLD_MARGIN) || exit 1; \
	done
	touch $@

groute: cts
	$(ORFS) grt SKIP_REPORT_METRICS=1

# Fillers, detailed routing and antenna repair
route: groute
	$(ORFS) route SKIP_REPORT_METRICS=1

# The timing ECO on the routed database, then metal fill, extraction and the final reports, netlist and GDS
ECO = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl
EXTRACT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl

final: route
	$(MAKE) $(RESULTS)/5_4_eco.done
	$(ORFS) finish

# Slew and capacitance keep 10 % in hand for the rerouted nets, on sign-off's extraction corner. Each session times
# the database as the one before left it, extracted again, because cells that a session adds are timed there without
# wires. So a setup session follows the design session (a fanout buffer that repair_design added took a reset
# recovery path from +0.40 to -0.05 ns once routed), and the hold sessions run twice over the modes (a delay cell that
# met the hold margin of 0.06 ns in its session read +0.021 ns at sign-off). A last setup session checks what the hold
# cells did at the slow corner.
# Setup keeps 0.5 ns, above the release target of 0.45 ns. Hold keeps 0.07 ns, above the target of 0.041 ns.
ECO_SETUP_MARGIN = 0.5
ECO_HOLD_MARGIN = 0.07

$(RESULTS)/5_4_eco.done: $(RESULTS)/5_3_fillcell.odb
	$(EXTRACT) RUN_LOG_NAME_STEM=5_4_eco_extract_design
	$(ECO) CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_design REPAIR_SDC=$(CURDIR)/constraints/func.sdc \
	  REPAIR_CHECK=design REPAIR_MARGIN=10 SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	$(EXTRACT) RUN_LOG_NAME_STEM=5_4_eco_extract_setup
	$(ECO) CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_setup REPAIR_SDC=$(CURDIR)/constraints/func.sdc \
	  REPAIR_CHECK=setup SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	for round in 1 2; do \
	  for mode in func shift capture; do \
	    $(EXTRACT) RUN_LOG_NAME_STEM=5_4_eco_extract_$${mode}_$$round || exit 1; \
	    $(ECO) CORNERS=fast RUN_LOG_NAME_STEM=5_4_eco_hold_$${mode}_$$round REPAIR_SDC=$(CURDIR)/constraints/$$mode.sdc \
	      REPAIR_CHECK=hold REPAIR_MARGIN=$(ECO_HOLD_MARGIN) || exit 1; \
	  done; \
	done
	$(EXTRACT) RUN_LOG_NAME_STEM=5_4_eco_extract_last
	$(ECO) CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_setup_last REPAIR_SDC=$(CURDIR)/constraints/func.sdc \
	  REPAIR_CHECK=setup SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	touch $@

# Hand-off views: GDS, netlist, SPEF of each extraction corner, the SDC of every mode, LEF, and Liberty of each corner
VIEWS = build/views
VIEW_CORNERS = slow typ fast

views: final gds
	$(MAKE) view-files

# The views of the results as they stand, with no flow stage run again
# Each Liberty view is written in a session of its own corner, on that corner's SPEF, because with several corners
# loaded the fast view gets the slow clock-to-output delays.
view-files:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	rm -f $(RESULTS)/bluffton_chip.lef $(RESULTS)/bluffton_chip_*.lib $(RESULTS)/bluffton_chip_*.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_spef.tcl RUN_LOG_NAME_STEM=write_spef
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner || exit 1; \
	  cp $(RESULTS)/bluffton_chip_$$corner.lib $(VIEWS)/ || exit 1; \
	done
	cp $(RESULTS)/bluffton_chip_max.spef $(RESULTS)/bluffton_chip_typ.spef $(RESULTS)/bluffton_chip_min.spef $(VIEWS)/
	cp $(RESULTS)/bluffton_chip.lef $(VIEWS)/
	cp $(RESULTS)/6_final.v $(VIEWS)/bluffton_chip.v
	cp build/gds/bluffton_chip.gds $(VIEWS)/
	cp constraints/*.sdc constraints/*.tcl $(VIEWS)/
	python3 scripts/check_views.py $(VIEWS)

# Copies of the views with a renamed LEF pin and a pin missing from the fast Liberty must each fail the views check.
VIEW_FAULTS = build/views_faults

views-check-faults:
	rm -rf $(VIEW_FAULTS)
	for fault in renamed missing; do \
	  mkdir -p $(VIEW_FAULTS)/$$fault; \
	  cp $(VIEWS)/bluffton_chip.v $(VIEWS)/bluffton_chip.lef $(VIEWS)/bluffton_chip_*.lib $(VIEW_FAULTS)/$$fault/ || exit 1; \
	done
	sed -i 's/\bwest_data\[3\]/west_dat[3]/' $(VIEW_FAULTS)/renamed/bluffton_chip.lef
	sed -i '/^    pin("test_bist_fail")/,/^    }$$/d' $(VIEW_FAULTS)/missing/bluffton_chip_fast.lib
	missed=""; \
	for fault in "renamed:pin west_data[3] is renamed to west_dat[3]" "missing:pin test_bist_fail (output signal) is missing"; do \
	  name=$${fault%%:*}; \
	  python3 scripts/check_views.py $(VIEW_FAULTS)/$$name > $(VIEW_FAULTS)/$$name.txt; status=$$?; \
	  cat $(VIEW_FAULTS)/$$name.txt; \
	  test $$status -eq 1 && grep -qF "$${fault#*:}" $(VIEW_FAULTS)/$$name.txt || missed="$$missed $$name"; \
	done; \
	test -z "$$missed" || { echo "Faults not caught:$$missed"; exit 1; }

# doc/pad_map.rst from the routed database as it stands
pad-map:
	openroad -no_init -no_splash -exit -threads 1 -python scripts/pad_map.py $(RESULTS)/6_final.odb doc/pad_map.rst

.PHONY: view-files views-check-faults pad-map

# runs/routed.png from the hand-off GDS
routed-picture: gds
	$(PYTHON_EXE) scripts/layout_picture.py build/gds/bluffton_chip.gds runs/routed.png

# Sign-off in every variant, and the own checks
signoff: final gds
	bash scripts/signoff.sh

# doc/power.rst and its drop maps from the last sign-off. A mode without power or IR figures fails the target;
# POWER_DOC_FLAGS=--allow-missing lists it as not measured instead.
SIGNOFF_OUT = build/signoff

power-doc:
	python3 scripts/ir_report.py $(SIGNOFF_OUT)/bluffton-func $(SIGNOFF_OUT)/bluffton-shift \
	  $(SIGNOFF_OUT)/bluffton-bist $(POWER_DOC_FLAGS)

# doc/port_slack.rst, the slack of the link and tester ports, from the last functional sign-off
port-doc:
	python3 scripts/port_slack.py $(SIGNOFF_OUT)/bluffton-func

.PHONY: power-doc port-doc

# doc/spare_cells.rst from the final database, and doc/decap_cells.rst from it, the kit's transistor models and the
# functional sign-off's clock power
spare-table:
	openroad -no_init -no_splash -exit -threads 1 -python scripts/spare_table.py $(RESULTS)/6_final.odb doc/spare_cells.rst

decap-doc:
	mkdir -p build/decap
	cd build/decap && PDK=ihp-sg13g2 SPICE_USERINIT_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice \
	  ngspice -b $(CURDIR)/scripts/decap_cap.sp > decap_cap.log
	openroad -no_init -no_splash -exit -threads 1 -python scripts/decap_report.py $(RESULTS)/6_final.odb \
	  $(SIGNOFF_OUT)/bluffton-func/report.json build/decap/decap_cap.log doc/decap_cells.rst

.PHONY: spare-table decap-doc

# The kit's antenna deck without diode credit, on the hand-off GDS
antenna-strict:
	scripts/antenna_strict.sh build/gds/bluffton_chip.gds build/decks/antenna

.PHONY: antenna-strict

floorplan-check: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

# The proof behind the test-mode false path from spi_cs_n, and the same proof with test_mode low, which must fail
spi-reset-proof:
	FLOW_HOME=$(FLOW_HOME) scripts/spi_reset_proof.sh $(RESULTS)/6_final.v

spi-reset-proof-faults:
	FLOW_HOME=$(FLOW_HOME) scripts/spi_reset_proof.sh $(RESULTS)/6_final.v 0; test $$? -eq 1 || { echo "Fault not caught: test_mode low"; exit 1; }

.PHONY: spi-reset-proof spi-reset-proof-faults

# Hold-buffer share, quadrant trees and scan balance of the routed design, or of the stage that CHECK_ODB names
layout-check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_layout.tcl RUN_LOG_NAME_STEM=layout_check NUM_CORES=4

# Each fault planted in the loaded database must fail its row of the layout check.
layout-check-faults:
	missed=""; \
	for fault in hold_share tree_skew tree_lost sram_clock flop_clock chain_skip chain_cut chain_balance group_share; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_layout_faults.tcl RUN_LOG_NAME_STEM=layout_fault_$$fault \
	    CHECK_FAULT=$$fault NUM_CORES=4 || missed="$$missed $$fault"; \
	done; \
	test -z "$$missed" || { echo "Faults not caught:$$missed"; exit 1; }

.PHONY: layout-check layout-check-faults

placed-odb:
	@echo $(RESULTS)/3_3_place_gp.odb

# The legalized placement, after the SRAM interface cells have moved into the channels
picture: cts
	PICTURE_DB=$(RESULTS)/3_place.odb PICTURE_PNG=$(CURDIR)/runs/placed.png \
	  openroad -no_splash -exit -python flow/picture.py

# Any other flow target, such as orfs-clean_floorplan to restart from the floorplan
orfs-%:
	$(ORFS) $*

# Checks of every landing
ci:
	bash scripts/ci.sh

# Bench on the RTL through the sign-off command
bench:
	signoff run signoff/bluffton.toml --only lock,design,bench --out build/signoff_bench

# Protocol models, outside CI
model:
	$(MAKE) -C model

# tb/sram_macro_model.sv beside the kit's SRAM model, built as the sign-off command builds the bench. Both models
# define the same module, so the own model is compiled from a copy with the module renamed.
SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_KIT_FILES = $(SRAM_KIT)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(SRAM_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_COMPARE = build/sram_compare
SRAM_COMPARE_SEED = 1
# Words and read registers start random where the four-state kit model starts at X
SRAM_COMPARE_RUN = +verilator+seed+1 +verilator+rand+reset+2

sram-compare:
	test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	for file in $(SRAM_KIT_FILES); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	rm -rf $(SRAM_COMPARE)
	mkdir -p $(SRAM_COMPARE)
	sed 's/^module RM_IHPSG13_1P_512x32_c2_bm_bist\b/module own_sram_model/' tb/sram_macro_model.sv > $(SRAM_COMPARE)/own_sram_model.sv
	grep -q '^module own_sram_model\b' $(SRAM_COMPARE)/own_sram_model.sv || { echo "tb/sram_macro_model.sv: module not renamed"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique -j 2 --Mdir $(SRAM_COMPARE)/obj --top-module sram_compare_tb -o sram_compare \
	  tb/bluffton_model.sv $(SRAM_COMPARE)/own_sram_model.sv $(SRAM_KIT_FILES) tb/sram_compare_tb.sv \
	  > $(SRAM_COMPARE)/build.log 2>&1 || { tail -20 $(SRAM_COMPARE)/build.log; exit 1; }
	$(SRAM_COMPARE)/obj/sram_compare $(SRAM_COMPARE_RUN) +seed=$(SRAM_COMPARE_SEED) > $(SRAM_COMPARE)/run.log 2>&1; \
	  status=$$?; cat $(SRAM_COMPARE)/run.log; \
	  test $$status -eq 0 && grep -v '^- ' $(SRAM_COMPARE)/run.log | tail -1 | grep -qx 'SRAM COMPARE PASS'

# The same comparison with bit 13 of the own model's reads stuck at 1 must fail with A_DOUT mismatches.
sram-compare-faults: sram-compare
	$(SRAM_COMPARE)/obj/sram_compare $(SRAM_COMPARE_RUN) +seed=$(SRAM_COMPARE_SEED) +stuck_bit=13 \
	  > $(SRAM_COMPARE)/stuck.log 2>&1; \
	  status=$$?; cat $(SRAM_COMPARE)/stuck.log; \
	  test $$status -ne 0 && grep -q '^MISMATCH ' $(SRAM_COMPARE)/stuck.log && ! grep -q 'SRAM COMPARE PASS' $(SRAM_COMPARE)/stuck.log \
	  || { echo "Fault not caught: stuck bit 13"; exit 1; }

.PHONY: sram-compare sram-compare-faults

# Seal ring and density fill on the routed GDS, then its density figures
.PHONY: gds
gds: $(RESULTS)/6_final.gds
	python3 scripts/gds_finish.py $< build/gds/bluffton_chip.gds
	python3 scripts/gds_density.py build/gds/bluffton_chip.gds --report build/gds/bluffton_chip.density.txt
