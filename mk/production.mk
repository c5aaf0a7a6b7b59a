# PRODUCTION TEST FILES
# The chain map and the pin list are written from the final database and
# committed. check-scan and pin-list hold a database to them.
PRODUCTION_ODB   ?= $(FINAL_ODB)
PRODUCTION_BUILD ?= build/production
CHAIN_MAP_FILE    = doc/production/chain_map.tsv
PIN_LIST_FILE     = doc/production/pin_list.tsv
CHAIN_MAP_CHECK   = $(PYTHON) tests/check_scan.py --threads $(NUM_CORES)
PIN_LIST_CHECK    = $(PYTHON) tests/pin_list.py

.PHONY: chain-map pin-list-file chain-map-bad chain-map-refuse pin-list-file-bad pin-list-file-refuse \
        production-bad

chain-map:
	$(CHAIN_MAP_CHECK) --odb $(PRODUCTION_ODB) --write $(CHAIN_MAP_FILE)

pin-list-file:
	$(PIN_LIST_CHECK) --odb $(PRODUCTION_ODB) --out $(PRODUCTION_BUILD)/pin_list --write $(PIN_LIST_FILE)

# BAD CASES
# Each plants one difference in a file freshly written from the database, and
# the check must report that difference and nothing else.
CHAIN_MAP_BAD  = $(PRODUCTION_BUILD)/chain_map_bad
CHAIN_MAP_SWAP = 2 40 41
chain-map-bad:
	@mkdir -p $(CHAIN_MAP_BAD)
	@$(CHAIN_MAP_CHECK) --odb $(PRODUCTION_ODB) --write $(CHAIN_MAP_BAD)/database.tsv > $(CHAIN_MAP_BAD)/write.log 2>&1 || \
	  { cat $(CHAIN_MAP_BAD)/write.log; echo "check_scan.py wrote no chain map from $(PRODUCTION_ODB)"; exit 1; }
	@$(PYTHON) tests/cases/chain_map_bad/swap_flops.py $(CHAIN_MAP_BAD)/database.tsv $(CHAIN_MAP_BAD)/chain_map.tsv \
	  $(CHAIN_MAP_BAD)/expected.txt $(CHAIN_MAP_SWAP)
	@if $(CHAIN_MAP_CHECK) --odb $(PRODUCTION_ODB) --map $(CHAIN_MAP_BAD)/chain_map.tsv > $(CHAIN_MAP_BAD)/check.log 2>&1; then \
	  cat $(CHAIN_MAP_BAD)/check.log; echo "check_scan.py passed a chain map with two flops swapped"; exit 1; \
	fi
	@grep "^FAIL\|^FAILED" $(CHAIN_MAP_BAD)/check.log
	@grep "^FAIL " $(CHAIN_MAP_BAD)/check.log | diff $(CHAIN_MAP_BAD)/expected.txt - > /dev/null || \
	  { echo "check_scan.py did not report exactly the swapped flops"; exit 1; }
	@echo "check_scan.py reports the two swapped flops and nothing else"

# The bad scan case breaks the scan rules, so no chain map may be written from it
CHAIN_MAP_REFUSE = $(PRODUCTION_BUILD)/chain_map_refuse
chain-map-refuse:
	@mkdir -p $(CHAIN_MAP_REFUSE)
	@rm -f $(CHAIN_MAP_REFUSE)/chain_map.tsv
	@if $(CHAIN_MAP_CHECK) --def tests/cases/scan_bad/stitched.def --write $(CHAIN_MAP_REFUSE)/chain_map.tsv \
	    > $(CHAIN_MAP_REFUSE)/write.log 2>&1; then \
	  cat $(CHAIN_MAP_REFUSE)/write.log; echo "check_scan.py wrote a chain map from a case that breaks the scan rules"; exit 1; \
	fi
	@grep "^FAIL\|^FAILED" $(CHAIN_MAP_REFUSE)/write.log
	@grep -q "^FAIL chain map write: " $(CHAIN_MAP_REFUSE)/write.log && test ! -e $(CHAIN_MAP_REFUSE)/chain_map.tsv || \
	  { echo "check_scan.py did not refuse the chain map"; exit 1; }
	@echo "check_scan.py refuses to write a chain map from the bad scan case"

PIN_LIST_BAD   = $(PRODUCTION_BUILD)/pin_list_bad
PIN_LIST_PLANT = u_pad_jtag_tdo drive_ma 30
pin-list-file-bad:
	@mkdir -p $(PIN_LIST_BAD)
	@$(PIN_LIST_CHECK) --odb $(PRODUCTION_ODB) --out $(PIN_LIST_BAD) --write $(PIN_LIST_BAD)/database.tsv \
	    > $(PIN_LIST_BAD)/write.log 2>&1 || \
	  { cat $(PIN_LIST_BAD)/write.log; echo "pin_list.py wrote no pin list from $(PRODUCTION_ODB)"; exit 1; }
	@$(PYTHON) tests/cases/pin_list_file_bad/plant_field.py $(PIN_LIST_BAD)/database.tsv $(PIN_LIST_BAD)/bad.tsv \
	  $(PIN_LIST_BAD)/expected.txt $(PIN_LIST_PLANT)
	@if $(PIN_LIST_CHECK) --odb $(PRODUCTION_ODB) --out $(PIN_LIST_BAD) --list $(PIN_LIST_BAD)/bad.tsv \
	    > $(PIN_LIST_BAD)/check.log 2>&1; then \
	  cat $(PIN_LIST_BAD)/check.log; echo "pin_list.py passed a pin list with a wrong drive strength"; exit 1; \
	fi
	@grep "^FAIL\|^FAILED" $(PIN_LIST_BAD)/check.log
	@grep "^FAIL " $(PIN_LIST_BAD)/check.log | diff $(PIN_LIST_BAD)/expected.txt - > /dev/null || \
	  { echo "pin_list.py did not report exactly the planted drive strength"; exit 1; }
	@echo "pin_list.py reports the planted drive strength and nothing else"

# The pads table with spi_miso and jtag_tdo swapped fails the checks, so no pin list may be written
PIN_LIST_REFUSE = $(PRODUCTION_BUILD)/pin_list_refuse
pin-list-file-refuse:
	@mkdir -p $(PIN_LIST_REFUSE)
	@rm -f $(PIN_LIST_REFUSE)/pin_list.tsv
	@if $(PIN_LIST_CHECK) --odb $(PRODUCTION_ODB) --pads tests/cases/pin_list_bad/pads.tsv --out $(PIN_LIST_REFUSE)/database \
	    --write $(PIN_LIST_REFUSE)/pin_list.tsv > $(PIN_LIST_REFUSE)/write.log 2>&1; then \
	  cat $(PIN_LIST_REFUSE)/write.log; echo "pin_list.py wrote a pin list against a wrong pads table"; exit 1; \
	fi
	@grep "^FAIL\|^FAILED" $(PIN_LIST_REFUSE)/write.log
	@grep -q "^FAIL pin list write: " $(PIN_LIST_REFUSE)/write.log && test ! -e $(PIN_LIST_REFUSE)/pin_list.tsv || \
	  { echo "pin_list.py did not refuse the pin list"; exit 1; }
	@echo "pin_list.py refuses to write a pin list against the bad pads table"

production-bad: chain-map-bad chain-map-refuse pin-list-file-bad pin-list-file-refuse
