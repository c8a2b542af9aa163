# ------------------------------------------------------------------------------
# eco.mk - ECO stages of a routed layout: the routed repair (make repair) and
# the move to an updated kit (make eco)
# ------------------------------------------------------------------------------
#
# Included from the Makefile behind tools/tools.mk, so it uses only what is
# set before that point; stamp, TIMED and FORCE come later and are used in
# recipes alone.

# --- Settings -----------------------------------------------------------------

# The stage whose database the finish stage reads: repair, or eco.
FINISH_FROM     ?= repair
# The updated kit, laid out like $(FLOW_HOME)/platforms/asap7.
KIT_UPDATE_DIR  ?= build/kit/asap7_update
# The frozen final database that the kit round starts from, and its outputs.
ECO_START       ?= build/$(DESIGN)/finish/finish.odb
ECO_BUILD_DIR   ?= build/$(DESIGN)_eco
# Most changed standard cells of the kit round, in percent of those at start.
ECO_MAX_CHANGED ?= 8

export FINISH_FROM

# The Makefile's first rule stays the default goal.
ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL   := all
endif

# --- Inputs -------------------------------------------------------------------

ECO_LIB_TCL     := $(addprefix flow/lib/,stage.tcl kit.tcl report.tcl eco.tcl end_classes.tcl)
# A configuration's settings (GRADE_TCL, empty for release 1.0) follow
# setup.tcl in the ECO stages too, so a change of them redoes the stages.
ECO_MODE_INPUTS := $(SDC_FILE) $(SHIFT_SDC_FILE) $(FLOW_DIR)/timing.tcl $(FLOW_DIR)/setup.tcl $(GRADE_TCL) \
                   $(ECO_LIB_TCL)
REPAIR_INPUTS   := $(BUILD_DIR)/route/route.odb $(ECO_MODE_INPUTS) $(FLOW_DIR)/eco.tcl
ECO_KIT_FILES    = $(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules \
                   $(sort $(wildcard $(KIT_UPDATE_DIR)/lib/NLDM/*.lib*))
ECO_INPUTS       = $(ECO_START) $(ECO_MODE_INPUTS) $(FLOW_DIR)/eco.tcl $(ECO_KIT_FILES)

.PHONY: repair eco eco-stages eco-views

# --- Round 1: routed repair ---------------------------------------------------

repair: $(BUILD_DIR)/repair/repair.odb $(BUILD_DIR)/repair/repair.utilization.rpt \
        $(BUILD_DIR)/repair/repair.threshold.rpt

$(BUILD_DIR)/repair/inputs.sha256: $(REPAIR_INPUTS) FORCE
	$(call stamp,$(REPAIR_INPUTS),THREADS=$(THREADS) ECO_ROUND=repair "$(LAYOUT_VERSION)")

$(BUILD_DIR)/repair/repair.odb: $(BUILD_DIR)/repair/inputs.sha256
	ECO_ROUND=repair $(call TIMED,repair) $(LAYOUT_RUN) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(@D)/repair.log

# --- Round 2: updated kit -----------------------------------------------------

# The kit round and its finish run in a build folder of their own, with the
# updated kit for every step.
# The frozen database and the updated kit come first. The ECO keeps the
# frozen scan chains, so its chain check reads the frozen chain orders.
eco: kit finish
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) BUILD_DIR=$(ECO_BUILD_DIR) FINISH_FROM=eco \
	  PLATFORM_DIR=$(abspath $(KIT_UPDATE_DIR)) CHAIN_ORDERS=$(BUILD_DIR)/cts/chains eco-stages

eco-stages: $(BUILD_DIR)/eco/eco.odb $(BUILD_DIR)/eco/eco_changes.rpt $(BUILD_DIR)/eco/frozen.toml \
            $(BUILD_DIR)/finish/finish.odb $(BUILD_DIR)/finish/finish.gds \
            $(BUILD_DIR)/finish/finish.utilization.rpt $(BUILD_DIR)/finish/finish.threshold.rpt \
            $(BUILD_DIR)/finish/finish.chains.rpt $(BUILD_DIR)/finish/finish.clocks.rpt

# Views of the ECO database, timed with the updated kit.
eco-views: eco
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) BUILD_DIR=$(ECO_BUILD_DIR) \
	  VIEWS_PLATFORM=$(abspath $(KIT_UPDATE_DIR)) views

$(BUILD_DIR)/eco/inputs.sha256: $(ECO_INPUTS) FORCE
	@test -d "$(PLATFORM_DIR)" || { echo "eco: PLATFORM_DIR names no kit; run make eco"; exit 1; }
	$(call stamp,$(ECO_INPUTS),THREADS=$(THREADS) ECO_ROUND=kit "$(LAYOUT_VERSION)")

$(BUILD_DIR)/eco/eco.odb: $(BUILD_DIR)/eco/inputs.sha256
	ECO_ROUND=kit ECO_START=$(ECO_START) $(call TIMED,eco) $(LAYOUT_RUN) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(@D)/eco.log

# Changed standard cells against the frozen database, within the bound, and
# no cell that the updated Liberty lacks.
$(BUILD_DIR)/eco/eco_changes.rpt: $(BUILD_DIR)/eco/eco.odb flow/scripts/eco_changes.py $(FLOW_DIR)/setup.tcl
	@rm -f $@
	$(PYTHON) flow/scripts/eco_changes.py $(ECO_START:.odb=.def) $(BUILD_DIR)/eco/eco.def \
	  --max-changed $(ECO_MAX_CHANGED) $(foreach pattern,$(call setting,banned_by_update),--banned '$(pattern)') \
	  > $@.log 2>&1 || { cat $@.log; exit 1; }
	@mv $@.log $@
	@cat $@

# The [frozen] table of the ECO's sign-off names the registers that the
# rebuilt A2O1A1I cells feed; written again from the ECO's netlist, it must
# equal the committed one.
ECO_FROZEN_TABLE := signoff/dawson_acq_eco.frozen.toml

$(BUILD_DIR)/eco/frozen.toml: $(BUILD_DIR)/finish/finish.odb flow/scripts/frozen_except.py $(ECO_FROZEN_TABLE)
	@rm -f $@
	$(PYTHON) flow/scripts/frozen_except.py --toml --start $(ECO_START:.odb=.def) $(BUILD_DIR)/finish/finish.v > $@.new
	@cmp -s $@.new $(ECO_FROZEN_TABLE) || { diff $@.new $(ECO_FROZEN_TABLE) | head -20; \
	  echo "eco: $(ECO_FROZEN_TABLE) differs from the table of this ECO ($@.new)"; exit 1; }
	@mv $@.new $@
