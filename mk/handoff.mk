PYTHON ?= python3

# what chip integration takes from each level's final database: GDS, abstract, netlist, Liberty and SPEF at each
# corner, and the constraints of each mode
HANDOFF ?= build/handoff
HANDOFF_DIR = $(abspath $(HANDOFF))
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift capture
BANK_HANDOFF = $(HANDOFF)/tex_l1_bank
TOP_HANDOFF = $(HANDOFF)/tex_l1

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib \
  _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-check

handoff: $(call handoff_views,tex_l1_bank) $(call handoff_views,tex_l1)

# layout and netlist
$(BANK_HANDOFF)/tex_l1_bank.gds: $(BANK_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(BANK_HANDOFF)/tex_l1_bank.v: $(BANK_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/tex_l1.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/tex_l1.v: $(TOP_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# Liberty and SPEF of one corner a session, with the abstract from the slow one; the top is timed on the
# partition's own views of the same corner, written here from its final database
views_session = mkdir -p $(@D) && $(1) run LOG_DIR=$(HANDOFF_DIR)/logs/$(2) CORNERS=$(3) RUN_LOG_NAME_STEM=views_$(3) \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl VIEWS_SOURCE=$(CURDIR)/$(4)/6_final.odb \
  VIEWS_DIR=$(abspath $(@D)) VIEWS_SDC=$(CURDIR)/constraints/$(2).sdc
VIEWS_INPUTS = flow/scripts/write_views.tcl flow/scripts/extract.tcl
# the top's flow times at slow and fast alone, so its typical list is given here
TOP_HANDOFF_FLOW = $(TOP_FLOW) BANK_VIEWS=$(abspath $(BANK_HANDOFF)) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(REGISTER_FILE_LIBS) $$(BANK_VIEWS)/tex_l1_bank_typical.lib'

$(BANK_HANDOFF)/tex_l1_bank_slow.lib $(BANK_HANDOFF)/tex_l1_bank_slow.spef $(BANK_HANDOFF)/tex_l1_bank.lef &: \
  $(BANK_RESULTS)/6_final.odb constraints/tex_l1_bank.sdc $(VIEWS_INPUTS)
	$(call views_session,$(BANK_FLOW),tex_l1_bank,slow,$(BANK_RESULTS))

$(BANK_HANDOFF)/tex_l1_bank_%.lib $(BANK_HANDOFF)/tex_l1_bank_%.spef: $(BANK_RESULTS)/6_final.odb \
  constraints/tex_l1_bank.sdc $(VIEWS_INPUTS)
	$(call views_session,$(BANK_FLOW),tex_l1_bank,$*,$(BANK_RESULTS))

$(TOP_HANDOFF)/tex_l1_slow.lib $(TOP_HANDOFF)/tex_l1_slow.spef $(TOP_HANDOFF)/tex_l1.lef &: $(TOP_RESULTS)/6_final.odb \
  $(BANK_HANDOFF)/tex_l1_bank_slow.lib $(BANK_HANDOFF)/tex_l1_bank.lef constraints/tex_l1.sdc $(VIEWS_INPUTS)
	$(call views_session,$(TOP_HANDOFF_FLOW),tex_l1,slow,$(TOP_RESULTS))

$(TOP_HANDOFF)/tex_l1_%.lib $(TOP_HANDOFF)/tex_l1_%.spef: $(TOP_RESULTS)/6_final.odb $(BANK_HANDOFF)/tex_l1_bank_%.lib \
  $(BANK_HANDOFF)/tex_l1_bank.lef constraints/tex_l1.sdc $(VIEWS_INPUTS)
	$(call views_session,$(TOP_HANDOFF_FLOW),tex_l1,$*,$(TOP_RESULTS))

# constraints of each mode, one session each, since a session keeps what an earlier read_sdc set
mode_session = SIGNOFF_MODE=$(3) $(1) run LOG_DIR=$(HANDOFF_DIR)/logs/$(2) CORNERS=typical RUN_LOG_NAME_STEM=sdc_$(3) \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_mode_sdc.tcl SDC_SOURCE=$(CURDIR)/$(4)/6_final.odb \
  SDC_SPEF=$(abspath $(@D))/$(2)_typical.spef SDC_PROJECT=$(CURDIR)/constraints/$(2).sdc SDC_MODE=$(3) \
  SDC_OUT=$(abspath $@)

$(BANK_HANDOFF)/tex_l1_bank_%.sdc: $(BANK_RESULTS)/6_final.odb $(BANK_HANDOFF)/tex_l1_bank_typical.spef \
  constraints/tex_l1_bank.sdc flow/scripts/write_mode_sdc.tcl
	$(call mode_session,$(BANK_FLOW),tex_l1_bank,$*,$(BANK_RESULTS))

$(TOP_HANDOFF)/tex_l1_%.sdc: $(TOP_RESULTS)/6_final.odb $(TOP_HANDOFF)/tex_l1_typical.spef \
  $(BANK_HANDOFF)/tex_l1_bank_typical.lib $(BANK_HANDOFF)/tex_l1_bank.lef constraints/tex_l1.sdc flow/scripts/write_mode_sdc.tcl
	$(call mode_session,$(TOP_HANDOFF_FLOW),tex_l1,$*,$(TOP_RESULTS))

# every view present and readable, after the checker has refused a level whose abstract is empty and whose
# other views are missing
HANDOFF_CASE ?= build/handoff_cases/empty_abstract
handoff-check:
	rm -rf $(HANDOFF_CASE)
	mkdir -p $(HANDOFF_CASE)/tex_l1_bank
	touch $(HANDOFF_CASE)/tex_l1_bank/tex_l1_bank.lef
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_CASE) --levels tex_l1_bank > $(HANDOFF_CASE).log 2>&1; \
	  if [ $$? -eq 0 ] || ! grep -q 'tex_l1_bank.lef is empty' $(HANDOFF_CASE).log; then \
	    cat $(HANDOFF_CASE).log; echo "check_handoff.py did not refuse an empty abstract"; exit 1; fi
	grep -e 'is empty' -e 'failures' $(HANDOFF_CASE).log
	$(PYTHON) scripts/check_handoff.py $(HANDOFF) --levels tex_l1_bank tex_l1 \
	  --built-abstract $(BANK_VIEWS)/tex_l1_bank.lef --report $(HANDOFF)/check.txt
