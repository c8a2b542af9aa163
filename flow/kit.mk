# ------------------------------------------------------------------------------
# kit.mk - the late ASAP7 kit release, applied to a copy of the platform
# ------------------------------------------------------------------------------
# make kit builds $(KIT_UPDATE_DIR): the installed platform with the xp33
# four-input AOI/OAI cells out of its Liberty and wire capacitance raised in
# setRC.tcl and rcx_patterns.rules (flow/scripts/kit_update.py). A flow stage
# reads it with PLATFORM_DIR=$(KIT_UPDATE_DIR). The copy is redone when the
# script's content or the installed platform's path changes.

# Included ahead of the Makefile's own rules: keep its default goal.
KIT_SAVED_GOAL    := $(.DEFAULT_GOAL)

KIT_UPDATE_DIR    := build/kit/asap7_update
KIT_UPDATE_SCRIPT := flow/scripts/kit_update.py
KIT_UPDATE_STAMP  := build/kit/asap7_update.sha256

.PHONY: kit

kit: $(KIT_UPDATE_DIR)/CHANGES.txt

$(KIT_UPDATE_STAMP): $(KIT_UPDATE_SCRIPT) FORCE
	$(call stamp,$(KIT_UPDATE_SCRIPT),FLOW_HOME=$(FLOW_HOME))

# The script builds into $(KIT_UPDATE_DIR).partial and renames it when done; it
# replaces a complete earlier copy and refuses a half-built one.
$(KIT_UPDATE_DIR)/CHANGES.txt: $(KIT_UPDATE_STAMP)
	$(PYTHON) $(KIT_UPDATE_SCRIPT) $(KIT_UPDATE_DIR) 2>&1 | tee $(KIT_UPDATE_DIR).log

.DEFAULT_GOAL     := $(KIT_SAVED_GOAL)
