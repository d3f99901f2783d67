RELEASE = build/release
RELEASE_JOBS = 4

# threads of each branch, chosen so that the branches running at one time add up to the machine's 15 cores
RELEASE_BANK_CORES = 14
RELEASE_TOP_CORES = 10
RELEASE_BANK_CHECK_CORES = 5
RELEASE_TOP_SIGNOFF_CORES = 13
RELEASE_FLAT_CORES = 8

# sign-off runs and own checks, in the order of the summary
RELEASE_ITEMS = four_state signoff_tex_l1_bank handoff_tex_l1_bank scan_sim_tex_l1_bank signoff_tex_l1 handoff \
  scan_sim_tex_l1 measure flat_timing ir_shares

# an item's output goes to NAME.log and its exit status to NAME.status, so that a failure stops no other item
release_item = { $(2); } > $(RELEASE)/$(1).log 2>&1; echo $$? > $(RELEASE)/$(1).status
release_build = $(2) > $(RELEASE)/$(1).log 2>&1 || { tail -20 $(RELEASE)/$(1).log; exit 1; }; touch $(RELEASE)/$(1).built

.PHONY: signoff release-items

# an item whose build failed is not run and counts as failed
signoff:
	rm -rf $(RELEASE)
	mkdir -p $(RELEASE)
	$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) release-items; \
	status=0; \
	for level in tex_l1_bank tex_l1; do \
	  [ -f $(RELEASE)/$$level.built ] || { echo "$$level not built, see $(RELEASE)/$$level.log"; status=1; }; \
	done; \
	grep -h '^SIGNOFF ' $(RELEASE)/signoff_*.log 2>/dev/null; \
	for item in $(RELEASE_ITEMS); do \
	  if [ ! -f $(RELEASE)/$$item.status ]; then verdict="NOT RUN"; status=1; \
	  elif [ "$$(cat $(RELEASE)/$$item.status)" = 0 ]; then verdict=PASS; \
	  else verdict=FAIL; status=1; fi; \
	  printf '%-22s %-8s %s\n' $$item "$$verdict" $(RELEASE)/$$item.log; \
	done; \
	exit $$status

release-items: $(addprefix $(RELEASE)/,$(addsuffix .status,$(RELEASE_ITEMS)))

# partition to its views, with the four-state simulation of the RTL beside it
$(RELEASE)/tex_l1_bank.built:
	$(call release_build,tex_l1_bank,$(MAKE) --no-print-directory -j1 bank-views VIEWS_STAGE=6_final \
	  NUM_CORES=$(RELEASE_BANK_CORES))

$(RELEASE)/four_state.status:
	$(call release_item,four_state,$(MAKE) --no-print-directory four-state)

# top to GDS on the partition's final views, holding back bank-views, which would run the partition's ECO again
$(RELEASE)/tex_l1.built: $(RELEASE)/tex_l1_bank.built
	$(call release_build,tex_l1,$(MAKE) --no-print-directory -j1 -o bank-views top-final NUM_CORES=$(RELEASE_TOP_CORES))

# partition's checks one after another, beside the top's stages ahead of detailed routing, which reached 41.4 GB on
# 10 threads in run R3
$(RELEASE)/signoff_tex_l1_bank.status: $(RELEASE)/tex_l1_bank.built
	$(call release_item,signoff_tex_l1_bank,$(SIGNOFF) run -j $(RELEASE_BANK_CHECK_CORES) signoff/tex_l1_bank.toml)

$(RELEASE)/handoff_tex_l1_bank.status: $(RELEASE)/tex_l1_bank.built | $(RELEASE)/signoff_tex_l1_bank.status
	$(call release_item,handoff_tex_l1_bank,$(MAKE) --no-print-directory -j1 $(call handoff_views,tex_l1_bank) \
	  NUM_CORES=$(RELEASE_BANK_CHECK_CORES))

$(RELEASE)/scan_sim_tex_l1_bank.status: $(RELEASE)/tex_l1_bank.built | $(RELEASE)/handoff_tex_l1_bank.status
	$(call release_item,scan_sim_tex_l1_bank,$(MAKE) --no-print-directory scan-sim LEVEL=tex_l1_bank)

# top's sign-off run, after the partition's, whose verdict its levels check reads
$(RELEASE)/signoff_tex_l1.status: $(RELEASE)/tex_l1.built $(RELEASE)/signoff_tex_l1_bank.status
	$(call release_item,signoff_tex_l1,$(SIGNOFF) run -j $(RELEASE_TOP_SIGNOFF_CORES) signoff/tex_l1.toml)

# top's views and checks on its final database, one thread each, beside its sign-off run
$(RELEASE)/handoff.status: $(RELEASE)/tex_l1.built $(RELEASE)/handoff_tex_l1_bank.status
	$(call release_item,handoff,$(MAKE) --no-print-directory -j1 handoff handoff-check NUM_CORES=1)

$(RELEASE)/scan_sim_tex_l1.status: $(RELEASE)/tex_l1.built
	$(call release_item,scan_sim_tex_l1,$(MAKE) --no-print-directory scan-sim LEVEL=tex_l1)

$(RELEASE)/measure.status: $(RELEASE)/tex_l1.built | $(RELEASE)/scan_sim_tex_l1.status
	$(call release_item,measure,$(MAKE) --no-print-directory -j1 -k measure-threshold measure-floorplan measure-clock \
	  MEASURE_STAGE=6_final NUM_CORES=1)

# checks that read both sign-off runs
$(RELEASE)/flat_timing.status: $(RELEASE)/signoff_tex_l1.status $(RELEASE)/signoff_tex_l1_bank.status
	$(call release_item,flat_timing,$(MAKE) --no-print-directory flat-timing FLAT_THREADS=$(RELEASE_FLAT_CORES))

$(RELEASE)/ir_shares.status: $(RELEASE)/signoff_tex_l1.status $(RELEASE)/signoff_tex_l1_bank.status
	$(call release_item,ir_shares,$(MAKE) --no-print-directory ir-shares)
