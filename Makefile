FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base
BUILD = $(CURDIR)/build/flow
RESULTS = $(BUILD)/results/ihp-sg13g2/bluffton/$(FLOW_VARIANT)

ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES)

.PHONY: constraints synth floorplan place cts groute floorplan-check picture placed-odb ci bench model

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

# Scan stitching, repair and detailed placement ahead of the clock tree
cts: constraints
	$(ORFS) cts SKIP_REPORT_METRICS=1

groute: constraints
	$(ORFS) grt SKIP_REPORT_METRICS=1

floorplan-check: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

placed-odb:
	@echo $(RESULTS)/3_3_place_gp.odb

picture: place
	PICTURE_DB=$(RESULTS)/3_3_place_gp.odb PICTURE_PNG=$(CURDIR)/runs/placed.png \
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
