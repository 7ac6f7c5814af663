# ============================================================================
# Makefile    Guiyang-STB build from RTL through placement
# ============================================================================

THREADS ?= 8
BUILD   := build
LEVELS  := stb_shard stb_link stb_top

# Cores of each whole sign-off run. Three runs side by side (make -j3) fill
# 15 cores; with every core each, their simulator compiles together took
# more memory than the 47 GB host has, and one was killed.
SIGNOFF_CORES ?= 5
# RELEASE=--release applies the release bars to the final revision's runs
RELEASE ?=

include tools/tools.mk

.PHONY: all ci-flow $(foreach stage,synth floorplan gpl place views check fpcheck equiv-synth equiv-gpl early,$(addprefix $(stage)-,$(LEVELS)))

all: $(addprefix place-,$(LEVELS))

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# RTL files as the level's design description lists them, under SOURCE
# when a revision builds from a patched copy
SOURCE ?=
rtl_files = $(shell python3 -c 'import glob, json, sys; \
	design = json.load(open("designs/$(1).json")); \
	print(" ".join(sorted(path for pattern in design["files"] for path in glob.glob("$(SOURCE)" + pattern))))')

black_boxes_stb_top := stb_shard stb_link
views_stb_top       := $(foreach partition,stb_shard stb_link,$(BUILD)/$(partition)/handoff/$(partition).lef \
                         $(foreach corner,SS TT FF,$(BUILD)/$(partition)/handoff/$(partition)_$(corner).lib \
                           $(BUILD)/$(partition)/handoff/$(partition)_$(corner).clock))
hooks_stb_top       := tools/repair.tcl flow/stb_top/extract.tcl flow/stb_top/ports.tcl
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

# Shared layout scripts that every stage reads. The hand-off views and the
# picture are stages of their own, so their scripts rebuild nothing else.
LAYOUT_COMMON = $(filter-out flow/common/handoff.tcl flow/common/image.tcl,$(wildcard flow/common/*.tcl))

define level_rules
RTL_$(1)       := $$(call rtl_files,$(1))
SYNTH_IN_$(1)  := $$(RTL_$(1)) designs/$(1).json $$(wildcard constraints/$(1).*.sdc) $(TOOL_FILES)
LAYOUT_IN_$(1)  = $$(LAYOUT_COMMON) flow/$(1)/setup.tcl $$(wildcard constraints/$(1).*.sdc) \
                  $$(views_$(1)) $$(hooks_$(1)) $(TOOL_FILES)

synth-$(1):
	$$(call stage,$$@,$(BUILD)/$(1)/synth,$$(SYNTH_IN_$(1)),\
	  $$(call synthesize,$(1),$(BUILD)/$(1)/synth,constraints/$(1).func.sdc,$$(RTL_$(1)),$$(black_boxes_$(1))) && \
	  $$(call synth_summary,$(BUILD)/$(1)/synth))

# A revision may start from the base's floorplan with a script of its own
floorplan_script_$(1) ?= flow/$(1)/floorplan.tcl

floorplan-$(1): synth-$(1)
	$$(call stage,$$@,$(BUILD)/$(1)/floorplan,$(BUILD)/$(1)/synth/$(1).v $$(floorplan_script_$(1)) $$(floorplan_in_$(1)) $$(LAYOUT_IN_$(1)),\
	  $(call layout_env,$(1),floorplan) $$(floorplan_env_$(1)) $$(call layout,$$(floorplan_script_$(1)),$(BUILD)/$(1)/floorplan/floorplan.log))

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

# The top reads the partitions' routed abstracts and timing views
floorplan-stb_top: handoff-stb_shard handoff-stb_link

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The shard through global placement, its flow checks, and the proof of its
# placed and stitched netlist against the RTL
ci-flow:
	$(MAKE) --no-print-directory check-stb_shard STAGE=gpl
	$(MAKE) --no-print-directory equiv-gpl-stb_shard

# ----------------------------------------------------------------------------
# Test command of the README
# ----------------------------------------------------------------------------

CI_OUT := $(BUILD)/ci

# Limits against their locked copies, the design descriptions and the bench
# of every level and of the double-trigger revision, the mutants and
# coverage, the shard through global placement with its proof, the
# floorplan checks and early sign-off of every level
.PHONY: ci ci-bench ci-mutants ci-early
ci: ci-bench ci-mutants ci-flow ci-early xprop
	$(MAKE) --no-print-directory fpcheck-stb_shard STAGE=gpl
	$(MAKE) --no-print-directory fpcheck-stb_link STAGE=place

ci-bench: double-source
	signoff lock
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(CI_OUT)/$$level-bench || exit 1; \
	done
	signoff run signoff/stb_top_double.toml --only design,bench --out $(CI_OUT)/stb_top_double-bench

ci-mutants:
	signoff run signoff/stb_top.toml --only mutants,coverage --out $(CI_OUT)/stb_top-mutants

# The top is placed only around routed partitions, so CI holds its
# constraints on the synthesized netlist.
ci-early: place-stb_shard place-stb_link synth-stb_top
	for level in stb_shard stb_link; do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/place/$$level.def --out $(CI_OUT)/$$level-early || exit 1; \
	done
	signoff run signoff/stb_top.toml --early $(BUILD)/stb_top/synth/stb_top.v --out $(CI_OUT)/stb_top-early

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

# The top from reset in four states, on the RTL, and on the synthesized
# netlist with the partitions' final netlists where they exist
.PHONY: xprop xprop-netlist
xprop:
	$(call four_state,$(BUILD)/stb_top/xprop/rtl)

xprop-netlist: synth-stb_top
	$(call four_state,$(BUILD)/stb_top/xprop/netlist,netlist $(BUILD)/stb_top/synth/stb_top.v \
	  $(wildcard $(BUILD)/stb_shard/final/stb_shard.v $(BUILD)/stb_link/final/stb_link.v))

include model/model.mk

# ============================================================================
# Clock tree, routing, hand-off views and sign-off
# ============================================================================

# Repair after placement sees setup at SS and hold at FF in one session.
REPAIR_CORNERS := SS FF

# Layout stage after placement: $(call late_stage,LEVEL,STAGE,SCRIPT,INPUT)
late_stage = $(call stage,$(2)-$(1),$(BUILD)/$(1)/$(2),$(4) $(3) $(LAYOUT_IN_$(1)),\
	$(call layout_env,$(1),$(2)) CORNERS="$(REPAIR_CORNERS)" \
	  $(call layout,$(3),$(BUILD)/$(1)/$(2)/$(2).log))

define late_rules
.PHONY: clock-$(1) grt-$(1) route-$(1) final-$(1) gds-$(1) handoff-$(1) image-$(1) signoff-$(1)

clock-$(1): place-$(1)
	$$(call late_stage,$(1),clock,flow/$(1)/clock.tcl,$(BUILD)/$(1)/place/$(1).odb)

grt-$(1): clock-$(1)
	$$(call late_stage,$(1),grt,flow/$(1)/route.tcl,$(BUILD)/$(1)/clock/$(1).odb)

route-$(1): grt-$(1)
	$$(call late_stage,$(1),route,flow/$(1)/route.tcl,$(BUILD)/$(1)/grt/$(1).odb)

# Timing ECO on the routed database, which writes the final database, DEF
# and netlist
final-$(1): route-$(1)
	$$(call late_stage,$(1),final,flow/$(1)/eco.tcl,$(BUILD)/$(1)/route/$(1).odb)

# Abstract, timing view at each corner (one corner a session), constraints
# and SPEF for the level above
handoff-$(1): final-$(1)
	$$(call stage,$$@,$(BUILD)/$(1)/handoff,$(BUILD)/$(1)/final/$(1).odb flow/common/handoff.tcl $$(LAYOUT_IN_$(1)),\
	  for corner in SS TT FF; do \
	    $(call layout_env,$(1),handoff) CORNER=$$$$corner \
	      $$(call layout,flow/common/handoff.tcl,$(BUILD)/$(1)/handoff/$$$$corner.log) || exit 1; \
	  done)

gds-$(1): final-$(1) $$(gds_deps_$(1))
	$$(call stage,$$@,$(BUILD)/$(1)/gds,$(BUILD)/$(1)/final/$(1).def flow/common/stream.py $$(gds_blocks_$(1)),\
	  $$(call stream,$(1),$$(block_lefs_$(1)),$$(gds_blocks_$(1))))

# doc/images/$(1).png is generated here from the final DEF; edit nothing in it.
image-$(1): final-$(1)
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$(1)/final/$(1).def BLOCK_LEFS="$$(block_lefs_$(1))" \
	  WIDTH=480 IMAGE=doc/images/$(1).png \
	  openroad -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/$(1)/final/image.log \
	  flow/common/image.tcl > /dev/null

# Whole sign-off of the level as built
signoff-$(1): gds-$(1) handoff-$(1) $$(signoff_after_$(1))
	signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(1)
endef

# The top's levels check reads the partitions' own sign-off runs.
signoff_after_stb_top := signoff-stb_shard signoff-stb_link

# GDS by KLayout from the final DEF, the cells' GDS and the partitions' own
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
PLATFORM_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

stream = python3 flow/common/stream.py --top $(1) --def $(BUILD)/$(1)/final/$(1).def \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_LEFS) $(2) \
	  --blocks $(3) --cells $(PLATFORM_GDS) --empty 'fakeram' --out $(BUILD)/$(1)/final/$(1).gds \
	  > $(BUILD)/$(1)/final/stream.log 2>&1 || { tail -20 $(BUILD)/$(1)/final/stream.log; false; }

# The top's GDS takes in the partitions' own
block_lefs_stb_top := $(foreach partition,stb_shard stb_link,$(BUILD)/$(partition)/handoff/$(partition).lef)
gds_blocks_stb_top := $(foreach partition,stb_shard stb_link,$(BUILD)/$(partition)/final/$(partition).gds)
gds_deps_stb_top   := gds-stb_shard gds-stb_link

$(foreach level,$(LEVELS),$(eval $(call late_rules,$(level))))

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The top with every partition's final netlist and SPEF, at SS and FF in
# both modes, one session each
.PHONY: flat-timing
flat-timing: final-stb_top final-stb_shard final-stb_link
	$(call stage,$@,$(BUILD)/stb_top/flat,$(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).v \
	  $(BUILD)/$(level)/final/$(level).spef) constraints/stb_top.func.sdc constraints/stb_top.shift.sdc \
	  scripts/flat_timing scripts/flat_timing.tcl,\
	  scripts/flat_timing --out $(BUILD)/stb_top/flat --threads $(THREADS) > $(BUILD)/stb_top/flat.log 2>&1 \
	  || { tail -20 $(BUILD)/stb_top/flat/flat_timing.rpt; false; })

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Every chain of a final netlist shifted at the shift mode's period, the top
# with its partitions' own final netlists
scan_netlists_stb_shard := $(BUILD)/stb_shard/final/stb_shard.v
scan_netlists_stb_link  := $(BUILD)/stb_link/final/stb_link.v
scan_netlists_stb_top   := $(BUILD)/stb_top/final/stb_top.v $(scan_netlists_stb_shard) $(scan_netlists_stb_link)
scan_deps_stb_top       := final-stb_shard final-stb_link

define scan_rules
.PHONY: scan-$(1)
scan-$(1): final-$(1) $$(scan_deps_$(1))
	$$(call stage,$$@,$(BUILD)/$(1)/scan,$$(scan_netlists_$(1)) constraints/$(1).shift.sdc \
	  tb/stb_scan_tb.sv scripts/scan_chains tools/scan_shift.sh $$(wildcard rtl/macros/*.v),\
	  $$(call scan_shift,$(1),$$(scan_netlists_$(1)),$(BUILD)/$(1)/scan))
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# Every level of both revisions from its RTL to GDS and through its whole
# sign-off, with the own checks. Each top waits for its partitions' runs,
# which its levels check reads, and the double-trigger revision builds on
# the base's databases. Run as make -k -j3 signoff: the partitions' runs go
# side by side, and a level that fails stops only the levels above it. With
# RELEASE=--release the final revision's runs are its release runs.
.PHONY: signoff images own-checks
signoff: signoff-stb_top own-checks signoff-double own-checks-double

# The project's own checks on the final layouts: floorplan and scan targets
# (utilization judged on the placed database, the rest on the final one),
# scan shift through every chain, four-state runs and flat timing. The
# layouts come first, so that under make -j the floorplan check finds them.
own-checks: $(addprefix final-,$(LEVELS))
	@status=0; \
	for level in $(LEVELS); do \
	  scripts/check_floorplan $$level $(BUILD)/$$level/place/$$level.def || status=1; \
	  scripts/check_floorplan $$level $(BUILD)/$$level/final/$$level.def || status=1; \
	  $(MAKE) --no-print-directory scan-$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory xprop xprop-netlist flat-timing || status=1; \
	exit $$status

images: $(addprefix image-,$(LEVELS))

# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of every level of
# both revisions, with a list of what was written
.PHONY: handoff
handoff: $(addprefix gds-,$(LEVELS)) $(addprefix handoff-,$(LEVELS)) double
	python3 scripts/handoff --build $(BUILD) --out $(BUILD)/handoff

# ----------------------------------------------------------------------------
# Double-trigger revision
# ----------------------------------------------------------------------------

include eco/double.mk
