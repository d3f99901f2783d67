# one stage of the flow at both levels, 6_final once routed; each recipe first shows its script rejecting a bad input
MEASURE_STAGE ?= 3_place
BANK_MEASURE_SOURCE ?= $(CURDIR)/$(BANK_RESULTS)/$(MEASURE_STAGE).odb
TOP_MEASURE_SOURCE ?= $(CURDIR)/$(TOP_RESULTS)/$(MEASURE_STAGE).odb
BANK_MEASURE_DIR ?= $(CURDIR)/build/tex_l1_bank/measure
TOP_MEASURE_DIR ?= $(CURDIR)/build/tex_l1/measure
BANK_MEASURE_FLOW = $(BANK_FLOW) LOG_DIR=$(BANK_MEASURE_DIR)/logs
TOP_MEASURE_FLOW = $(TOP_FLOW) LOG_DIR=$(TOP_MEASURE_DIR)/logs

# a run on a bad input that must fail for the named cause, its output kept in the log
measure_refuse = mkdir -p $(dir $(strip $(2))); $(1) > $(strip $(2)) 2>&1; status=$$?; \
  if [ $$status -eq 0 ] || ! grep -q "$(strip $(3))" $(strip $(2)); then \
    echo "$(strip $(2)): no failure on '$(strip $(3))'"; exit 1; fi

.PHONY: measure measure-threshold measure-floorplan measure-clock

measure: measure-threshold measure-floorplan measure-clock ir-shares

# SLVT share of the standard cells at each level and over the whole design
measure-threshold:
	$(call measure_refuse,$(OPENROAD) -python -exit scripts/check_threshold.py tex_l1_bank tests/cases/slvt_heavy.def,\
	  $(BANK_MEASURE_DIR)/cases/slvt_heavy.log,SLVT cells)
	$(OPENROAD) -python -exit scripts/check_threshold.py tex_l1_bank $(BANK_MEASURE_SOURCE) \
	  --report $(BANK_MEASURE_DIR)/threshold.txt
	$(OPENROAD) -python -exit scripts/check_threshold.py tex_l1 $(TOP_MEASURE_SOURCE) \
	  --partition $(BANK_MEASURE_SOURCE) --report $(TOP_MEASURE_DIR)/threshold.txt

# partition utilization from its floorplan on, channels and spine of the top
measure-floorplan:
	$(call measure_refuse,$(OPENROAD) -python -exit scripts/measure_floorplan.py tex_l1_bank \
	  tests/cases/bank_sparse_floorplan.def,$(BANK_MEASURE_DIR)/cases/bank_sparse_floorplan.log,at the start)
	$(call measure_refuse,$(OPENROAD) -python -exit scripts/measure_floorplan.py tex_l1 tests/cases/top_wide_channels.def \
	  --lef tests/cases/tex_l1_bank_outline.lef,$(TOP_MEASURE_DIR)/cases/top_wide_channels.log,FAIL channels: spine)
	$(OPENROAD) -python -exit scripts/measure_floorplan.py tex_l1_bank $(BANK_RESULTS)/2_floorplan.odb \
	  $(BANK_MEASURE_SOURCE) --report $(BANK_MEASURE_DIR)/floorplan.txt
	$(OPENROAD) -python -exit scripts/measure_floorplan.py tex_l1 $(TOP_MEASURE_SOURCE) \
	  --report $(TOP_MEASURE_DIR)/floorplan.txt

# clock insertion at both corners, the partition's own and the top's into every partition, with the top's targets
# for its partition pins, boundary skew and hold buffers
measure-clock:
	$(call measure_refuse,$(PYTHON) scripts/clock_insertion.py tex_l1_bank tests/cases/clock_no_tree.tsv,\
	  $(BANK_MEASURE_DIR)/cases/clock_no_tree.log,no clock tree)
	for cause in "partition clk pins" "boundary skew" "hold buffers"; do \
	  $(call measure_refuse,$(PYTHON) scripts/clock_insertion.py tex_l1 tests/cases/clock_spread_partitions.tsv \
	    --lib tests/cases/clock_bank_view.lib,$(TOP_MEASURE_DIR)/cases/clock_spread_partitions.log,FAIL $$cause); \
	done
	for corner in slow fast; do \
	  $(BANK_MEASURE_FLOW) run CORNERS=$$corner RUN_LOG_NAME_STEM=measure_clock_$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/measure_clock.tcl MEASURE_SOURCE=$(BANK_MEASURE_SOURCE) \
	    MEASURE_SDC=$(CURDIR)/constraints/tex_l1_bank.sdc CLOCK_TABLE=$(BANK_MEASURE_DIR)/clock_$$corner.tsv || exit 1; \
	  $(TOP_MEASURE_FLOW) run CORNERS=$$corner RUN_LOG_NAME_STEM=measure_clock_$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/measure_clock.tcl MEASURE_SOURCE=$(TOP_MEASURE_SOURCE) \
	    MEASURE_SDC=$(CURDIR)/constraints/tex_l1.sdc CLOCK_TABLE=$(TOP_MEASURE_DIR)/clock_$$corner.tsv || exit 1; \
	done
	status=0; \
	for corner in slow fast; do \
	  $(PYTHON) scripts/clock_insertion.py tex_l1_bank $(BANK_MEASURE_DIR)/clock_$$corner.tsv \
	    --report $(BANK_MEASURE_DIR)/clock_$$corner.txt || status=1; \
	  $(PYTHON) scripts/clock_insertion.py tex_l1 $(TOP_MEASURE_DIR)/clock_$$corner.tsv \
	    --partition $(BANK_MEASURE_DIR)/clock_$$corner.tsv --lib $(BANK_VIEWS)/tex_l1_bank_$$corner.lib \
	    --report $(TOP_MEASURE_DIR)/clock_$$corner.txt || status=1; \
	done; \
	exit $$status


# Detours of the top's global route (flow/scripts/route_detours.tcl, scripts/route_detours.py): nets routed over
# 150 um and 2.5 times their pins' half perimeter, and the worst slack on global-route parasitics. It judges a change
# at global routing; the script is first seen to refuse a report with an unparsed line.
DETOUR_SOURCE ?= $(CURDIR)/$(TOP_RESULTS)/5_1_grt.odb
DETOUR_GUIDE ?= $(dir $(DETOUR_SOURCE))route.guide
.PHONY: top-detours
top-detours:
	$(call measure_refuse,$(PYTHON) scripts/route_detours.py tests/cases/detours_unparsed.txt,\
	  $(TOP_MEASURE_DIR)/cases/detours_unparsed.log,unparsed line)
	$(TOP_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_detours.tcl RUN_LOG_NAME_STEM=route_detours \
	  DETOUR_ODB=$(DETOUR_SOURCE) DETOUR_GUIDE=$(DETOUR_GUIDE) DETOUR_OUT=$(TOP_MEASURE_DIR)/detours/lengths.txt
	$(PYTHON) scripts/route_detours.py $(TOP_MEASURE_DIR)/detours/lengths.txt --report $(TOP_MEASURE_DIR)/detours.txt
	cat $(TOP_MEASURE_DIR)/detours/lengths.txt.timing
