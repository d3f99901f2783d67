NUM_CORES ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
OPENROAD ?= openroad

# the platform sets its own list, so ours goes on make's command line; DFFHQx4 has no scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
BANK_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tex_l1_bank/config.mk WORK_HOME=$(CURDIR)/build/tex_l1_bank
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tex_l1/config.mk WORK_HOME=$(CURDIR)/build/tex_l1

BANK_RESULTS = build/tex_l1_bank/results/asap7/tex_l1_bank/base
TOP_RESULTS = build/tex_l1/results/asap7/tex_l1/base
BANK_VIEWS = build/tex_l1_bank/views

.PHONY: model plans bank-synth bank-floorplan bank-place bank-cts bank-route bank-eco bank-final bank-views \
	top-synth top-floorplan top-place top-cts top-route top-eco top-final \
	early check-floorplan timing-place pictures signoff own-checks ci

model:
	$(MAKE) -C model model

# floorplan numbers and the bump plan
plans: build/tex_l1_bank/plan/plan.mk build/tex_l1/plan/plan.mk

build/tex_l1_bank/plan/plan.mk: scripts/floorplan.py
	$(PYTHON) scripts/floorplan.py tex_l1_bank --out build/tex_l1_bank/plan

build/tex_l1/plan/plan.mk: scripts/floorplan.py
	$(PYTHON) scripts/floorplan.py tex_l1 --out build/tex_l1/plan --bumps signoff/tex_l1.bumps.toml

# partition
bank-synth: build/tex_l1_bank/plan/plan.mk
	$(BANK_FLOW) synth

bank-floorplan: bank-synth
	$(BANK_FLOW) floorplan

bank-place: bank-floorplan
	$(BANK_FLOW) place

bank-cts: bank-place
	$(BANK_FLOW) cts

bank-route: bank-cts
	$(BANK_FLOW) route

# repairs what the routed database still misses, and leaves it alone when nothing does; ECO_REPORT_ONLY=1 only
# reports. The report session extracts the SPEF that the repairing session times with, so that the repairing
# session keeps the router's patches and routes only the nets that it touched
ECO_REPORT_ONLY ?= 0
eco = $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_report ECO_REPORT_ONLY=1 && \
  if [ $(ECO_REPORT_ONLY) != 1 ]; then $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
    ECO_SPEF=$(CURDIR)/$(2)/5_4_eco_before.spef; fi

bank-eco: bank-route
	$(call eco,$(BANK_FLOW),$(BANK_RESULTS))

bank-final: bank-eco
	$(BANK_FLOW) finish

# abstract and timing views of the routed partition, one corner a session; CI's early top takes the placed one's,
# and a top that starts before the partition is routed takes those after its tree (VIEWS_STAGE=4_cts)
VIEWS_STAGE ?= 6_final
views_step = $(if $(filter 3_place,$(VIEWS_STAGE)),bank-place,$(if $(filter 4_cts,$(VIEWS_STAGE)),bank-cts,bank-final))
bank-views: $(views_step)
	mkdir -p $(BANK_VIEWS)
	# rewriting views of an unchanged partition would put the top's synthesis out of date in the flow
	if [ "$$(cat $(BANK_VIEWS)/stage 2>/dev/null)" = $(VIEWS_STAGE) ] && \
	  [ $(BANK_VIEWS)/tex_l1_bank_fast.lib -nt $(BANK_RESULTS)/$(VIEWS_STAGE).odb ]; then \
	  echo "views of $(VIEWS_STAGE) are up to date"; exit 0; fi; \
	rm -f $(BANK_VIEWS)/stage; \
	for corner in slow typical fast; do \
	  $(BANK_FLOW) run CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	    VIEWS_SOURCE=$(CURDIR)/$(BANK_RESULTS)/$(VIEWS_STAGE).odb VIEWS_DIR=$(CURDIR)/$(BANK_VIEWS) \
	    VIEWS_SDC=$(CURDIR)/constraints/tex_l1_bank.sdc || exit 1; \
	done; \
	echo $(VIEWS_STAGE) > $(BANK_VIEWS)/stage

# top, with the partition as a hardened block
top-synth: build/tex_l1/plan/plan.mk bank-views
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

top-eco: top-route
	$(call eco,$(TOP_FLOW),$(TOP_RESULTS))

top-final: top-eco
	$(TOP_FLOW) finish

# constraints and taps at every level, on the placed partition and on the top as far as it is built
early:
	$(SIGNOFF) run signoff/tex_l1_bank.toml --early $(BANK_RESULTS)/3_place.odb
	if [ $(TOP_RESULTS)/3_place.odb -nt $(TOP_RESULTS)/1_2_yosys.v ]; then \
	  $(SIGNOFF) run signoff/tex_l1.toml --early $(TOP_RESULTS)/3_place.odb; \
	else \
	  $(SIGNOFF) run signoff/tex_l1.toml --early $(TOP_RESULTS)/1_2_yosys.v; \
	fi

# floorplan and scan targets, and the checker's own failure on a bad floorplan
check-floorplan: build/tex_l1_bank/plan/plan.mk build/tex_l1/plan/plan.mk
	$(OPENROAD) -python -exit scripts/check_floorplan.py tex_l1_bank $(BANK_RESULTS)/3_place.odb
	if [ $(TOP_RESULTS)/3_place.odb -nt $(TOP_RESULTS)/1_2_yosys.v ]; then \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py tex_l1 $(TOP_RESULTS)/3_place.odb; \
	fi
	if $(OPENROAD) -python -exit scripts/check_floorplan.py tex_l1_bank tests/cases/bank_bad_floorplan.def; then \
	  echo "check_floorplan.py passed tests/cases/bank_bad_floorplan.def, which breaks the floorplan"; exit 1; \
	fi

# slack with placement parasitics at each corner, and cells by threshold flavour, into build/LEVEL/logs
timing-place:
	for corner in slow fast; do \
	  $(BANK_FLOW) run CORNERS=$$corner RUN_LOG_NAME_STEM=timing_place_$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl REPORT_SOURCE=$(CURDIR)/$(BANK_RESULTS)/3_place.odb \
	    REPORT_SDC=$(CURDIR)/constraints/tex_l1_bank.sdc || exit 1; \
	  $(TOP_FLOW) run CORNERS=$$corner RUN_LOG_NAME_STEM=timing_place_$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl REPORT_SOURCE=$(CURDIR)/$(TOP_RESULTS)/3_place.odb \
	    REPORT_SDC=$(CURDIR)/constraints/tex_l1.sdc || exit 1; \
	done

# placement pictures by default, routed ones with PICTURE_STAGE=6_final
PICTURE_STAGE ?= 3_place
picture_name = $(if $(filter 6_final,$(PICTURE_STAGE)),route,place)
pictures:
	QT_QPA_PLATFORM=offscreen $(BANK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_SOURCE=$(CURDIR)/$(BANK_RESULTS)/$(PICTURE_STAGE).odb PICTURE_ROUTED=$(if $(filter 6_final,$(PICTURE_STAGE)),1,0) \
	  PICTURE=$(CURDIR)/runs/tex_l1_bank_$(picture_name).png
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_SOURCE=$(CURDIR)/$(TOP_RESULTS)/$(PICTURE_STAGE).odb PICTURE_ROUTED=$(if $(filter 6_final,$(PICTURE_STAGE)),1,0) \
	  PICTURE=$(CURDIR)/runs/tex_l1_$(picture_name).png
	convert runs/tex_l1_$(picture_name).png -resize 800x runs/tex_l1_$(picture_name)_small.png

# the project's own checks on both final levels, one after another; make signoff runs them beside the sign-off runs
own-checks:
	status=0; \
	$(MAKE) scan-sim LEVEL=tex_l1_bank || status=1; \
	$(MAKE) scan-sim LEVEL=tex_l1 || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) -k measure MEASURE_STAGE=6_final || status=1; \
	exit $$status

ci:
	$(SIGNOFF) run signoff/tex_l1_bank.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/tex_l1.toml --only lock,design,bench,coverage,mutants
	$(MAKE) bench-cases
	$(MAKE) bank-place
	$(MAKE) top-synth VIEWS_STAGE=3_place
	$(MAKE) early
	$(MAKE) check-floorplan

# global route overflow of the placed top, figures in build/tex_l1/measure, map in runs/
MEASURE_SOURCE ?= $(CURDIR)/$(TOP_RESULTS)/3_place.odb
MEASURE_DIR ?= $(CURDIR)/build/tex_l1/measure
CONGESTION_PICTURE ?= $(CURDIR)/runs/tex_l1_congestion.png

.PHONY: top-overflow

top-overflow:
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) run OR_ARGS=-gui RUN_LOG_NAME_STEM=top_overflow \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_overflow.tcl MEASURE_SOURCE=$(MEASURE_SOURCE) \
	  MEASURE_DIR=$(MEASURE_DIR) CONGESTION_PICTURE=$(CONGESTION_PICTURE)

include $(wildcard mk/*.mk)
