# Measurement targets

# The ECO stage's database is the one handed off, and the floorplan is the
# base flow's
MEASURE_RESULTS ?= build/rse/results/asap7/rse/eco
MEASURE_DB ?= $(MEASURE_RESULTS)/6_final.odb
MEASURE_FLOORPLAN_DB ?= build/rse/results/asap7/rse/base/2_floorplan.odb
MEASURE_NETLIST ?= $(MEASURE_RESULTS)/6_final.v
MEASURE_SPEF ?= $(MEASURE_RESULTS)/6_final.spef
MEASURE_SCAN_CHAINS ?= $(MEASURE_RESULTS)/scan_chains.txt
MEASURE_SDC_FUNC ?= constraints/rse_func.sdc
MEASURE_SDC_SHIFT ?= constraints/rse_shift.sdc
# Icarus stops on the RTL's assignment patterns and second package import,
# so the four-state check runs on the final netlist.
MEASURE_FOURSTATE_SOURCES ?= netlist
MEASURE_CORNERS ?= ss ff
MEASURE_SLEW_CORNERS ?= ss ff tt
MEASURE_WORK ?= build/measure
MEASURE_THREADS ?= 4
MEASURE_OPENROAD ?= openroad -exit -no_splash -threads $(MEASURE_THREADS)
MEASURE_PYTHON ?= python3

# A netlist is read only when MEASURE_DB is empty
measure_design = MEASURE_DB='$(MEASURE_DB)' MEASURE_NETLIST='$(if $(MEASURE_DB),,$(MEASURE_NETLIST))'
measure_timing = MEASURE_DB='$(MEASURE_DB)' MEASURE_NETLIST= MEASURE_SPEF='$(MEASURE_SPEF)'

# A recipe runs every corner and mode, then exits with the worst status,
# which is 1 where a figure could not be measured and 3 where one missed.
measure_worst = rc=$$?; if [ $$rc -eq 1 ] || [ $$status -eq 0 ]; then status=$$rc; fi

.PHONY: measure measure-gated measure-sram-clocks measure-slvt measure-utilization measure-gray measure-clocks measure-fourstate measure-scan measure-idle measure-idle-breakdown measure-hold-buffers

measure: measure-gated measure-sram-clocks measure-slvt measure-utilization measure-gray measure-clocks measure-fourstate measure-scan measure-idle

measure-gated:
	$(measure_design) $(MEASURE_OPENROAD) scripts/measure/gated_flops.tcl

measure-sram-clocks:
	$(measure_design) $(MEASURE_OPENROAD) scripts/measure/sram_clocks.tcl

measure-slvt:
	$(measure_design) $(MEASURE_OPENROAD) scripts/measure/slvt_cells.tcl

measure-utilization:
	MEASURE_DB='$(MEASURE_FLOORPLAN_DB)' MEASURE_NETLIST= $(MEASURE_OPENROAD) scripts/measure/utilization.tcl

measure-gray:
	@status=0; for corner in $(MEASURE_CORNERS); do \
	  echo "measure-gray: corner $$corner"; \
	  $(measure_timing) MEASURE_SDC='$(MEASURE_SDC_FUNC)' MEASURE_CORNER=$$corner \
	    $(MEASURE_OPENROAD) scripts/measure/gray_buses.tcl || { $(measure_worst); }; \
	done; exit $$status

measure-clocks:
	@status=0; for corner in $(MEASURE_CORNERS); do \
	  echo "measure-clocks: tree, corner $$corner"; \
	  $(measure_timing) MEASURE_SDC='$(MEASURE_SDC_FUNC)' MEASURE_CORNER=$$corner \
	    $(MEASURE_OPENROAD) scripts/measure/clock_trees.tcl || { $(measure_worst); }; \
	done; \
	for mode in func shift; do \
	  if [ $$mode = func ]; then sdc='$(MEASURE_SDC_FUNC)'; else sdc='$(MEASURE_SDC_SHIFT)'; fi; \
	  for corner in $(MEASURE_SLEW_CORNERS); do \
	    echo "measure-clocks: slew, mode $$mode, corner $$corner"; \
	    $(measure_timing) MEASURE_SDC="$$sdc" MEASURE_MODE=$$mode MEASURE_CORNER=$$corner \
	      $(MEASURE_OPENROAD) scripts/measure/clock_slew.tcl || { $(measure_worst); }; \
	  done; \
	done; exit $$status

measure-fourstate:
	@status=0; for source in $(MEASURE_FOURSTATE_SOURCES); do \
	  if [ $$source = rtl ]; then design=; else design='--netlist $(MEASURE_NETLIST)'; fi; \
	  $(MEASURE_PYTHON) scripts/measure/fourstate.py $$design --work $(MEASURE_WORK)/fourstate || { $(measure_worst); }; \
	done; exit $$status

measure-scan:
	$(MEASURE_PYTHON) scripts/measure/scan_chains.py --netlist $(MEASURE_NETLIST) --chains $(MEASURE_SCAN_CHAINS) --work $(MEASURE_WORK)/scan

# Idle power: both runs simulated on the netlist, then power at each corner
MEASURE_POWER_CORNERS ?= ss tt
MEASURE_ACTIVITY ?= $(MEASURE_WORK)/idle_power


measure-idle:
	@$(MEASURE_PYTHON) scripts/measure/idle_power.py --netlist $(MEASURE_NETLIST) --work $(MEASURE_ACTIVITY) || exit $$?; \
	status=0; for corner in $(MEASURE_POWER_CORNERS); do \
	  echo "measure-idle: corner $$corner"; \
	  $(measure_timing) MEASURE_SDC='$(MEASURE_SDC_FUNC)' MEASURE_CORNER=$$corner MEASURE_ACTIVITY='$(MEASURE_ACTIVITY)' \
	    $(MEASURE_OPENROAD) scripts/measure/idle_power.tcl || { $(measure_worst); }; \
	done; exit $$status

# Idle power by clock role, domain and unit, from the activity that
# measure-idle wrote. It reports and checks nothing against a target.
MEASURE_BREAKDOWN ?= $(MEASURE_WORK)/idle_breakdown

measure-idle-breakdown:
	@for corner in $(MEASURE_POWER_CORNERS); do \
	  echo "measure-idle-breakdown: corner $$corner"; \
	  $(measure_timing) MEASURE_SDC='$(MEASURE_SDC_FUNC)' MEASURE_CORNER=$$corner MEASURE_ACTIVITY='$(MEASURE_ACTIVITY)' \
	    MEASURE_BREAKDOWN='$(MEASURE_BREAKDOWN)' $(MEASURE_OPENROAD) scripts/measure/idle_breakdown.tcl || exit $$?; \
	done; \
	$(MEASURE_PYTHON) scripts/measure/idle_breakdown.py --netlist $(MEASURE_NETLIST) \
	  --models $(MEASURE_ACTIVITY)/cells.v tb/macros/*.sv --work $(MEASURE_BREAKDOWN) --corners $(MEASURE_POWER_CORNERS)

# Hold buffers by cause, with the lane capture clocks at each corner. It
# reports and checks nothing against a target.
measure-hold-buffers:
	@for corner in $(MEASURE_CORNERS); do \
	  echo "measure-hold-buffers: corner $$corner"; \
	  $(measure_timing) MEASURE_SDC='$(MEASURE_SDC_FUNC)' MEASURE_CORNER=$$corner \
	    $(MEASURE_OPENROAD) scripts/measure/hold_buffers.tcl || exit $$?; \
	done
