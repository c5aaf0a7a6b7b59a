PYTHON       ?= python3
FLOW_VARIANT ?= base
NUM_CORES    ?= 4
WORK         := build/sorter
RESULTS      := $(WORK)/results/ihp-sg13g2/sorter/$(FLOW_VARIANT)
# The timing ECO on the routed database and all after it
FINAL_RESULTS := $(WORK)/results/ihp-sg13g2/sorter/$(FLOW_VARIANT)_eco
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

.PHONY: synth floorplan place cts grt route final gds layout ci-flow check-floorplan \
        check-floorplan-bad place-report timing-report layout-report flow-status flow-test

# STAGES
# Each stage runs again only when the content of its inputs changed, and so
# does every stage after it.
synth floorplan place cts grt route eco final gds:
	$(STAGE) $@ $(FLOW_ARGS)

layout: gds

flow-status:
	$(STAGE) --dry-run gds $(FLOW_ARGS)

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
             "FAIL scan replacement" "FAIL utilization" "FAIL no overlap" "FAIL outline"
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

# Every mode at each corner in a session of its own, as sign-off times them,
# for the database of TIMING_STAGE (3_place, 4_cts or 6_final)
TIMING_STAGE ?= 6_final
TIMING_MODES  = func bist shift
timing-report:
	rm -f $(WORK)/reports/ihp-sg13g2/sorter/$(FLOW_VARIANT)/timing_$(TIMING_STAGE).txt
	for mode in $(TIMING_MODES); do for corner in slow fast; do \
	  $(ORFS) CORNERS=$$corner TIMING_MODE=$$mode TIMING_STAGE=$(TIMING_STAGE) \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_timing.tcl \
	    RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)_$${mode}_$$corner run > /dev/null || exit 1; \
	done; done
	cat $(WORK)/reports/ihp-sg13g2/sorter/$(FLOW_VARIANT)/timing_$(TIMING_STAGE).txt
	if [ "$(TIMING_STAGE)" = 6_final ]; then \
	  cd $(WORK)/reports/ihp-sg13g2/sorter/$(FLOW_VARIANT) && \
	  $(PYTHON) $(CURDIR)/flow/scripts/timing_excerpt.py timing_6_final.txt \
	    timing_6_final_func_slow.rpt timing_6_final_func_fast.rpt $(CURDIR)/$(RUNS)/final_timing.txt; \
	fi

layout-report: final
	mkdir -p $(RUNS)
	$(ORFS) RUNS_DIR=$(CURDIR)/$(RUNS) RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_report.tcl \
	  RUN_LOG_NAME_STEM=layout_report run

# OWN CHECKS
SCAN_MAP       = $(RESULTS)/chain_map.tsv
SCAN_CHECK     = $(PYTHON) tests/check_scan.py
SCAN_SHIFT     = $(PYTHON) tests/scan_shift/run_shift.py
SCAN_BAD       = tests/cases/scan_bad
SCAN_BAD_RULES = "FAIL lengths" "FAIL lockups" "FAIL synchronizer ends" "FAIL synchronizer order" \
                 "FAIL placement order"
SCAN_ODB      ?= $(RESULTS)/3_place.odb
RESET_X        = $(PYTHON) tests/reset_x/run.py

.PHONY: check-macro-inputs check-macro-inputs-bad check-scan check-scan-bad scan-shift scan-shift-bad reset-x reset-x-tms reset-x-netlist \
        reset-x-bad function early own-checks test signoff

check-scan: place
	$(SCAN_CHECK) --odb $(SCAN_ODB) --map $(SCAN_MAP)

# The bad case breaks one scan rule of each kind, and each must be reported
check-scan-bad:
	@mkdir -p $(WORK)
	@if $(SCAN_CHECK) --def $(SCAN_BAD)/stitched.def --map $(SCAN_BAD)/chain_map.tsv \
	    > $(WORK)/check_scan_bad.log 2>&1; then \
	  cat $(WORK)/check_scan_bad.log; \
	  echo "check_scan.py passed a scan case that breaks the rules"; exit 1; \
	fi
	@grep "^FAIL\|^FAILED" $(WORK)/check_scan_bad.log
	@for rule in $(SCAN_BAD_RULES); do \
	  grep -q "^$$rule" $(WORK)/check_scan_bad.log || \
	    { echo "check_scan.py did not report: $$rule"; exit 1; }; \
	done
	@echo "check_scan.py rejects the bad scan case on every rule it breaks"

scan-shift: place
	$(SCAN_SHIFT) --odb $(SCAN_ODB) --map $(SCAN_MAP) --work $(WORK)/scan_shift

# Chain 3 is cut in a copy of the netlist, and only chain 3 may fail
scan-shift-bad: place
	@if $(SCAN_SHIFT) --odb $(SCAN_ODB) --map $(SCAN_MAP) --work $(WORK)/scan_shift_bad \
	    --break 3 > $(WORK)/scan_shift_bad.log 2>&1; then \
	  cat $(WORK)/scan_shift_bad.log; echo "the scan shift bench passed a cut chain"; exit 1; \
	fi
	@grep "^FAIL\|^FAILED\|^broken" $(WORK)/scan_shift_bad.log
	@grep -q "^FAIL chain 3:" $(WORK)/scan_shift_bad.log && \
	  test $$(grep -c "^PASS chain" $(WORK)/scan_shift_bad.log) -eq 7 || \
	  { echo "the scan shift bench did not single out chain 3"; exit 1; }
	@echo "the scan shift bench fails the cut chain and only that one"

check-macro-inputs: place
	$(PYTHON) tests/check_macro_inputs.py --odb $(SCAN_ODB)

# A copy of the placed database with a reset on one color table address register must fail
check-macro-inputs-bad: place
	@mkdir -p $(WORK)
	openroad -python -no_splash -exit tests/cases/macro_inputs_bad/plant_reset.py $(RESULTS)/3_place.odb \
	  $(WORK)/macro_inputs_bad.odb > $(WORK)/macro_inputs_bad.log 2>&1
	@if $(PYTHON) tests/check_macro_inputs.py --odb $(WORK)/macro_inputs_bad.odb >> $(WORK)/macro_inputs_bad.log 2>&1; then \
	  cat $(WORK)/macro_inputs_bad.log; echo "check_macro_inputs.py passed a reset on a macro input register"; exit 1; \
	fi
	@grep -q "A_ADDR\[0\]: register .* has a connected reset" $(WORK)/macro_inputs_bad.log || \
	  { cat $(WORK)/macro_inputs_bad.log; echo "check_macro_inputs.py did not name the planted register"; exit 1; }
	@echo "check_macro_inputs.py rejects the planted reset"

# The TAP reset by jtag_trst_n; the reset by TMS alone is a listed miss (signoff/pending)
reset-x:
	$(RESET_X) --tap-reset trst --build build/reset_x/rtl

reset-x-tms:
	$(RESET_X) --tap-reset tms --build build/reset_x/tms

reset-x-netlist: synth
	$(RESET_X) --tap-reset trst --netlist $(RESULTS)/1_2_yosys.v --build build/reset_x/netlist

# The bad case has a MISO register without reset, and spi_miso must be reported
reset-x-bad:
	@mkdir -p build/reset_x/bad
	@if $(RESET_X) --replace tests/cases/reset_x_bad/spi_slave.sv --build build/reset_x/bad \
	    > build/reset_x/bad/run.log 2>&1; then \
	  cat build/reset_x/bad/run.log; echo "run.py passed a MISO register without reset"; exit 1; \
	fi
	@grep "FAIL" build/reset_x/bad/run.log
	@grep -q "^  spi_miso .* FAIL unknown" build/reset_x/bad/run.log || \
	  { echo "run.py did not report spi_miso"; exit 1; }
	@echo "run.py reports the unknown spi_miso of the bad case"

# SIGN-OFF
# Function on the sources, as every landing runs it
function:
	signoff run signoff/sorter.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and the placed database in every mode and corner, before routing
early: place
	signoff run signoff/sorter.toml --early $(RESULTS)/3_place.odb --out build/signoff/early

own-checks: check-floorplan-bad check-scan check-scan-bad scan-shift scan-shift-bad \
            check-macro-inputs check-macro-inputs-bad reset-x reset-x-bad

test: function ci-flow early own-checks

# The whole sign-off from a clean build: layout, then our own scripts and the command.
# Our scripts run on the final database and netlist; the floorplan check holds
# the placed database to the 52% target. The TAP reset by TMS alone is a listed miss.
# SIGNOFF_ARGS passes options such as --record or -j 8 on to the command.
SIGNOFF_ARGS ?=
FINAL_CHECKS = check-floorplan own-checks bist-netlist bist-netlist-bad pin-list pin-list-bad \
               ir-drop ir-drop-bad
signoff: layout
	status=0; \
	for check in $(FINAL_CHECKS); do \
	  $(MAKE) $$check SCAN_ODB=$(FINAL_ODB) || { echo "make signoff: $$check FAILED"; status=1; }; \
	done; \
	$(MAKE) reset-x-tms || echo "make signoff: reset-x-tms FAILED (listed in signoff/pending)"; \
	signoff run signoff/sorter.toml $(SIGNOFF_ARGS) --out build/signoff/sorter || status=1; \
	exit $$status

# HAND-OFF VIEWS
# From the final database and the sealed GDS of a finished layout (make layout).
# Each corner's timing model is written in a session of its own, because with
# several corners loaded the fast model was written with the slow delays.
VIEW_RESULTS ?= $(FINAL_RESULTS)
VIEW_DIR     ?= build/views
VIEW_GDS     ?= 6_final_sealed.gds
VIEW_SRAM    ?= $(WORK)/views
VIEW_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_RUN      = env VIEW_RESULTS=$(VIEW_RESULTS) VIEW_DIR=$(VIEW_DIR) VIEW_GDS=$(VIEW_GDS) \
                VIEW_SRAM=$(VIEW_SRAM) openroad -no_splash -exit -threads $(NUM_CORES) flow/scripts/views.tcl

.PHONY: views

views:
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)/logs
	for step in layout $(VIEW_CORNERS); do \
	  echo "views: $$step"; \
	  VIEW_STEP=$$step $(VIEW_RUN) > $(VIEW_DIR)/logs/$$step.log 2>&1 || \
	    { tail -20 $(VIEW_DIR)/logs/$$step.log; echo "views: $$step failed"; exit 1; }; \
	done
	VIEW_STEP=list $(VIEW_RUN)

# FINAL LAYOUT CHECKS
# The memory BIST through the TAP on the routed netlist, and the pin list of
# the final database against the pads table and the interface.
FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
FINAL_ODB     ?= $(FINAL_RESULTS)/6_final.odb
BIST_NETLIST   = $(PYTHON) tests/bist_netlist/run.py
BIST_BAD_MACRO = u_view_b.u_lb1
PIN_LIST       = $(PYTHON) tests/pin_list.py

.PHONY: bist-netlist bist-netlist-bad pin-list pin-list-bad

bist-netlist:
	$(BIST_NETLIST) --netlist $(FINAL_NETLIST) --build build/bist_netlist/good

# A stuck bit in one macro model must fail that macro and pass the other seven
bist-netlist-bad:
	@mkdir -p build/bist_netlist/bad
	@if $(BIST_NETLIST) --netlist $(FINAL_NETLIST) --build build/bist_netlist/bad \
	    --fault $(BIST_BAD_MACRO) > build/bist_netlist/bad/run.log 2>&1; then \
	  cat build/bist_netlist/bad/run.log; echo "the netlist BIST passed a stuck bit"; exit 1; \
	fi
	@grep "^sram model\|^BIST cycles\|^FAIL\|^FAILED" build/bist_netlist/bad/run.log
	@grep -q "^FAIL macro $(BIST_BAD_MACRO), " build/bist_netlist/bad/run.log && \
	  test $$(grep -c "^PASS macro" build/bist_netlist/bad/run.log) -eq 7 || \
	  { cat build/bist_netlist/bad/run.log; echo "the netlist BIST did not single out $(BIST_BAD_MACRO)"; exit 1; }
	@echo "the netlist BIST fails $(BIST_BAD_MACRO) and only that macro"

pin-list:
	$(PIN_LIST) --odb $(FINAL_ODB) --out build/pin_list

# The bad pads table swaps spi_miso and jtag_tdo, and both pads must be reported
pin-list-bad:
	@mkdir -p build/pin_list/bad
	@if $(PIN_LIST) --odb $(FINAL_ODB) --pads tests/cases/pin_list_bad/pads.tsv \
	    --out build/pin_list/bad > build/pin_list/bad/run.log 2>&1; then \
	  cat build/pin_list/bad/run.log; echo "pin_list.py passed a pads table with two signals swapped"; exit 1; \
	fi
	@grep "^FAIL\|^FAILED" build/pin_list/bad/run.log
	@for pad in u_pad_spi_miso u_pad_jtag_tdo; do \
	  grep -q "^FAIL pads.tsv $$pad: signal" build/pin_list/bad/run.log || \
	    { echo "pin_list.py did not report $$pad"; exit 1; }; \
	done
	@echo "pin_list.py reports both swapped pads"

# STATIC IR DROP
# Both core rails of the final database at 1.25 times the simulated activity of
# three cases. The activity is simulated once for each netlist and kept in
# build/ir_drop/activity for both targets.
IR_DROP = $(PYTHON) tests/ir_drop/run.py --odb $(FINAL_ODB) --netlist $(FINAL_NETLIST) \
          --spef $(FINAL_RESULTS)/6_final.spef --vars $(WORK)/objects/ihp-sg13g2/sorter/$(FLOW_VARIANT)/vars.sh

.PHONY: ir-drop ir-drop-bad

ir-drop:
	$(IR_DROP) --build build/ir_drop/good

# Eight times the activity must fail on the drop itself, with no other failure
ir-drop-bad:
	@mkdir -p build/ir_drop
	@if $(IR_DROP) --build build/ir_drop/bad --settings tests/cases/ir_drop_bad/settings.json \
	    > build/ir_drop/bad.log 2>&1; then \
	  cat build/ir_drop/bad.log; echo "run.py passed eight times the activity"; exit 1; \
	fi
	@grep "^FAIL\|^IR FAIL\|^IR PASS" build/ir_drop/bad.log
	@if grep -q "^FAIL" build/ir_drop/bad.log || ! grep -q "^IR FAIL worst drop" build/ir_drop/bad.log; then \
	  cat build/ir_drop/bad.log; echo "run.py did not fail on the drop"; exit 1; \
	fi
	@echo "run.py fails the IR drop of eight times the activity"
