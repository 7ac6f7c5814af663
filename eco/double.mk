# ============================================================================
# double.mk    Double-trigger revision: patch, layouts and sign-off
# ============================================================================

# The revision is the base's RTL and testbench with eco/double_trigger.patch,
# built under $(REV). The shard is rebuilt on the base shard's floorplan,
# the link keeps the base layout, and the top is an ECO on the base top's
# routed database with the revised shard's views.

REV          := $(BUILD)/double
REV_SOURCE   := $(REV)/source/
REV_PATCH    := eco/double_trigger.patch
REV_ORIGINAL := $(sort $(shell find rtl tb -type f))

.PHONY: double-source double-base double-shard double-synth-top double-top double-gds double-handoff double \
        signoff-double signoff-stb_shard_double signoff-stb_link_double signoff-stb_top_double \
        scan-double flat-timing-double xprop-double own-checks-double

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

double-source:
	$(call stage,$@,$(REV)/source,$(REV_PATCH) $(REV_ORIGINAL),\
	  rm -rf $(REV_SOURCE)rtl $(REV_SOURCE)tb && cp -r rtl tb $(REV_SOURCE) && \
	  patch -p1 -s --no-backup-if-mismatch -d $(REV_SOURCE) < $(REV_PATCH))

# ----------------------------------------------------------------------------
# Shard
# ----------------------------------------------------------------------------

# The pins of the base floorplan, which the revision reads as they stand
double-base: floorplan-stb_shard
	$(call stage,$@,$(REV)/stb_shard/base,$(BUILD)/stb_shard/floorplan/stb_shard.def flow/common/base_floorplan.py,\
	  python3 flow/common/base_floorplan.py $(BUILD)/stb_shard/floorplan/stb_shard.def $(REV)/stb_shard/base/stb_shard.def)

# The base's shard rules on the patched sources, with a floorplan script
# that builds the base's outline, SRAM places, taps and grid and takes the
# base's pins
double-shard: double-source double-base
	$(MAKE) --no-print-directory BUILD=$(REV) SOURCE=$(REV_SOURCE) \
	  floorplan_script_stb_shard=flow/stb_shard/revision.tcl \
	  floorplan_in_stb_shard=$(REV)/stb_shard/base/stb_shard.def \
	  floorplan_env_stb_shard=BASE_FLOORPLAN=$(REV)/stb_shard/base/stb_shard.def \
	  handoff-stb_shard gds-stb_shard scan-stb_shard

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The revised top differs from the base's RTL in the ID's revision field,
# which its ECO sets in metal. Its synthesis is the reference that sign-off
# proves the ECO's netlist against.
double-synth-top: double-source
	$(MAKE) --no-print-directory BUILD=$(REV) SOURCE=$(REV_SOURCE) synth-stb_top

REV_VIEWS  := VIEWS_stb_shard=$(REV)/stb_shard/handoff
REV_TOP_IN := $(BUILD)/stb_top/final/stb_top.odb flow/stb_top/revision.tcl $(LAYOUT_IN_stb_top) \
              $(foreach corner,SS TT FF,$(REV)/stb_shard/handoff/stb_shard_$(corner).lib \
                $(REV)/stb_shard/handoff/stb_shard_$(corner).clock) \
              $(REV)/stb_shard/handoff/stb_shard.lef

double-top: double-shard final-stb_top handoff-stb_link
	$(call stage,$@,$(REV)/stb_top/final,$(REV_TOP_IN),\
	  LEVEL=stb_top BUILD_DIR=$(REV)/stb_top STAGE=final BASE_DB=$(BUILD)/stb_top/final/stb_top.odb \
	  $(REV_VIEWS) CORNERS="$(REPAIR_CORNERS)" \
	  $(call layout,flow/stb_top/revision.tcl,$(REV)/stb_top/final/final.log))

REV_BLOCK_LEFS := $(REV)/stb_shard/handoff/stb_shard.lef $(BUILD)/stb_link/handoff/stb_link.lef
REV_BLOCK_GDS  := $(REV)/stb_shard/final/stb_shard.gds $(BUILD)/stb_link/final/stb_link.gds

double-gds: double-top gds-stb_link
	$(call stage,$@,$(REV)/stb_top/gds,$(REV)/stb_top/final/stb_top.def flow/common/stream.py $(REV_BLOCK_GDS),\
	  python3 flow/common/stream.py --top stb_top --def $(REV)/stb_top/final/stb_top.def \
	    --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_LEFS) $(REV_BLOCK_LEFS) \
	    --blocks $(REV_BLOCK_GDS) --cells $(PLATFORM_GDS) --empty 'fakeram' --out $(REV)/stb_top/final/stb_top.gds \
	    > $(REV)/stb_top/final/stream.log 2>&1 || { tail -20 $(REV)/stb_top/final/stream.log; false; })

double-handoff: double-top
	$(call stage,$@,$(REV)/stb_top/handoff,$(REV)/stb_top/final/stb_top.odb flow/common/handoff.tcl $(REV_TOP_IN),\
	  for corner in SS TT FF; do \
	    LEVEL=stb_top BUILD_DIR=$(REV)/stb_top STAGE=handoff CORNER=$$corner $(REV_VIEWS) \
	      $(call layout,flow/common/handoff.tcl,$(REV)/stb_top/handoff/$$corner.log) || exit 1; \
	  done)

double: double-gds double-handoff double-synth-top

# ----------------------------------------------------------------------------
# Sign-off and own checks
# ----------------------------------------------------------------------------

# The link keeps the base layout, and its run checks the patched testbench
# around it.
signoff-double: signoff-stb_top_double

signoff-stb_shard_double: double-shard
	signoff run signoff/stb_shard_double.toml -j $(SIGNOFF_CORES) $(RELEASE) --out $(BUILD)/signoff/stb_shard_double

signoff-stb_link_double: gds-stb_link handoff-stb_link double-source
	signoff run signoff/stb_link_double.toml -j $(SIGNOFF_CORES) $(RELEASE) --out $(BUILD)/signoff/stb_link_double

signoff-stb_top_double: double signoff-stb_shard_double signoff-stb_link_double
	signoff run signoff/stb_top_double.toml -j $(SIGNOFF_CORES) $(RELEASE) --out $(BUILD)/signoff/stb_top_double

REV_SCAN_TOP := $(REV)/stb_top/final/stb_top.v $(REV)/stb_shard/final/stb_shard.v $(BUILD)/stb_link/final/stb_link.v

scan-double: double
	$(call stage,$@,$(REV)/stb_top/scan,$(REV_SCAN_TOP) constraints/stb_top.shift.sdc \
	  tb/stb_scan_tb.sv scripts/scan_chains tools/scan_shift.sh $(wildcard rtl/macros/*.v),\
	  $(call scan_shift,stb_top,$(REV_SCAN_TOP),$(REV)/stb_top/scan))

own-checks-double: double
	@status=0; \
	scripts/check_floorplan stb_shard $(REV)/stb_shard/place/stb_shard.def double || status=1; \
	scripts/check_floorplan stb_shard $(REV)/stb_shard/final/stb_shard.def double || status=1; \
	scripts/check_floorplan stb_top $(REV)/stb_top/final/stb_top.def || status=1; \
	$(MAKE) --no-print-directory scan-double flat-timing-double xprop-double || status=1; \
	exit $$status

flat-timing-double: double
	$(call stage,$@,$(REV)/stb_top/flat,$(REV_SCAN_TOP) $(REV)/stb_top/final/stb_top.spef \
	  $(REV)/stb_shard/final/stb_shard.spef $(BUILD)/stb_link/final/stb_link.spef \
	  constraints/stb_top.func.sdc constraints/stb_top.shift.sdc scripts/flat_timing scripts/flat_timing.tcl,\
	  scripts/flat_timing --out $(REV)/stb_top/flat --threads $(THREADS) \
	    --top-v $(REV)/stb_top/final/stb_top.v --top-spef $(REV)/stb_top/final/stb_top.spef \
	    --shard-v $(REV)/stb_shard/final/stb_shard.v --shard-spef $(REV)/stb_shard/final/stb_shard.spef \
	    --link-v $(BUILD)/stb_link/final/stb_link.v --link-spef $(BUILD)/stb_link/final/stb_link.spef \
	    > $(REV)/stb_top/flat.log 2>&1 || { tail -20 $(REV)/stb_top/flat/flat_timing.rpt; false; })

# Four-state runs of the top from reset, on the patched RTL and on the
# revision's netlists, with the patched bench, which drives the flag and
# reads the revision's ID
xprop-double: double-source double
	XPROP_TB=$(REV_SOURCE)tb/stb_xprop_tb.sv $(call four_state,$(REV)/stb_top/xprop/rtl,rtl $(wildcard $(REV_SOURCE)rtl/shard/*.v $(REV_SOURCE)rtl/top/*.v))
	XPROP_TB=$(REV_SOURCE)tb/stb_xprop_tb.sv $(call four_state,$(REV)/stb_top/xprop/netlist,netlist $(REV)/stb_top/synth/stb_top.v \
	  $(REV)/stb_shard/final/stb_shard.v $(BUILD)/stb_link/final/stb_link.v)
