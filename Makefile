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

.PHONY: synth floorplan place cts grt route final gds layout ci-flow check-floorplan tree-power power-table decap-cap decap-drc \
        check-floorplan-bad place-report timing-report grt-report layout-report flow-status flow-test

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
# The final database is the ECO variant's
TIMING_VARIANT = $(if $(filter 6_final,$(TIMING_STAGE)),$(FLOW_VARIANT)_eco,$(FLOW_VARIANT))
timing-report:
	rm -f $(WORK)/reports/ihp-sg13g2/sorter/$(TIMING_VARIANT)/timing_$(TIMING_STAGE).txt
	for mode in $(TIMING_MODES); do for corner in slow fast; do \
	  $(ORFS) FLOW_VARIANT=$(TIMING_VARIANT) CORNERS=$$corner TIMING_MODE=$$mode TIMING_STAGE=$(TIMING_STAGE) \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_timing.tcl \
	    RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)_$${mode}_$$corner run > /dev/null || exit 1; \
	done; done
	cat $(WORK)/reports/ihp-sg13g2/sorter/$(TIMING_VARIANT)/timing_$(TIMING_STAGE).txt
	if [ "$(TIMING_STAGE)" = 6_final ]; then \
	  cd $(WORK)/reports/ihp-sg13g2/sorter/$(TIMING_VARIANT) && \
	  $(PYTHON) $(CURDIR)/flow/scripts/timing_excerpt.py timing_6_final.txt \
	    timing_6_final_func_slow.rpt timing_6_final_func_fast.rpt $(CURDIR)/$(RUNS)/final_timing.txt; \
	fi

# Clock cells and power of a placed stage at typical, from the pin activity
# of a sign-off workload run, to judge a tree before routing
TREE_STAGE    ?= 4_cts
TREE_ACTIVITY ?= build/signoff/sorter/activity/activity.tcl
tree-power:
	env TREE_ODB=$(RESULTS)/$(TREE_STAGE).odb TREE_SDC=$(RESULTS)/$(TREE_STAGE).sdc \
	  TREE_SRAM_VIEWS=$(WORK)/views TREE_ACTIVITY=$(TREE_ACTIVITY) \
	  openroad -no_splash -exit -threads $(NUM_CORES) flow/scripts/tree_power.tcl

# Power by cell kind and by unit from a sign-off run's instance table
POWER_INSTANCES ?= build/signoff/sorter/power/instances.tsv
power-table:
	$(PYTHON) flow/scripts/power_table.py $(POWER_INSTANCES)

# Capacitance of the decap cells at each corner, for DECAP_CELLS
decap-cap:
	$(PYTHON) flow/scripts/decap_cap.py --build build/decap_cap

# Placed standard cells of the final layout by the step of the flow that
# added them, from the instance names of every stage database
cell-origin:
	$(PYTHON) flow/scripts/cell_origin.py --results $(RESULTS) --final $(FINAL_ODB) --work build/cell_origin

# The decap cells alone and beside fill and logic cells, through the kit's
# DRC decks, with a planted Metal1 spacing error that must be found
decap-drc:
	$(PYTHON_EXE) tests/decap_drc/run.py --work build/decap_drc

# Setup, hold and limit misses at every corner from the global route, as the
# ECO session reads the routed database. It reads the global route of the
# last run and starts no stage, since a stage at another thread count would
# run the flow again.
grt-report:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_report.tcl RUN_LOG_NAME_STEM=grt_report run

layout-report: final
	mkdir -p $(RUNS)
	$(ORFS) RUNS_DIR=$(CURDIR)/$(RUNS) RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_report.tcl \
	  LAYOUT_ODB=$(CURDIR)/$(FINAL_ODB) RUN_LOG_NAME_STEM=layout_report run

# OWN CHECKS
# make signoff holds the final database to the committed chain map; other
# runs check a map written from the database under test
SCAN_MAP      ?= $(WORK)/chain_map_written.tsv
SCAN_CHECK     = $(PYTHON) tests/check_scan.py
SCAN_SHIFT     = $(PYTHON) tests/scan_shift/run_shift.py
SCAN_BAD       = tests/cases/scan_bad
SCAN_BAD_RULES = "FAIL lengths" "FAIL lockups" "FAIL synchronizer ends" "FAIL synchronizer order" \
                 "FAIL placement order"
SCAN_ODB      ?= $(RESULTS)/3_place.odb
RESET_X        = $(PYTHON) tests/reset_x/run.py
MACRO_RESET    = $(PYTHON) tests/macro_reset/check.py

.PHONY: check-macro-inputs check-macro-inputs-bad check-scan check-scan-bad scan-shift scan-shift-bad reset-x reset-x-tms reset-x-netlist \
        reset-x-bad macro-reset macro-reset-netlist macro-reset-bad function early own-checks test signoff

$(WORK)/chain_map_written.tsv: place
	$(SCAN_CHECK) --odb $(SCAN_ODB) --write $@

check-scan: place $(SCAN_MAP)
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

scan-shift: place $(SCAN_MAP)
	$(SCAN_SHIFT) --odb $(SCAN_ODB) --map $(SCAN_MAP) --work $(WORK)/scan_shift

# Chain 3 is cut in a copy of the netlist, and only chain 3 may fail
scan-shift-bad: place $(SCAN_MAP)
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

# The TAP reset by jtag_trst_n, and by five TCK with TMS high alone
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

# Macro request registers against logic that changes when rst_n falls
macro-reset:
	$(MACRO_RESET) --build build/macro_reset/rtl

macro-reset-netlist: synth
	$(MACRO_RESET) --netlist $(RESULTS)/1_2_yosys.v --build build/macro_reset/netlist

# The bad case puts back a reset synchronizer that clears the core at once,
# and the color table enable of view A must be reported
MACRO_RESET_BAD      = tests/cases/macro_reset_bad/reset_sync.sv
MACRO_RESET_OFFENDER = u_core.u_view_a.u_ct.men_q
macro-reset-bad:
	@mkdir -p build/macro_reset/bad
	@if $(MACRO_RESET) --replace $(MACRO_RESET_BAD) --build build/macro_reset/bad \
	    > build/macro_reset/bad/run.log 2>&1; then \
	  cat build/macro_reset/bad/run.log; echo "check.py passed a core reset that clears at once"; exit 1; \
	fi
	@grep "^rtl:\|^macros\|^FAIL macro requests" build/macro_reset/bad/run.log
	@grep -q "^FAIL $(MACRO_RESET_OFFENDER): " build/macro_reset/bad/run.log || \
	  { cat build/macro_reset/bad/run.log; echo "check.py did not report $(MACRO_RESET_OFFENDER)"; exit 1; }
	@echo "check.py reports $(MACRO_RESET_OFFENDER) in the bad case"

# SIGN-OFF
# Function on the sources, as every landing runs it
function:
	signoff run signoff/sorter.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# BENCH AT THE DEEPEST QUEUE
# The sign-off bench may not override parameters of the design, so the core is
# compiled from a copy of rtl/sorter_core.sv whose default QUEUE_DEPTH is 52.
# The other files and the Verilator options are those of the sign-off bench
# build, with the pad and cell models of the reset check. Every case of
# DEPTH_CASES must end with BENCH PASS.
DEPTH_QUEUE  = 52
DEPTH_BENCH  = build/bench_depth
DEPTH_CASES  = depth52
DEPTH_RTL    = $(filter-out rtl/sorter_core.sv,$(shell $(PYTHON) -c \
               "import json; print(' '.join(json.load(open('design.json'))['files']))"))
DEPTH_MODELS = tb/models/sram_macros.sv tests/reset_x/cells.v
DEPTH_FLAGS  = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
               -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
               --top-module sorter_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
               --output-split-cfuncs 1000 -Itb -Irtl -I.

.PHONY: bench-depth

bench-depth:
	mkdir -p $(DEPTH_BENCH)
	sed 's/^\(  parameter int QUEUE_DEPTH = \)32$$/\1$(DEPTH_QUEUE)/' rtl/sorter_core.sv > $(DEPTH_BENCH)/sorter_core.sv
	@grep -q "^  parameter int QUEUE_DEPTH = $(DEPTH_QUEUE)$$" $(DEPTH_BENCH)/sorter_core.sv || \
	  { echo "bench-depth: no QUEUE_DEPTH default of 32 in rtl/sorter_core.sv"; exit 1; }
	verilator $(DEPTH_FLAGS) --Mdir $(DEPTH_BENCH)/obj $(DEPTH_MODELS) $(DEPTH_RTL) \
	  $(DEPTH_BENCH)/sorter_core.sv tb/sorter_tb.sv > $(DEPTH_BENCH)/build.log 2>&1 || \
	  { tail -20 $(DEPTH_BENCH)/build.log; exit 1; }
	$(MAKE) -s -C $(DEPTH_BENCH)/obj -f Vbench.mk -j $(NUM_CORES) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> $(DEPTH_BENCH)/build.log 2>&1 || { tail -20 $(DEPTH_BENCH)/build.log; exit 1; }
	@status=0; \
	for case in $(DEPTH_CASES); do \
	  $(DEPTH_BENCH)/obj/bench +verilator+seed+1 +test=$$case +period_ns=8.51 > $(DEPTH_BENCH)/$$case.log 2>&1; \
	  grep "phase\|^FIGURE\|^ERROR\|^BENCH\|%Error" $(DEPTH_BENCH)/$$case.log; \
	  if ! grep -q "^BENCH PASS" $(DEPTH_BENCH)/$$case.log || grep -q "BENCH FAIL\|%Error" $(DEPTH_BENCH)/$$case.log; then \
	    echo "bench-depth: $$case FAILED"; status=1; \
	  fi; \
	done; \
	exit $$status

# Constraints and the placed database in every mode and corner, before routing
early: place
	signoff run signoff/sorter.toml --early $(RESULTS)/3_place.odb --out build/signoff/early

own-checks: check-floorplan-bad check-scan check-scan-bad scan-shift scan-shift-bad \
            check-macro-inputs check-macro-inputs-bad reset-x reset-x-tms reset-x-bad macro-reset macro-reset-bad \
            chain-map-refuse

test: function bench-depth ci-flow early own-checks

# The whole sign-off from a clean build: layout, then our own scripts, the
# hand-off views that sign-off compares with the committed ones, the command,
# and the current density of the grid from the command's supply currents.
# Our scripts run on the final database and netlist; the floorplan check holds
# the placed database to the 52% target.
# SIGNOFF_ARGS passes options such as --record or -j 8 on to the command.
SIGNOFF_ARGS ?=
FINAL_CHECKS = check-floorplan own-checks bist-netlist bist-netlist-bad pin-list pin-list-bad \
               ir-drop ir-drop-bad eco-limits eco-limits-bad chain-map-bad pin-list-file-bad \
               pin-list-file-refuse clock-tree clock-tree-bad
# The grid's current density reads the sign-off run's supply currents
GRID_CHECKS = grid-em grid-em-bad
# Our scripts run beside the views and the command, which read none of their
# results, and their log is build/signoff_own.log.
signoff: layout
	status=0; \
	( own=0; \
	  for check in $(FINAL_CHECKS); do \
	    $(MAKE) $$check SCAN_ODB=$(FINAL_ODB) SCAN_MAP=$(CHAIN_MAP_FILE) || { echo "make signoff: $$check FAILED"; own=1; }; \
	  done; \
	  exit $$own ) > build/signoff_own.log 2>&1 & own_pid=$$!; \
	$(MAKE) views || { echo "make signoff: views FAILED"; status=1; }; \
	signoff run signoff/sorter.toml $(SIGNOFF_ARGS) --out build/signoff/sorter || status=1; \
	wait $$own_pid || status=1; \
	grep "^make signoff:" build/signoff_own.log || echo "make signoff: every own script passed"; \
	for check in $(GRID_CHECKS); do \
	  $(MAKE) $$check || { echo "make signoff: $$check FAILED"; status=1; }; \
	done; \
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

.PHONY: views views-commit

views:
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)/logs
	for step in layout $(VIEW_CORNERS); do \
	  echo "views: $$step"; \
	  VIEW_STEP=$$step $(VIEW_RUN) > $(VIEW_DIR)/logs/$$step.log 2>&1 || \
	    { tail -20 $(VIEW_DIR)/logs/$$step.log; echo "views: $$step failed"; exit 1; }; \
	done
	$(PYTHON) flow/scripts/lib_order.py $(VIEW_DIR)/*.lib
	VIEW_STEP=list $(VIEW_RUN)

# The abstract and the timing models are committed, and sign-off compares
# them with those of the last make views ([[rebuilt]] in signoff/sorter.toml).
# Only files that make views wrote are taken.
VIEW_COMMIT    = views
VIEW_COMMITTED = sorter_chip.lef $(foreach corner,$(VIEW_CORNERS),sorter_chip_$(corner).lib)

views-commit:
	@for name in $(VIEW_COMMITTED); do \
	  head -1 $(VIEW_DIR)/$$name 2>/dev/null | grep -q "Generated by make views" || \
	    { echo "views-commit: $(VIEW_DIR)/$$name is missing or not written by make views"; exit 1; }; \
	done
	mkdir -p $(VIEW_COMMIT)
	for name in $(VIEW_COMMITTED); do cp $(VIEW_DIR)/$$name $(VIEW_COMMIT)/$$name; done
	@for name in $(VIEW_COMMITTED); do \
	  echo "$(VIEW_COMMIT)/$$name: $$(head -1 $(VIEW_COMMIT)/$$name)"; \
	done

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
	$(PIN_LIST) --odb $(FINAL_ODB) --list $(PIN_LIST_FILE) --out build/pin_list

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

# ELECTRICAL LIMITS OF THE ROUTED DATABASE
# The ECO's own check at the limits, on the final database with the final
# SPEF scaled per corner as sign-off scales it
LIMITS_RUN = $(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) RUN_SCRIPT=$(CURDIR)/tests/eco_limits/run.tcl run
LIMITS_ENV = LIMITS_ODB=$(abspath $(FINAL_ODB)) LIMITS_SDC=$(abspath $(FINAL_RESULTS)/6_final.sdc) \
             SCRIPTS_PROJECT=$(CURDIR)
LIMITS_BAD = tests/cases/eco_limits_bad

.PHONY: eco-limits eco-limits-bad

eco-limits:
	@mkdir -p build/eco_limits/good
	env $(LIMITS_ENV) LIMITS_SPEF=$(abspath $(FINAL_RESULTS)/6_final.spef) LIMITS_DIR=$(CURDIR)/build/eco_limits/good \
	  $(LIMITS_RUN) RUN_LOG_NAME_STEM=eco_limits

# One net of the final SPEF with eight times its capacitance must be the
# one capacitance miss reported. Its slow edges also fail the slew limit at
# the net's pins and beyond, which is not counted here.
eco-limits-bad:
	@mkdir -p build/eco_limits/bad
	$(PYTHON) $(LIMITS_BAD)/plant.py $(FINAL_RESULTS)/6_final.spef build/eco_limits/bad/planted.spef \
	  > build/eco_limits/bad/plant.log
	@cat build/eco_limits/bad/plant.log
	@if env $(LIMITS_ENV) LIMITS_SPEF=$(CURDIR)/build/eco_limits/bad/planted.spef LIMITS_DIR=$(CURDIR)/build/eco_limits/bad \
	    $(LIMITS_RUN) RUN_LOG_NAME_STEM=eco_limits_bad > build/eco_limits/bad/run.log 2>&1; then \
	  tail -20 build/eco_limits/bad/run.log; echo "the limit check passed a net at eight times its load"; exit 1; \
	fi
	@grep "^ECO limits: FAIL\|^ECO LIMITS" build/eco_limits/bad/run.log
	@pin=$$(sed -n 's/^planted \(\S*\) on net .*/\1/p' build/eco_limits/bad/plant.log); \
	  grep -qF "ECO limits: FAIL capacitance $$pin " build/eco_limits/bad/run.log && \
	  test $$(grep -c "^ECO limits: FAIL capacitance" build/eco_limits/bad/run.log) -eq 1 || \
	  { echo "the limit check did not single out $$pin"; exit 1; }
	@echo "the limit check fails the planted net and only that one"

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

# SUPPLY GRID CURRENT DENSITY
# Sign-off's segment currents at the ir-drop run's power, against the
# technology LEF's DC limits, on the wires and vias of the final database
GRID_EM_IR      ?= build/signoff/sorter/ir
GRID_EM_IR_DROP ?= build/ir_drop/good
GRID_EM_BAD_LAYER = Metal1
GRID_EM = $(PYTHON) tests/grid_em/check.py --ir $(GRID_EM_IR) --odb $(FINAL_ODB) --ir-drop $(GRID_EM_IR_DROP)

.PHONY: grid-em grid-em-bad

grid-em:
	$(GRID_EM) --build build/grid_em/good

# Four times the current must fail on the limit of $(GRID_EM_BAD_LAYER), with no other failure
grid-em-bad:
	@mkdir -p build/grid_em
	@if $(GRID_EM) --build build/grid_em/bad --settings tests/cases/grid_em_bad/settings.json \
	    > build/grid_em/bad.log 2>&1; then \
	  cat build/grid_em/bad.log; echo "check.py passed four times the current"; exit 1; \
	fi
	@grep "^FAIL\|^GRID FAIL\|^GRID PASS" build/grid_em/bad.log
	@if ! grep -q "^FAIL $(GRID_EM_BAD_LAYER) [0-9.]* mA/um over its limit" build/grid_em/bad.log || \
	    grep "^FAIL" build/grid_em/bad.log | grep -qv "^FAIL [A-Za-z0-9]* [0-9.]* mA\(/um\| per cut\) over its limit"; then \
	  cat build/grid_em/bad.log; echo "check.py did not fail on the limit of $(GRID_EM_BAD_LAYER)"; exit 1; \
	fi
	@echo "check.py fails the current density on $(GRID_EM_BAD_LAYER) at four times the current"

include mk/production.mk
include mk/clock_tree.mk
