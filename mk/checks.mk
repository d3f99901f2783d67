PYTHON ?= python3

# scan shift through every chain of a level's database, by default the routed one
LEVEL ?= tex_l1_bank
ODB ?= build/$(LEVEL)/results/asap7/$(LEVEL)/base/6_final.odb
PARTITION_ODB ?= build/tex_l1_bank/results/asap7/tex_l1_bank/base/$(notdir $(ODB))
CHECKS_ROOT ?= build
SCAN_SIMULATOR ?= icarus
SCAN_CASE_DIR = $(CHECKS_ROOT)/$(LEVEL)/checks/scan_sim_case

.PHONY: scan-sim four-state bench-cases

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

# the reset run with its waiver taken away asserts rst_n with fills owed, which the bench's epoch rule monitor
# must stop; -O0 because the bench is built for this one short run
BENCH_CASE_DIR = $(CHECKS_ROOT)/tex_l1/checks/bench_cases
BENCH_CASE = tests/cases/bench_reset_with_fills_owed.args
BENCH_RTL = rtl/tex_l1_pkg.sv rtl/tex_l1.sv $(filter-out rtl/tex_l1_pkg.sv,$(wildcard rtl/tex_l1_*.sv)) $(wildcard rtl/models/*.v)

bench-cases:
	mkdir -p $(BENCH_CASE_DIR)
	$(PYTHON) -c 'import pathlib, sys; sys.path.insert(0, "scripts"); import scan_shift_sim as sim; \
	  work = pathlib.Path("$(BENCH_CASE_DIR)"); sim.write_sequential_models(work / "cells.v"); sim.macro_models(work)'
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style --top-module tex_l1_tb \
	  --Mdir $(BENCH_CASE_DIR)/obj -o bench -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(BENCH_RTL) $(BENCH_CASE_DIR)/fakeram_*.v $(BENCH_CASE_DIR)/cells.v tb/tex_l1_tb.sv \
	  > $(BENCH_CASE_DIR)/build.log 2>&1 || { echo "bench not built, see $(BENCH_CASE_DIR)/build.log"; exit 1; }
	$(BENCH_CASE_DIR)/obj/bench $$(cat $(BENCH_CASE)) +period_ns=1.111 > $(BENCH_CASE_DIR)/reset_strict.log 2>&1; \
	  if grep -q '^BENCH PASS' $(BENCH_CASE_DIR)/reset_strict.log || \
	    ! grep -q '^BENCH FAIL reset_core: epoch rule: rst_n asserted with' $(BENCH_CASE_DIR)/reset_strict.log; then \
	    echo "the bench took $(BENCH_CASE) without its epoch rule failure:"; tail -3 $(BENCH_CASE_DIR)/reset_strict.log; \
	    exit 1; fi
	grep '^BENCH FAIL' $(BENCH_CASE_DIR)/reset_strict.log
