# CLOCK TREE FIGURES
# Insertion delay, skew and SRAM clock advance of the final database at each
# corner, against the limits of tests/clock_tree/limits.json.
CLOCK_TREE_RESULTS ?= $(FINAL_RESULTS)
CLOCK_TREE_ODB     ?= $(CLOCK_TREE_RESULTS)/6_final.odb
CLOCK_TREE_SDC     ?= $(CLOCK_TREE_RESULTS)/6_final.sdc
CLOCK_TREE_SPEF    ?= $(CLOCK_TREE_RESULTS)/6_final.spef
CLOCK_TREE_VARS    ?= $(WORK)/objects/ihp-sg13g2/sorter/$(FLOW_VARIANT)/vars.sh
CLOCK_TREE_VIEWS   ?= $(WORK)/views
CLOCK_TREE_LIMITS  ?= tests/clock_tree/limits.json
CLOCK_TREE_BUILD   ?= build/clock_tree
CLOCK_TREE_THREADS ?= 2
CLOCK_TREE = $(PYTHON) tests/clock_tree/run.py --sdc $(CLOCK_TREE_SDC) --vars $(CLOCK_TREE_VARS) \
             --views $(CLOCK_TREE_VIEWS) --limits $(CLOCK_TREE_LIMITS) --threads $(CLOCK_TREE_THREADS)
CLOCK_TREE_BAD       = tests/cases/clock_tree_bad
CLOCK_TREE_BAD_MACRO = u_core/u_view_a/u_lb0/u_macro

.PHONY: clock-tree clock-tree-bad

clock-tree:
	@mkdir -p $(CLOCK_TREE_BUILD)
	$(CLOCK_TREE) --odb $(CLOCK_TREE_ODB) --spef $(CLOCK_TREE_SPEF) --build $(CLOCK_TREE_BUILD)/good \
	  > $(CLOCK_TREE_BUILD)/good.log 2>&1; status=$$?; cat $(CLOCK_TREE_BUILD)/good.log; exit $$status

# One macro's clock pins go back onto the leaf that clocks its own registers,
# in a copy of the database and its SPEF. Its advance must fail at every
# corner, and nothing may fail that does not fail on the database itself
# (the log of make clock-tree).
clock-tree-bad:
	@test -f $(CLOCK_TREE_BUILD)/good.log || { echo "clock-tree-bad needs the log of make clock-tree"; exit 1; }
	@mkdir -p $(CLOCK_TREE_BUILD)/bad
	@$(PYTHON) $(CLOCK_TREE_BAD)/plant.py $(CLOCK_TREE_ODB) $(CLOCK_TREE_SPEF) $(CLOCK_TREE_BUILD)/bad \
	  $(CLOCK_TREE_BAD_MACRO) > $(CLOCK_TREE_BUILD)/bad/plant.log 2>&1 || \
	  { cat $(CLOCK_TREE_BUILD)/bad/plant.log; echo "the SRAM clock pin could not be planted"; exit 1; }
	@cat $(CLOCK_TREE_BUILD)/bad/plant.log
	@if $(CLOCK_TREE) --odb $(CLOCK_TREE_BUILD)/bad/6_final.odb --spef $(CLOCK_TREE_BUILD)/bad/6_final.spef \
	    --build $(CLOCK_TREE_BUILD)/bad/run > $(CLOCK_TREE_BUILD)/bad/run.log 2>&1; then \
	  cat $(CLOCK_TREE_BUILD)/bad/run.log; echo "run.py passed an SRAM clock pin on a leaf of the register tree"; exit 1; \
	fi
	@grep "^FAIL\|^CLOCK TREE" $(CLOCK_TREE_BUILD)/bad/run.log
	@for corner in slow typ fast; do \
	  grep -q "^FAIL $$corner advance $(CLOCK_TREE_BAD_MACRO)/A_CLK: " $(CLOCK_TREE_BUILD)/bad/run.log || \
	    { echo "run.py did not report the advance of $(CLOCK_TREE_BAD_MACRO) at $$corner"; exit 1; }; \
	done
	@grep "^FAIL" $(CLOCK_TREE_BUILD)/bad/run.log | grep -v " advance $(CLOCK_TREE_BAD_MACRO)/A_CLK: " | \
	  sed 's/: .*//' | sort > $(CLOCK_TREE_BUILD)/bad/other_fails.txt
	@grep "^FAIL" $(CLOCK_TREE_BUILD)/good.log | sed 's/: .*//' | sort > $(CLOCK_TREE_BUILD)/bad/good_fails.txt
	@test $$(grep -c "^FAIL .* advance $(CLOCK_TREE_BAD_MACRO)/A_CLK: " $(CLOCK_TREE_BUILD)/bad/run.log) -eq 3 && \
	  diff $(CLOCK_TREE_BUILD)/bad/good_fails.txt $(CLOCK_TREE_BUILD)/bad/other_fails.txt > /dev/null || \
	  { cat $(CLOCK_TREE_BUILD)/bad/run.log; echo "run.py failed more than the planted SRAM clock pin"; exit 1; }
	@echo "run.py fails the advance of $(CLOCK_TREE_BAD_MACRO) at every corner and nothing else"
