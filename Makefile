PYTHON       ?= python3
FLOW_VARIANT ?= base
NUM_CORES    ?= 4
WORK         := build/sorter
RESULTS      := $(WORK)/results/ihp-sg13g2/sorter/$(FLOW_VARIANT)
RUNS         := runs

# Overrides of ?= settings in flow/config.mk, such as PLACE_DENSITY_LB_ADDON=0.25
FLOW_ARGS    ?=
ifdef QUEUE_DEPTH
FLOW_ARGS    += QUEUE_DEPTH=$(QUEUE_DEPTH)
endif

STAGE  = $(PYTHON) flow/scripts/stage.py --variant $(FLOW_VARIANT) --work $(WORK) \
         --cores $(NUM_CORES)
ORFS   = env $(FLOW_ARGS) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(CURDIR)/$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
CHECK  = $(PYTHON) tests/check_floorplan.py

export TMPDIR := /tmp

.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-bad place-report \
        flow-status flow-test

# STAGES
synth floorplan place:
	$(STAGE) $@ $(FLOW_ARGS)

flow-status:
	$(STAGE) --dry-run place $(FLOW_ARGS)

# CHECKS
ci-flow: place
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks run
	$(CHECK) --odb $(RESULTS)/3_place.odb --flow-variant $(FLOW_VARIANT)

check-floorplan:
	$(CHECK) --odb $(RESULTS)/3_place.odb --flow-variant $(FLOW_VARIANT)

flow-test: check-floorplan-bad ci-flow

# The bad case breaks one rule of each kind, and each must be reported
BAD_CASE   = tests/cases/floorplan_bad
BAD_RULES  = "FAIL orientation" "FAIL halo cells" "FAIL pad u_pad_clk" "FAIL routing layers" \
             "FAIL scan replacement" "FAIL utilization" "FAIL no overlap"
check-floorplan-bad:
	@mkdir -p $(WORK)
	@if $(CHECK) --def $(BAD_CASE)/floorplan.def --settings $(BAD_CASE)/settings.json \
	    --pads $(BAD_CASE)/pads.tsv > $(WORK)/check_floorplan_bad.log 2>&1; then \
	  cat $(WORK)/check_floorplan_bad.log; \
	  echo "check_floorplan.py passed a floorplan that breaks the rules"; exit 1; \
	fi
	@grep "^FAIL\|^FAILED" $(WORK)/check_floorplan_bad.log
	@for rule in $(BAD_RULES); do \
	  grep -q "^$$rule" $(WORK)/check_floorplan_bad.log || \
	    { echo "check_floorplan.py did not report: $$rule"; exit 1; }; \
	done
	@echo "check_floorplan.py rejects the bad floorplan on every rule it breaks"

# REPORTS
place-report: place
	mkdir -p $(RUNS)
	$(ORFS) RUNS_DIR=$(CURDIR)/$(RUNS) RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl \
	  RUN_LOG_NAME_STEM=place_report run
