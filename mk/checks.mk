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
	$(PYTHON) scripts/four_state_sim.py --out $(CHECKS_ROOT)/tex_l1/checks/four_state

# the stale fill run on a copy of the RTL whose initialization no longer waits for the reads of the current epoch
# owed from before an earlier release must fail, on a fill taken for the wrong request or on ready rising too early;
# -O0 because the bench is built for this one short run
BENCH_CASE_DIR = $(CHECKS_ROOT)/tex_l1/checks/bench_cases
BENCH_CASE = tests/cases/bench_stale_fill_no_wait.patch
BENCH_CASE_RTL = $(BENCH_CASE_DIR)/rtl
BENCH_RTL = $(addprefix $(BENCH_CASE_DIR)/,rtl/tex_l1_pkg.sv rtl/tex_l1.sv \
  $(filter-out rtl/tex_l1_pkg.sv rtl/tex_l1.sv,$(wildcard rtl/tex_l1_*.sv))) $(wildcard rtl/models/*.v)

bench-cases:
	rm -rf $(BENCH_CASE_RTL)
	mkdir -p $(BENCH_CASE_RTL)
	cp rtl/*.sv $(BENCH_CASE_RTL)
	patch --quiet -d $(BENCH_CASE_DIR) -p1 < $(BENCH_CASE) || { echo "$(BENCH_CASE) does not apply to rtl/"; exit 1; }
	$(PYTHON) -c 'import pathlib, sys; sys.path.insert(0, "scripts"); import scan_shift_sim as sim; \
	  work = pathlib.Path("$(BENCH_CASE_DIR)"); sim.write_sequential_models(work / "cells.v"); sim.macro_models(work)'
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style --top-module tex_l1_tb \
	  --Mdir $(BENCH_CASE_DIR)/obj -o bench -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(BENCH_RTL) $(BENCH_CASE_DIR)/fakeram_*.v $(BENCH_CASE_DIR)/cells.v tb/tex_l1_tb.sv \
	  > $(BENCH_CASE_DIR)/build.log 2>&1 || { echo "bench not built, see $(BENCH_CASE_DIR)/build.log"; exit 1; }
	$(BENCH_CASE_DIR)/obj/bench +test=stale_fill +period_ns=1.111 > $(BENCH_CASE_DIR)/stale_fill.log 2>&1; \
	  if grep -q '^BENCH PASS' $(BENCH_CASE_DIR)/stale_fill.log || \
	    ! grep -Eq '^BENCH FAIL stale_fill: (lane [01] tag .*: data |req[01]_ready rose with .* owed)' \
	      $(BENCH_CASE_DIR)/stale_fill.log; then \
	    echo "the stale fill run did not fail on the RTL changed by $(BENCH_CASE):"; \
	    tail -3 $(BENCH_CASE_DIR)/stale_fill.log; exit 1; fi
	grep '^BENCH FAIL' $(BENCH_CASE_DIR)/stale_fill.log
