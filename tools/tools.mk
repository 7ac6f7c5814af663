# ============================================================================
# tools.mk    Synthesis, layout and equivalence commands
# ============================================================================

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export PLATFORM_DIR

TOOL_FILES := tools/tools.mk tools/synth.tcl tools/equiv.sh tools/strip_ports.py

# ----------------------------------------------------------------------------
# Synthesis: $(call synthesize,TOP,OUT_DIR,SDC,FILES,BLACK_BOXES)
# ----------------------------------------------------------------------------

synthesize = rm -rf $(2)/stages && mkdir -p $(2) && \
	SYNTH_BLACKBOX="$(5)" gatesyn tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4) \
	> $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; false; }

# Figures of a synthesis log
synth_summary = grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(1)/synth.log

# ----------------------------------------------------------------------------
# Layout: $(call layout,SCRIPT,LOG)
# ----------------------------------------------------------------------------

layout = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null \
	|| { tail -30 $(2); false; }

# ----------------------------------------------------------------------------
# Equivalence: $(call equivalence,TOP,NETLIST,STAGES,RUN_DIR,SCAN,FILES,CLOCKS,BLACK_BOXES,RESETS)
# ----------------------------------------------------------------------------

equivalence = CLOCKS="$(7)" RESETS="$(9)" SYNTH_BLACKBOX="$(8)" THREADS=$(THREADS) \
	tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(6) > $(4).log 2>&1 \
	&& tail -3 $(4).log || { tail -30 $(4).log; false; }

# ----------------------------------------------------------------------------
# Four-state run from reset: $(call four_state,OUT_DIR,MODE ARGS)
# ----------------------------------------------------------------------------

four_state = THREADS=$(THREADS) tools/four_state.sh $(1) $(2) > /dev/null \
	|| { tail -25 $(1)/four_state.log; false; }

# ----------------------------------------------------------------------------
# Scan shift: $(call scan_shift,LEVEL,NETLISTS,OUT_DIR)
# ----------------------------------------------------------------------------

scan_shift = THREADS=$(THREADS) tools/scan_shift.sh $(1) $(2) $(3) > /dev/null \
	|| { tail -30 $(3)/scan_shift.log; false; }
