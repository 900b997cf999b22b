# Caliente-RSE build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/rse.toml
SIGNOFF_OUT := build/signoff

.PHONY: test ci ci-function ci-place ci-early ci-floorplan ci-sram-clocks test-branch bench design model signoff signoff-layout signoff-views signoff-measure signoff-run picture depth12

# Landing checks
test ci:
	scripts/ci.sh

include flow/flow.mk
include mk/measure.mk
include mk/views.mk

# design.json follows the RTL and bench folders
design:
	python3 scripts/design_json.py

# Function checks on the RTL
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(SIGNOFF_OUT)/bench

# Flow through global placement, with its own checks
ci-place: global_place

ci-early: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(RSE_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

ci-floorplan: check_floorplan

# SRAM clock paths on the synthesized netlist
ci-sram-clocks: synth
	$(MAKE) measure-sram-clocks MEASURE_DB= MEASURE_NETLIST=$(RSE_RESULTS)/1_synth.v

# Branch gate stops and wakes, and the lane skew that bonding measures
# after idle, on the RTL
test-branch:
	python3 tests/branch_gates/branch_gates.py --work $(BUILD_DIR)/tests/branch_gates

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# Full sign-off: the flow to GDS and the ECO on the routed database, then
# the hand-off views, the project's own measurements and the sign-off
# command side by side, each run even when another fails. The depth-12
# coverage reads only the RTL, so it runs beside the flow from the start.
# The flow itself runs one stage at a time.
# Each of the last three prints its output when it ends. The sign-off run
# writes its figures to runs/signoff.csv.
signoff:
	$(MAKE) -k -j 2 signoff-layout depth12

signoff-layout:
	$(MAKE) -j1 eco
	$(MAKE) -k -j 3 --output-sync=target signoff-views signoff-measure signoff-run

signoff-views:
	$(MAKE) -k views views-check

signoff-measure:
	$(MAKE) -k measure

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --record -j 6 --out $(SIGNOFF_OUT)/full

# The bench built at the deepest elastic buffer. The mutants check builds
# the design once with the defines of design.json, so this second build
# keeps a configuration of its own and runs under coverage alone.
depth12:
	signoff run signoff/rse_depth12.toml --only design,coverage -j 4 --out $(SIGNOFF_OUT)/depth12

# Layout picture of the final database, cells coloured by unit
picture:
	klayout -b -r scripts/layout_picture.py -rd def_file=$(RSE_ECO_RESULTS)/6_final.def \
		-rd lef_dir=$(FLOW_HOME)/platforms/asap7/lef -rd png=$(BUILD_DIR)/layout.png
