# ------------------------------------------------------------------------------
# views.mk - hand-off views of a routed database, for chip integration
# ------------------------------------------------------------------------------

# make -j6 views writes into VIEWS_DIR, from the routed database VIEWS_ODB and
# its GDS, with the kit in VIEWS_PLATFORM (empty: the installed kit):
#   DESIGN.gds                  copy of the database's GDS
#   DESIGN.v, DESIGN_pg.v       netlist without and with supply pins
#   DESIGN.lef                  abstract
#   DESIGN_func.sdc, _shift.sdc constraints of each mode, as read on the layout
#   DESIGN_SS.lib, _TT, _FF     timing model of each corner, func mode
#   DESIGN_SS.spef, _TT, _FF    extracted parasitics of each corner
#   check.rpt                   agreement of the views (flow/scripts/check_views.py)
# The database is read as it is: make views does not build it. The timing
# models come from a copy of the functional SDC without the clock ports'
# driving cell, func_model.sdc, derived here. Each corner's session loads that
# corner alone. With -j6 the six sessions (three corners, two modes, the
# abstract) run side by side, VIEWS_THREADS threads each: 12 threads and
# about 7 GB at 43,000 cells.

# The fragment comes before the Makefile's first target, which stays the default.
VIEWS_GOAL      := $(.DEFAULT_GOAL)

VIEWS_ODB       ?= $(BUILD_DIR)/finish/finish.odb
VIEWS_GDS       ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_DIR       ?= $(BUILD_DIR)/views
VIEWS_PLATFORM  ?= $(PLATFORM_DIR)
VIEWS_THREADS   ?= 2
VIEWS_CORNERS   := SS TT FF
VIEWS_MODES     := func shift

VIEWS_KIT       := $(or $(VIEWS_PLATFORM),$(FLOW_HOME)/platforms/asap7)
VIEWS_SCRIPTS   := $(FLOW_DIR)/views.tcl $(FLOW_DIR)/setup.tcl flow/lib/views.tcl flow/lib/kit.tcl \
                   flow/lib/stage.tcl flow/lib/report.tcl
VIEWS_SOURCES   := $(VIEWS_SCRIPTS) $(SDC_FILE) $(SHIFT_SDC_FILE) $(SDC_INCLUDE_DIR)/sdc.tcl
VIEWS_KIT_FILES  = $(sort $(wildcard $(VIEWS_KIT)/lib/NLDM/*.lib* $(VIEWS_KIT)/lef/*.lef)) \
                   $(VIEWS_KIT)/rcx_patterns.rules

VIEWS_LIBS      := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_SPEFS     := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEWS_SDCS      := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEWS_ABSTRACT  := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v
VIEWS_ALL       := $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_ABSTRACT) $(VIEWS_DIR)/$(DESIGN).gds

# A session's settings: the kit copy, or the installed kit with PLATFORM_DIR unset.
VIEWS_RUN        = env $(if $(VIEWS_PLATFORM),PLATFORM_DIR=$(VIEWS_PLATFORM),-u PLATFORM_DIR) \
                   THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB)

# A session's log stays beside its views; a failed one prints its end.
define views_session
	$(call TIMED,$(1)) $(VIEWS_RUN) $(2) $(LAYOUT_RUN) $(FLOW_DIR)/views.tcl > $(@D)/$(1).log 2>&1 \
	  || { tail -30 $(@D)/$(1).log; exit 1; }
	@echo "views $(1): $$(cat $(@D)/$(1).time)"
endef

.PHONY: views

views: $(VIEWS_DIR)/check.rpt

# The views follow the database, its GDS, the kit and the scripts by content.
# The database is no prerequisite, so that make views never runs the layout
# stages that made it.
$(VIEWS_DIR)/inputs.sha256: $(VIEWS_SOURCES) FORCE
	@test -f $(VIEWS_ODB) || { echo "views: no database $(VIEWS_ODB); build it first"; exit 1; }
	@test -f $(VIEWS_GDS) || { echo "views: no GDS $(VIEWS_GDS) beside the database"; exit 1; }
	@test -f $(VIEWS_KIT)/rcx_patterns.rules || { echo "views: no kit in $(VIEWS_KIT)"; exit 1; }
	@test ! $(VIEWS_ODB) -nt $(VIEWS_GDS) || echo "views: warning: $(VIEWS_GDS) is older than $(VIEWS_ODB)"
	$(call stamp,$(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_SOURCES) $(VIEWS_KIT_FILES),\
	  VIEWS_THREADS=$(VIEWS_THREADS) "$(LAYOUT_VERSION)")

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DIR)/inputs.sha256
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/func_model.sdc: $(VIEWS_DIR)/inputs.sha256
	echo 'source flow/lib/views.tcl; views::write_model_sdc $(SDC_FILE) $@ flow/lib/views.tcl' | tclsh /dev/stdin

$(VIEWS_ABSTRACT) &: $(VIEWS_DIR)/inputs.sha256
	$(call views_session,abstract,VIEWS_PART=abstract)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/inputs.sha256
	$(call views_session,constraints_$*,VIEWS_PART=constraints MODE=$*)

# One session writes a corner's SPEF and model.
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DIR)/inputs.sha256 $(VIEWS_DIR)/func_model.sdc
	$(call views_session,timing_$*,VIEWS_PART=timing CORNER=$*)

$(VIEWS_DIR)/check.rpt: $(VIEWS_ALL) flow/scripts/check_views.py
	@rm -f $@
	$(PYTHON) flow/scripts/check_views.py --lef $(VIEWS_DIR)/$(DESIGN).lef --cell $(DESIGN) \
	  --netlist $(VIEWS_DIR)/$(DESIGN).v --supply-netlist $(VIEWS_DIR)/$(DESIGN)_pg.v \
	  $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
	  --routing-layers M1,M2,M3,M4,M5,M6,M7,M8,M9 --arc-ports 's_axi_*,irq,res_*' \
	  > $@.log 2>&1 || { cat $@.log; exit 1; }
	@mv $@.log $@
	@cat $@

.DEFAULT_GOAL   := $(VIEWS_GOAL)
