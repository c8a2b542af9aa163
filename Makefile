# ------------------------------------------------------------------------------
# Makefile - synthesis and layout stages of dawson_acq
# ------------------------------------------------------------------------------

SHELL          := bash
.SHELLFLAGS    := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

# --- Design -------------------------------------------------------------------

DESIGN         ?= dawson_acq
LANES          ?= 20
SCAN_CHAINS    ?= 39
THREADS        ?= 8
RTL_FILES      ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE       ?= constraints/func.sdc
SHIFT_SDC_FILE ?= constraints/shift.sdc
BUILD_DIR      ?= build/$(DESIGN)
FLOW_DIR       := flow/$(DESIGN)

# A speed grade's settings, flow/dawson_acq/GRADE.tcl, follow setup.tcl in
# every stage; none for release 1.0.
GRADE          ?=
GRADE_TCL      := $(if $(GRADE),$(FLOW_DIR)/$(GRADE).tcl)

include tools/tools.mk
include flow/eco.mk
include flow/views.mk
include flow/kit.mk

export DESIGN LANES SCAN_CHAINS THREADS RTL_FILES SDC_FILE SHIFT_SDC_FILE SDC_INCLUDE_DIR BUILD_DIR GRADE

# --- Stage inputs -------------------------------------------------------------

LIB_TCL          := $(addprefix flow/lib/,stage.tcl kit.tcl query.tcl report.tcl clocks.tcl scan.tcl)
# A copy of the kit in PLATFORM_DIR counts by its record of changes.
SETUP_TCL        := $(FLOW_DIR)/setup.tcl $(GRADE_TCL) $(LIB_TCL) $(if $(PLATFORM_DIR),$(PLATFORM_DIR)/CHANGES.txt)

SYNTH_INPUTS     := $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(SETUP_TCL) \
                    flow/scripts/cell_count.tcl
FLOORPLAN_INPUTS := $(BUILD_DIR)/synth/synth.v $(SDC_FILE) $(SETUP_TCL) \
                    $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl \
                    $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/report_density.tcl
PLACE_INPUTS     := $(BUILD_DIR)/floorplan/floorplan.odb $(SDC_FILE) $(SETUP_TCL) \
                    $(FLOW_DIR)/place.tcl $(FLOW_DIR)/report_density.tcl \
                    flow/scripts/utilization.tcl
MODE_INPUTS      := $(SDC_FILE) $(SHIFT_SDC_FILE) $(FLOW_DIR)/timing.tcl $(SETUP_TCL)
SCAN_INPUTS      := $(BUILD_DIR)/place/place.odb $(MODE_INPUTS) \
                    $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/scan_stitch.tcl flow/scripts/utilization.tcl
CTS_INPUTS       := $(BUILD_DIR)/scan/scan.odb $(MODE_INPUTS) \
                    $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_reorder.tcl flow/scripts/utilization.tcl
ROUTE_INPUTS     := $(BUILD_DIR)/cts/cts.odb $(MODE_INPUTS) $(FLOW_DIR)/route.tcl
FINISH_INPUTS    := $(BUILD_DIR)/$(FINISH_FROM)/$(FINISH_FROM).odb $(SETUP_TCL) $(FLOW_DIR)/finish.tcl \
                    flow/scripts/utilization.tcl

# --- Stage rules --------------------------------------------------------------

# A stage reruns only when the hash of its inputs and settings changes: the
# stamp file is rewritten, and its date moves, only when its content differs.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); printf '%s\n' $(2); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

TIMED           = /usr/bin/time -f '%e s elapsed, %M KB peak' -o $(@D)/$(1).time

# A layout stage: $(1) names the stage, its script and its database.
define layout_stage
$(BUILD_DIR)/$(1)/inputs.sha256: $$($(2)_INPUTS) FORCE
	$$(call stamp,$$($(2)_INPUTS),THREADS=$$(THREADS) "$$(LAYOUT_VERSION)")

$(BUILD_DIR)/$(1)/$(1).odb: $(BUILD_DIR)/$(1)/inputs.sha256
	$$(call TIMED,$(1)) $$(LAYOUT_RUN) $$(FLOW_DIR)/$(1).tcl 2>&1 | tee $$(@D)/$(1).log
endef

# Settings of the design read by make, and the measurements of a stage.
setting          = $(shell tclsh flow/scripts/setting.tcl $(1))
measures         = $(addprefix $(BUILD_DIR)/$(1)/$(1).,utilization.rpt threshold.rpt)

# --- Stages -------------------------------------------------------------------

.PHONY: all synth floorplan place scan cts route finish ports classes memory-pins gate-nets memory-clocks-fail hold-buffers hold-paths pictures check check-placed fe-reset signoff release eco-views clean FORCE

all: finish

synth:     $(BUILD_DIR)/synth/synth.v $(BUILD_DIR)/synth/scan_plan.rpt
floorplan: synth $(BUILD_DIR)/floorplan/floorplan.odb $(BUILD_DIR)/floorplan/floorplan.utilization.rpt
place:     floorplan $(BUILD_DIR)/place/place.odb $(call measures,place)
scan:      place $(BUILD_DIR)/scan/scan.odb $(call measures,scan) $(BUILD_DIR)/scan/scan.chains.rpt
cts:       scan $(BUILD_DIR)/cts/cts.odb $(call measures,cts) $(BUILD_DIR)/cts/cts.chains.rpt \
           $(BUILD_DIR)/cts/cts.clocks.rpt
route:     cts $(BUILD_DIR)/route/route.odb $(call measures,route) $(BUILD_DIR)/route/route.chains.rpt \
           $(BUILD_DIR)/route/route.clocks.rpt
finish:    repair $(BUILD_DIR)/finish/finish.odb $(BUILD_DIR)/finish/finish.gds $(call measures,finish) \
           $(BUILD_DIR)/finish/finish.chains.rpt $(BUILD_DIR)/finish/finish.clocks.rpt

$(BUILD_DIR)/synth/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),LANES=$(LANES) SCAN_CHAINS=$(SCAN_CHAINS) "$(SYNTH_VERSION)" "$(LAYOUT_VERSION)")

$(BUILD_DIR)/synth/synth.v: $(BUILD_DIR)/synth/inputs.sha256
	$(call TIMED,synth) $(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log
	$(call TIMED,cell_count) $(LAYOUT_RUN) flow/scripts/cell_count.tcl 2>&1 | tee $(@D)/cell_count.log

$(eval $(call layout_stage,floorplan,FLOORPLAN))
$(eval $(call layout_stage,place,PLACE))
$(eval $(call layout_stage,scan,SCAN))
$(eval $(call layout_stage,cts,CTS))
$(eval $(call layout_stage,route,ROUTE))
$(eval $(call layout_stage,finish,FINISH))

# Memories without a layout stay empty cells, by the allowed name pattern.
$(BUILD_DIR)/finish/finish.gds: $(BUILD_DIR)/finish/finish.odb flow/scripts/gds_merge.py
	$(call TIMED,gds) $(STREAM_RUN) -rd def=$(BUILD_DIR)/finish/finish.def -rd out=$@ \
	  -rd tech=$(call setting,klayout_tech) -rd top=$(DESIGN) \
	  -rd lefs="$(call setting,lef_files)" -rd gds="$(call setting,gds_files)" \
	  -rd allow_empty='$(call setting,gds_allow_empty)' -r flow/scripts/gds_merge.py 2>&1 | tee $(@D)/gds.log

# --- Measurements -------------------------------------------------------------

# Limits come from the design's settings, so make and the stages agree.
LEF_OPTIONS      = $(addprefix --lef ,$(call setting,lef_files))
MEASURE_INPUTS  := flow/scripts/design_files.py $(FLOW_DIR)/setup.tcl $(GRADE_TCL)

# A measurement that fails leaves its output in a .log beside the report.
define measure
	@rm -f $@
	$(PYTHON) flow/scripts/$(1) > $@.log 2>&1 || { cat $@.log; exit 1; }
	@mv $@.log $@
	@cat $@
endef

# The scan chain count follows the flops of each clock domain in the netlist.
$(BUILD_DIR)/synth/scan_plan.rpt: $(BUILD_DIR)/synth/synth.v flow/scripts/scan_plan.py $(MEASURE_INPUTS)
	$(call measure,scan_plan.py $< --top $(DESIGN) $(LEF_OPTIONS) --expect $(SCAN_CHAINS) \
	  $(addprefix --clock ,$(call setting,scan_clocks)) $(addprefix --room ,$(call setting,spare_chain_clock)) \
	  --max-length $(call setting,chain_length))

# Release 1.0 sizes the core for its utilization; a grade in the fixed outline
# stays below its own.
$(BUILD_DIR)/floorplan/floorplan.utilization.rpt: UTILIZATION_LIMIT = --$(call setting,utilization_bound) $(call setting,utilization)

$(BUILD_DIR)/%.utilization.rpt: $(BUILD_DIR)/%.odb flow/scripts/utilization.py $(MEASURE_INPUTS)
	$(call measure,utilization.py $(BUILD_DIR)/$*.def $(LEF_OPTIONS) $(UTILIZATION_LIMIT))

$(BUILD_DIR)/%.threshold.rpt: $(BUILD_DIR)/%.odb flow/scripts/threshold_share.py $(MEASURE_INPUTS)
	$(call measure,threshold_share.py $(BUILD_DIR)/$*.def $(LEF_OPTIONS) \
	  --flavour SLVT --max $(call setting,slvt_share_limit))

# Chains are ordered anew behind the clock tree; later stages keep that order.
CHAIN_ORDERS     = $(BUILD_DIR)/cts/chains
$(BUILD_DIR)/scan/scan.chains.rpt: CHAIN_ORDERS = $(BUILD_DIR)/scan/chains

$(BUILD_DIR)/%.chains.rpt: $(BUILD_DIR)/%.odb flow/scripts/scan_check.py $(MEASURE_INPUTS)
	$(call measure,scan_check.py $(BUILD_DIR)/$*.def $(LEF_OPTIONS) --chains $(SCAN_CHAINS) \
	  $(addprefix --clock ,$(call setting,scan_clocks)) \
	  $(addprefix --keep-off-ends ,$(call setting,chain_end_exclusions)) \
	  --max-length $(call setting,chain_length) --orders $(CHAIN_ORDERS))

$(BUILD_DIR)/%.clocks.rpt: $(BUILD_DIR)/%.odb flow/scripts/clock_report.tcl flow/lib/clocks.tcl $(MODE_INPUTS)
	@rm -f $@
	STAGE=$(notdir $*) $(LAYOUT_RUN) flow/scripts/clock_report.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	@sed -n '/^clock /,$$p' $@.log > $@
	@cat $@

# Setup and hold margin of each port group, behind the clock tree.
ports: $(BUILD_DIR)/finish/finish.ports.rpt

$(BUILD_DIR)/%.ports.rpt: $(BUILD_DIR)/%.odb flow/scripts/port_report.tcl $(MODE_INPUTS)
	@rm -f $@ $@.new
	for corner in $(call setting,setup_corner) $(call setting,hold_corner); do \
	  STAGE=$(notdir $*) CORNER=$$corner $(LAYOUT_RUN) flow/scripts/port_report.tcl > $@.$$corner.log 2>&1 \
	    || { tail -30 $@.$$corner.log; exit 1; }; \
	  sed -n '/^group /,$$p' $@.$$corner.log >> $@.new; \
	done
	@mv $@.new $@
	@cat $@

# Slew and arrival at each memory clock pin at the slow and typical corners,
# each corner in a session of its own, behind the tree and on the final layout.
memory-pins: $(BUILD_DIR)/cts/cts.memory_pins.rpt $(BUILD_DIR)/finish/finish.memory_pins.rpt

$(BUILD_DIR)/%.memory_pins.rpt: $(BUILD_DIR)/%.odb flow/scripts/memory_clocks.tcl flow/lib/clocks.tcl $(MODE_INPUTS)
	@rm -f $@ $@.new
	for corner in $(call setting,setup_corner) TT; do \
	  STAGE=$(notdir $*) CORNER=$$corner $(LAYOUT_RUN) flow/scripts/memory_clocks.tcl > $@.$$corner.log 2>&1 \
	    || { tail -30 $@.$$corner.log; exit 1; }; \
	  sed -n '/^memory clocks /,$$p' $@.$$corner.log >> $@.new; \
	done
	@mv $@.new $@
	@cat $@

# Where each memory clock gate hangs on the tree, with the arrivals at the
# fast corner, on the final layout (gated memory pins only).
gate-nets: $(BUILD_DIR)/finish/finish.gate_nets.rpt

$(BUILD_DIR)/%.gate_nets.rpt: $(BUILD_DIR)/%.odb flow/scripts/gate_nets.tcl $(MODE_INPUTS)
	@rm -f $@
	STAGE=$(notdir $*) CORNER=$(call setting,hold_corner) $(LAYOUT_RUN) flow/scripts/gate_nets.tcl > $@.log 2>&1 \
	  || { tail -30 $@.log; exit 1; }
	@sed -n '/^gate nets /,$$p' $@.log > $@
	@cat $@

# The memory clock pin report seen to fail: run on a copy of the final
# database with one memory clock pin taken off its net (tests/memory_clocks_fail.sh).
memory-clocks-fail: $(BUILD_DIR)/finish/finish.odb
	LAYOUT_RUN="$(LAYOUT_RUN)" tests/memory_clocks_fail.sh

# Hold buffers by the class of the ends that they delay, and the worst hold
# slack of each class, at the fast corner: behind the clock tree's repair
# (route) and behind the routed repair (repair).
hold-buffers: $(BUILD_DIR)/route/route.hold_buffers.rpt $(BUILD_DIR)/repair/repair.hold_buffers.rpt

$(BUILD_DIR)/%.hold_buffers.rpt: $(BUILD_DIR)/%.odb flow/scripts/hold_buffers.tcl flow/lib/end_classes.tcl $(MODE_INPUTS)
	@rm -f $@
	STAGE=$(notdir $*) CORNER=$(call setting,hold_corner) $(LAYOUT_RUN) flow/scripts/hold_buffers.tcl > $@.log 2>&1 \
	  || { tail -30 $@.log; exit 1; }
	@sed -n '/^hold buffers /,$$p' $@.log > $@
	@cat $@

# The shortest hold paths of one class of ends (HOLD_CLASS, such as dump;
# HOLD_COUNT of them) with their clock arrivals, at the fast corner, on the routed
# database before the routed repair.
HOLD_CLASS      ?= dump
HOLD_COUNT      ?= 12
hold-paths: $(BUILD_DIR)/route/route.odb
	@mkdir -p $(BUILD_DIR)/route
	STAGE=route CORNER=$(call setting,hold_corner) CLASS="$(HOLD_CLASS)" COUNT=$(HOLD_COUNT) $(LAYOUT_RUN) \
	  flow/scripts/hold_paths.tcl > $(BUILD_DIR)/route/hold_paths.log 2>&1 || { tail -30 $(BUILD_DIR)/route/hold_paths.log; exit 1; }
	@sed -n '/^hold paths /,$$p' $(BUILD_DIR)/route/hold_paths.log

# Worst setup path of each path class at the slow corner, with the paths.
classes: $(BUILD_DIR)/finish/finish.classes.rpt

$(BUILD_DIR)/%.classes.rpt: $(BUILD_DIR)/%.odb flow/scripts/class_paths.tcl $(MODE_INPUTS)
	@rm -f $@
	STAGE=$(notdir $*) $(LAYOUT_RUN) flow/scripts/class_paths.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	@sed -n '/^class /,$$p' $@.log > $@
	@sed -n '/^class /,/^wires /p' $@

# --- Pictures -----------------------------------------------------------------

pictures: $(BUILD_DIR)/floorplan/floorplan.png $(BUILD_DIR)/place/place.png \
          $(BUILD_DIR)/finish/finish_routing.png $(BUILD_DIR)/finish/finish_small.png \
          $(BUILD_DIR)/route/route_congestion.png

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/scripts/picture.tcl
	STAGE=$(notdir $*) VIEW=cells $(VIEWER_RUN) flow/scripts/picture.tcl > $(BUILD_DIR)/$*.picture.log 2>&1

$(BUILD_DIR)/%_routing.png: $(BUILD_DIR)/%.odb flow/scripts/picture.tcl
	STAGE=$(notdir $*) VIEW=routing $(VIEWER_RUN) flow/scripts/picture.tcl > $(BUILD_DIR)/$*.routing.log 2>&1

$(BUILD_DIR)/%_small.png: $(BUILD_DIR)/%.odb flow/scripts/picture.tcl
	STAGE=$(notdir $*) VIEW=small $(VIEWER_RUN) flow/scripts/picture.tcl > $(BUILD_DIR)/$*.small.log 2>&1

$(BUILD_DIR)/%_congestion.png: $(BUILD_DIR)/%.odb flow/scripts/picture.tcl
	STAGE=$(notdir $*) VIEW=congestion $(VIEWER_RUN) flow/scripts/picture.tcl > $(BUILD_DIR)/$*.congestion.log 2>&1

# --- Checks -------------------------------------------------------------------

check-placed: $(BUILD_DIR)/place/place.odb
	$(LAYOUT_RUN) flow/scripts/check_placed.tcl 2>&1 | tee $(BUILD_DIR)/place/check.log

# Captures after a clk_fe reset that is missed or taken late: every form and
# seed of tests/fe_reset.sh (CI runs five seeds a form)
fe-reset:
	tests/fe_reset.sh --out build/fe_reset

# Every check that continuous integration runs, with a closing count
check:
	tests/ci.sh

# Both databases and their sign-offs: the frozen one, then the kit update's
# ECO of it, each with its views and the project's own checks. Each step
# runs even if one before it fails, and make fails if any did. The runs
# record their figures in runs/signoff.csv (SIGNOFF_RECORD= leaves it). Each
# sign-off uses SIGNOFF_JOBS cores, all of this machine's 15.
SIGNOFF_RECORD  ?= --record
SIGNOFF_JOBS    ?= 15
ECO_FINISH       = $(ECO_BUILD_DIR)/finish

signoff: finish pictures views eco eco-views
	status=0; \
	signoff run signoff/dawson_acq.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	tools/scan_shift.sh || status=1; \
	tools/eqcheck_layout.sh || status=1; \
	tools/four_state.sh --netlist $(BUILD_DIR)/finish/finish.v --out $(BUILD_DIR)/finish/four_state || status=1; \
	$(PYTHON) flow/scripts/count_banned.py --report $(BUILD_DIR)/finish/finish.v || status=1; \
	signoff run signoff/dawson_acq_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	tools/scan_shift.sh --netlist $(ECO_FINISH)/finish.v --report $(ECO_FINISH)/finish.chains.rpt \
	  --orders $(BUILD_DIR)/cts/chains --out build/scan_shift/eco || status=1; \
	tools/eqcheck_layout.sh $(ECO_FINISH)/finish.v --golden $(BUILD_DIR)/finish/finish.v --work eco || status=1; \
	tools/four_state.sh --netlist $(ECO_FINISH)/finish.v --out $(ECO_FINISH)/four_state || status=1; \
	$(PYTHON) flow/scripts/count_banned.py --budget 0 $(ECO_FINISH)/finish.v || status=1; \
	exit $$status

# The release: every configuration with the sign-off's release bars in place
# of --record, so that each sign-off run allows no open item and compares its
# figures with runs/signoff.csv: release 1.0's two databases (release-1.0),
# the 1.1 GHz grade (release-g11, below), the 16-lane derivative
# (release-l16, below) and the low-power revision (release-lp, below), each
# with its own checks, in that order. The layouts, pictures and views are
# built first (release-layouts), in two streams side by side, each stage at
# THREADS threads: release 1.0's frozen and ECO databases and then the
# low-power revision in one, the grade and then the derivative in the other,
# after the kit copy that all read. Each stream is one make without -j, since
# a configuration's stages share its build folder; its log goes to
# build/release/. The sign-offs then run one at a time, each on SIGNOFF_JOBS
# cores, since one takes most of the memory. Each step runs even if one
# before it fails, and make fails if any did.
.PHONY: release-1.0 release-layouts

RELEASE_LOGS = build/release

release:
	status=0; \
	$(MAKE) release-layouts || status=1; \
	$(MAKE) release-1.0 || status=1; \
	$(MAKE) release-g11 || status=1; \
	$(MAKE) release-l16 || status=1; \
	$(MAKE) release-lp || status=1; \
	exit $$status

release-layouts: kit
	@mkdir -p $(RELEASE_LOGS)
	status=0; \
	{ $(MAKE) finish pictures views eco eco-views lp lp-pictures lp-views > $(RELEASE_LOGS)/layouts_1.0_lp.log 2>&1 \
	    || { tail -30 $(RELEASE_LOGS)/layouts_1.0_lp.log; exit 1; }; } & first=$$!; \
	{ $(MAKE) g11 g11-pictures g11-views l16 l16-pictures l16-views > $(RELEASE_LOGS)/layouts_g11_l16.log 2>&1 \
	    || { tail -30 $(RELEASE_LOGS)/layouts_g11_l16.log; exit 1; }; } & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	echo "release-layouts: exit $$status; logs in $(RELEASE_LOGS)"; \
	exit $$status

release-1.0:
	$(MAKE) signoff SIGNOFF_RECORD=--release

clean:
	rm -rf $(BUILD_DIR)

# --- Speed grade 1.1 GHz ------------------------------------------------------

# The grade is built from synthesis on the updated kit, in a folder of its
# own, with its constraints and settings (flow/dawson_acq/g11.tcl). make
# g11 builds it to the final database and GDS, with the reports of its
# scan chain plan, starting utilization and region densities (which fail
# beyond the grade's room), its port margins and the worst path of each
# class; make g11-TARGET runs any
# target above on it, such as g11-place, g11-views or g11-pictures.
G11_BUILD_DIR   := build/dawson_acq_g11
G11_SETTINGS     = BUILD_DIR=$(G11_BUILD_DIR) GRADE=g11 PLATFORM_DIR=$(abspath $(KIT_UPDATE_DIR)) \
                   SDC_FILE=constraints/g11/func.sdc SHIFT_SDC_FILE=constraints/g11/shift.sdc

.PHONY: g11 signoff-g11 release-g11

g11: g11-floorplan g11-finish g11-ports g11-classes

g11-%: kit
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(G11_SETTINGS) $*

# The grade's database, pictures and views, then its whole sign-off with
# --record and the project's own checks: scan shift through all 39 chains,
# equivalence of the routed to the synthesized netlist, the four-state reset
# check and the banned-cell count. Each step runs even if one before it fails.
G11_FINISH       = $(G11_BUILD_DIR)/finish

signoff-g11: g11 g11-pictures g11-views
	status=0; \
	signoff run signoff/dawson_acq_g11.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	tools/scan_shift.sh --netlist $(G11_FINISH)/finish.v --report $(G11_FINISH)/finish.chains.rpt \
	  --orders $(G11_BUILD_DIR)/cts/chains --out build/scan_shift/g11 || status=1; \
	BUILD_DIR=$(G11_BUILD_DIR) tools/eqcheck_layout.sh --work g11 || status=1; \
	tools/four_state.sh --netlist $(G11_FINISH)/finish.v --out $(G11_FINISH)/four_state || status=1; \
	$(PYTHON) flow/scripts/count_banned.py --budget 0 $(G11_FINISH)/finish.v || status=1; \
	exit $$status

# The grade's release: the same steps, with the sign-off's release bars in
# place of --record.
release-g11:
	$(MAKE) signoff-g11 SIGNOFF_RECORD=--release

# --- Derivative with 16 lanes ---------------------------------------------------

# The derivative is release 1.0's RTL at 16 lanes and 34 scan chains, chosen by
# the defines of flow/dawson_acq/l16.tcl and design_l16.json, built from
# synthesis on the updated kit in a folder of its own, at release 1.0's clocks
# and constraints. Its outline follows from its own synthesis by the
# specification's utilization rule. make l16 builds it to the final database
# and GDS with its reports; make l16-TARGET runs any target above on it, such
# as l16-place, l16-views or l16-pictures.
L16_BUILD_DIR   := build/dawson_acq_l16
L16_SETTINGS     = BUILD_DIR=$(L16_BUILD_DIR) GRADE=l16 LANES=16 SCAN_CHAINS=34 \
                   PLATFORM_DIR=$(abspath $(KIT_UPDATE_DIR))

.PHONY: l16 signoff-l16 release-l16

l16: l16-floorplan l16-finish l16-ports l16-classes

l16-%: kit
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(L16_SETTINGS) $*

# The derivative's database, pictures and views, then its whole sign-off and
# the project's own checks, as for the grade: scan shift through all 34
# chains, equivalence of the routed to the synthesized netlist, the
# four-state reset check and the banned-cell count.
L16_FINISH       = $(L16_BUILD_DIR)/finish

signoff-l16: l16 l16-pictures l16-views
	status=0; \
	signoff run signoff/dawson_acq_l16.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	SCAN_CHAINS=34 tools/scan_shift.sh --netlist $(L16_FINISH)/finish.v --report $(L16_FINISH)/finish.chains.rpt \
	  --orders $(L16_BUILD_DIR)/cts/chains --out build/scan_shift/l16 || status=1; \
	BUILD_DIR=$(L16_BUILD_DIR) LANES=16 SCAN_CHAINS=34 tools/eqcheck_layout.sh --work l16 || status=1; \
	tools/four_state.sh --netlist $(L16_FINISH)/finish.v --out $(L16_FINISH)/four_state || status=1; \
	$(PYTHON) flow/scripts/count_banned.py --budget 0 $(L16_FINISH)/finish.v || status=1; \
	exit $$status

# The derivative's release: the same steps with the release bars.
release-l16:
	$(MAKE) signoff-l16 SIGNOFF_RECORD=--release

# --- Low-power revision ---------------------------------------------------------

# The low-power revision is release 1.0's block at 20 lanes and 39 scan chains
# with each memory clock pin behind a clock gate of its own, chosen by the
# define of flow/dawson_acq/lp.tcl and design_lp.json, built from synthesis on
# the updated kit in a folder of its own, at release 1.0's clocks and
# constraints in release 1.0's outline. make lp builds it to the final
# database and GDS with its reports; make lp-TARGET runs any target above on
# it, such as lp-place, lp-views or lp-pictures.
LP_BUILD_DIR    := build/dawson_acq_lp
LP_SETTINGS      = BUILD_DIR=$(LP_BUILD_DIR) GRADE=lp PLATFORM_DIR=$(abspath $(KIT_UPDATE_DIR))

.PHONY: lp signoff-lp release-lp

lp: lp-floorplan lp-finish lp-ports lp-classes lp-memory-pins

lp-%: kit
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(LP_SETTINGS) $*

# The revision's database, pictures and views, then its whole sign-off and
# the project's own checks, as for the grade: scan shift through all 39
# chains, equivalence of the routed to the synthesized netlist, the
# four-state reset check and the banned-cell count.
LP_FINISH        = $(LP_BUILD_DIR)/finish

signoff-lp: lp lp-pictures lp-views
	status=0; \
	signoff run signoff/dawson_acq_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	tools/scan_shift.sh --netlist $(LP_FINISH)/finish.v --report $(LP_FINISH)/finish.chains.rpt \
	  --orders $(LP_BUILD_DIR)/cts/chains --out build/scan_shift/lp || status=1; \
	BUILD_DIR=$(LP_BUILD_DIR) tools/eqcheck_layout.sh --work lp || status=1; \
	tools/four_state.sh --netlist $(LP_FINISH)/finish.v --out $(LP_FINISH)/four_state || status=1; \
	$(PYTHON) flow/scripts/count_banned.py --budget 0 $(LP_FINISH)/finish.v || status=1; \
	exit $$status

# The revision's release: the same steps with the release bars.
release-lp:
	$(MAKE) signoff-lp SIGNOFF_RECORD=--release

FORCE:
