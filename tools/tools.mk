# ------------------------------------------------------------------------------
# tools.mk - commands that run each step of the flow
# ------------------------------------------------------------------------------

# --- Programs -----------------------------------------------------------------

SYNTH           := gatesyn
LAYOUT          := laypnr
VIEWER          := openroad
STREAM          := klayout
PYTHON          := python3

# --- Command lines ------------------------------------------------------------

SYNTH_SCRIPT    := tools/synth.tcl
SYNTH_RUN       := $(SYNTH) $(SYNTH_SCRIPT)
LAYOUT_RUN      := $(LAYOUT) -no_init -no_splash -exit
VIEWER_RUN      := QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -gui -exit
STREAM_RUN      := $(STREAM) -zz

# The signoff helper that the constraints source lives outside the repository.
SDC_INCLUDE_DIR := /opt/signoff

# --- Versions, part of every stage's input hash -------------------------------

SYNTH_VERSION   := $(shell $(SYNTH) --version)
LAYOUT_VERSION  := $(shell $(LAYOUT) -version)
