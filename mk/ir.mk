PYTHON ?= python3

# IR maps and the bump table from the sign-off runs of both levels
IR_BANK_RUN ?= build/signoff/tex_l1_bank
IR_TOP_RUN ?= build/signoff/tex_l1
IR_MAPS ?= runs
IR_CASES ?= build/ir_cases
BUMP_PLAN ?= signoff/tex_l1.bumps.toml
BUMP_TABLE ?= $(HANDOFF)/bumps.rst
BUMP_PICTURE ?= runs/tex_l1_bumps.png

.PHONY: ir-maps ir-shares bump-table

# a map of each rail at each level at 1.25 times peak, after the maps have refused a run with no VSS voltages
ir-maps:
	mkdir -p $(IR_CASES)
	$(PYTHON) scripts/ir_maps.py --partition tests/cases/ir_empty_rail --out $(IR_CASES)/ir_empty_rail \
	  > $(IR_CASES)/ir_empty_rail.log 2>&1; \
	  if [ $$? -eq 0 ] || ! grep -q 'VSS.voltage.csv has no rows' $(IR_CASES)/ir_empty_rail.log; then \
	    cat $(IR_CASES)/ir_empty_rail.log; echo "ir_maps.py did not refuse tests/cases/ir_empty_rail"; exit 1; fi
	grep 'FAIL' $(IR_CASES)/ir_empty_rail.log
	$(PYTHON) scripts/ir_maps.py --partition $(IR_BANK_RUN) --top $(IR_TOP_RUN) --out $(IR_MAPS) \
	  --table $(IR_MAPS)/ir_maps.rst

# each level's drop in its sign-off report against its share of the limit, after a partition over its share
# has been refused
IR_SHARES ?= build/tex_l1/measure/ir_shares.txt
ir-shares:
	mkdir -p $(IR_CASES)
	$(PYTHON) scripts/check_ir.py --partition tests/cases/ir_over_share.json > $(IR_CASES)/ir_over_share.log 2>&1; \
	  if [ $$? -eq 0 ] || ! grep -q 'over its share' $(IR_CASES)/ir_over_share.log; then \
	    cat $(IR_CASES)/ir_over_share.log; echo "check_ir.py did not refuse tests/cases/ir_over_share.json"; exit 1; fi
	grep 'FAIL' $(IR_CASES)/ir_over_share.log
	$(PYTHON) scripts/check_ir.py --partition $(IR_BANK_RUN)/report.json --top $(IR_TOP_RUN)/report.json \
	  --report $(IR_SHARES)

# each bump's current at peak, for the integration notes, after a plan with an unfed bump has been refused
bump-table:
	mkdir -p $(IR_CASES)
	$(PYTHON) scripts/bump_table.py tests/cases/bumps_unfed.toml --run $(IR_TOP_RUN) --rst $(IR_CASES)/bumps_unfed.rst \
	  > $(IR_CASES)/bumps_unfed.log 2>&1; \
	  if [ $$? -eq 0 ] || ! grep -q 'B0_1 has no feed point' $(IR_CASES)/bumps_unfed.log; then \
	    cat $(IR_CASES)/bumps_unfed.log; echo "bump_table.py did not refuse tests/cases/bumps_unfed.toml"; exit 1; fi
	grep 'FAIL' $(IR_CASES)/bumps_unfed.log
	$(PYTHON) scripts/bump_table.py $(BUMP_PLAN) --run $(IR_TOP_RUN) --rst $(BUMP_TABLE) --picture $(BUMP_PICTURE)
