PYTHON ?= python3

# scan shift through every chain of a level's database, by default the routed one
LEVEL ?= tex_l1_bank
ODB ?= build/$(LEVEL)/results/asap7/$(LEVEL)/base/6_final.odb
PARTITION_ODB ?= build/tex_l1_bank/results/asap7/tex_l1_bank/base/$(notdir $(ODB))
CHECKS_ROOT ?= build
SCAN_SIMULATOR ?= icarus
SCAN_CASE_DIR = $(CHECKS_ROOT)/$(LEVEL)/checks/scan_sim_case

.PHONY: scan-sim four-state

# the partition with one scan input moved to functional data must fail in simulation before the level is checked
scan-sim:
	if $(PYTHON) scripts/scan_shift_sim.py tex_l1_bank --odb $(PARTITION_ODB) \
	  --edit tests/cases/scan_broken_chain.tcl --out $(SCAN_CASE_DIR); then \
	  echo "scan_shift_sim.py passed tests/cases/scan_broken_chain.tcl, which breaks a chain"; exit 1; \
	fi
	grep -q '^FAIL scan_out\[[0-9]*\] never repeats' $(SCAN_CASE_DIR)/scan_sim.rpt || \
	  { echo "scan_shift_sim.py did not fail tests/cases/scan_broken_chain.tcl in simulation"; exit 1; }
	$(PYTHON) scripts/scan_shift_sim.py $(LEVEL) --odb $(ODB) --simulator $(SCAN_SIMULATOR) \
	  $(if $(filter tex_l1,$(LEVEL)),--partition-odb $(PARTITION_ODB)) --out $(CHECKS_ROOT)/$(LEVEL)/checks/scan_sim

# no control output of the top RTL unknown after reset; the case must be caught on l2_req_valid first
four-state:
	$(PYTHON) scripts/four_state_sim.py --out $(CHECKS_ROOT)/tex_l1/checks/four_state_case \
	  --patch tests/cases/four_state_miss_queue_no_reset.patch --expect l2_req_valid
	# the epoch flop is the one register without a reset by design, so it powers up at either value
	$(PYTHON) scripts/four_state_sim.py --out $(CHECKS_ROOT)/tex_l1/checks/four_state_epoch0 --plusarg epoch=0
	$(PYTHON) scripts/four_state_sim.py --out $(CHECKS_ROOT)/tex_l1/checks/four_state_epoch1 --plusarg epoch=1
