# cells and macros by RTL unit at both levels, from synthesis and the routed databases, against the plan's estimate
SIZE_TOP_SYNTHESIS ?= $(TOP_RESULTS)/1_2_yosys.v
SIZE_BANK_SYNTHESIS ?= $(BANK_RESULTS)/1_2_yosys.v
SIZE_BANK_ROUTED ?= $(BANK_RESULTS)/6_final.odb
# the top's routed column reads as waiting until this names the top's 6_final.odb
SIZE_TOP_ROUTED ?=
SIZE_DIR ?= build/size
SIZE_RUN = $(OPENROAD) -python -exit scripts/size_table.py --lef $(BANK_VIEWS)/tex_l1_bank.lef

.PHONY: size-table

# a netlist line of no known form and an absent database must each stop the count before the real one runs
size-table:
	mkdir -p $(SIZE_DIR)/cases
	$(SIZE_RUN) --top-synthesis tests/cases/size_unmapped_register.v --bank-synthesis $(SIZE_BANK_SYNTHESIS) \
	  --bank-routed $(SIZE_BANK_ROUTED) > $(SIZE_DIR)/cases/unmapped_register.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL unparsed line' $(SIZE_DIR)/cases/unmapped_register.log; then \
	  echo "size_table.py took tests/cases/size_unmapped_register.v without failing on its unparsed line"; exit 1; fi
	$(SIZE_RUN) --top-synthesis $(SIZE_TOP_SYNTHESIS) --bank-synthesis $(SIZE_BANK_SYNTHESIS) \
	  --bank-routed $(SIZE_DIR)/cases/absent.odb > $(SIZE_DIR)/cases/absent.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL no netlist or database' $(SIZE_DIR)/cases/absent.log; then \
	  echo "size_table.py ran without a partition database"; exit 1; fi
	$(SIZE_RUN) --top-synthesis $(SIZE_TOP_SYNTHESIS) --bank-synthesis $(SIZE_BANK_SYNTHESIS) \
	  --bank-routed $(SIZE_BANK_ROUTED) $(if $(SIZE_TOP_ROUTED),--top-routed $(SIZE_TOP_ROUTED)) \
	  --report $(SIZE_DIR)/size_table.txt
