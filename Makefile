# ============================================================================
# Makefile    Guiyang-STB build from RTL through placement
# ============================================================================

THREADS ?= 8
BUILD   := build
LEVELS  := stb_shard stb_link stb_top

include tools/tools.mk

.PHONY: all ci-flow $(foreach stage,synth floorplan gpl place views check fpcheck equiv-synth equiv-gpl early,$(addprefix $(stage)-,$(LEVELS)))

all: $(addprefix place-,$(LEVELS))

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# RTL files as the level's design description lists them
rtl_files = $(shell python3 -c 'import glob, json, sys; \
	design = json.load(open("designs/$(1).json")); \
	print(" ".join(sorted(path for pattern in design["files"] for path in glob.glob(pattern))))')

black_boxes_stb_top := stb_shard stb_link
views_stb_top       := $(foreach partition,stb_shard stb_link,$(BUILD)/$(partition)/floorplan/$(partition).lef \
                         $(foreach corner,SS TT FF,$(BUILD)/$(partition)/views/$(partition)_$(corner).lib))
clocks_stb_top      := clk hclk
clocks               = $(or $(clocks_$(1)),clk)
resets_stb_top      := rst_n:0 hresetn:0
resets               = $(or $(resets_$(1)),rst_n:0)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes. Its stamp
# holds a hash of them and is written after the stage succeeds.
# $(call stage,NAME,DIR,INPUTS,COMMAND)
define stage
	@mkdir -p $(2)
	@if scripts/stamp check $(2)/stamp "$(THREADS)" $(3); then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(2)/stamp; echo "$(1): running"; start=$$(date +%s); \
	    ( $(4) ) && scripts/stamp write $(2)/stamp "$(THREADS)" $(3) && \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Environment of every layout script
layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=$(2)

define level_rules
RTL_$(1)       := $$(call rtl_files,$(1))
SYNTH_IN_$(1)  := $$(RTL_$(1)) designs/$(1).json $$(wildcard constraints/$(1).*.sdc) $(TOOL_FILES)
LAYOUT_IN_$(1)  = $$(wildcard flow/common/*.tcl) flow/$(1)/setup.tcl $$(wildcard constraints/$(1).*.sdc) \
                  $$(views_$(1)) $(TOOL_FILES)

synth-$(1):
	$$(call stage,$$@,$(BUILD)/$(1)/synth,$$(SYNTH_IN_$(1)),\
	  $$(call synthesize,$(1),$(BUILD)/$(1)/synth,constraints/$(1).func.sdc,$$(RTL_$(1)),$$(black_boxes_$(1))) && \
	  $$(call synth_summary,$(BUILD)/$(1)/synth))

floorplan-$(1): synth-$(1)
	$$(call stage,$$@,$(BUILD)/$(1)/floorplan,$(BUILD)/$(1)/synth/$(1).v flow/$(1)/floorplan.tcl $$(LAYOUT_IN_$(1)),\
	  $(call layout_env,$(1),floorplan) $$(call layout,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/floorplan/floorplan.log))

gpl-$(1): floorplan-$(1)
	$$(call stage,$$@,$(BUILD)/$(1)/gpl,$(BUILD)/$(1)/floorplan/$(1).odb flow/$(1)/place.tcl $$(LAYOUT_IN_$(1)),\
	  $(call layout_env,$(1),gpl) $$(call layout,flow/$(1)/place.tcl,$(BUILD)/$(1)/gpl/gpl.log))

place-$(1): gpl-$(1)
	$$(call stage,$$@,$(BUILD)/$(1)/place,$(BUILD)/$(1)/gpl/$(1).odb flow/$(1)/place.tcl $$(LAYOUT_IN_$(1)),\
	  $(call layout_env,$(1),place) $$(call layout,flow/$(1)/place.tcl,$(BUILD)/$(1)/place/place.log))

# Timing views at each corner, on placed wires and ideal clocks
views-$(1): place-$(1)
	$$(call stage,$$@,$(BUILD)/$(1)/views,$(BUILD)/$(1)/place/$(1).odb flow/common/views.tcl $$(LAYOUT_IN_$(1)),\
	  for corner in SS TT FF; do \
	    $(call layout_env,$(1),views) CORNER=$$$$corner \
	      $$(call layout,flow/common/views.tcl,$(BUILD)/$(1)/views/$$$$corner.log) || exit 1; \
	  done)

# Flow checks on the placed database of a stage (STAGE=gpl or place)
check-$(1): $$(or $$(STAGE),gpl)-$(1)
	$(call layout_env,$(1),$$(or $$(STAGE),gpl)) MODE=func \
	  $$(call layout,flow/common/checks.tcl,$(BUILD)/$(1)/check-func.log)
	$(call layout_env,$(1),$$(or $$(STAGE),gpl)) MODE=shift \
	  $$(call layout,flow/common/checks.tcl,$(BUILD)/$(1)/check-shift.log)

fpcheck-$(1): $$(or $$(STAGE),gpl)-$(1)
	scripts/check_floorplan $(1) $(BUILD)/$(1)/$$(or $$(STAGE),gpl)/$(1).def

equiv-synth-$(1): synth-$(1)
	$$(call stage,$$@,$(BUILD)/$(1)/equiv-synth,$(BUILD)/$(1)/synth/$(1).v $$(SYNTH_IN_$(1)),\
	  $$(call equivalence,$(1),$(BUILD)/$(1)/synth/$(1).v,$(BUILD)/$(1)/synth/stages,$(BUILD)/$(1)/equiv-synth/run,0,$$(RTL_$(1)),$$(call clocks,$(1)),$$(black_boxes_$(1)),$$(call resets,$(1))))

equiv-gpl-$(1): gpl-$(1)
	$$(call stage,$$@,$(BUILD)/$(1)/equiv-gpl,$(BUILD)/$(1)/gpl/$(1).v $$(SYNTH_IN_$(1)),\
	  $$(call equivalence,$(1),$(BUILD)/$(1)/gpl/$(1).v,$(BUILD)/$(1)/synth/stages,$(BUILD)/$(1)/equiv-gpl/run,1,$$(RTL_$(1)),$$(call clocks,$(1)),$$(black_boxes_$(1)),$$(call resets,$(1))))

early-$(1): $$(or $$(STAGE),place)-$(1)
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/$$(or $$(STAGE),place)/$(1).def --out $(BUILD)/signoff-early/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The top reads the partitions' abstracts and timing views
floorplan-stb_top: views-stb_shard views-stb_link

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The shard through global placement, its flow checks, and the proof of its
# placed and stitched netlist against the RTL
ci-flow:
	$(MAKE) --no-print-directory check-stb_shard STAGE=gpl
	$(MAKE) --no-print-directory equiv-gpl-stb_shard
