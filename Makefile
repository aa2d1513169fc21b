THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff
PARTITION := tmc_partition
TOP := tarazona_mc

# The two grades, 1.0 GHz (GRADE=g10, core_clk at 1.000 ns) and 1.2 GHz
# (GRADE=g12, 833 ps), are implementations of both levels from the same
# sources, the top from ECO 1's patched copy, each in a build folder of its
# own. Their flow takes the levels' setup_GRADE.tcl files, and their
# constraints and sign-off the period and the partition's port budget below.
# Without a grade, build/ takes release 1.4's layouts: release 1.2's levels,
# then ECO 1 and ECO 2 on its top.
GRADE ?=
GRADE_BUILD ?= build/$(GRADE)
BUILD := $(if $(GRADE),$(GRADE_BUILD),build)
ifeq ($(GRADE),g12)
export GRADE
export CORE_PERIOD_PS := 833
export PORT_BUDGET_PS := 450
else ifeq ($(GRADE),g10)
export GRADE
export CORE_PERIOD_PS := 1000
export PORT_BUDGET_PS := 500
else ifneq ($(GRADE),)
$(error unknown grade $(GRADE))
endif
GRADE_SETTINGS := $(GRADE) $(CORE_PERIOD_PS) $(PORT_BUDGET_PS)
CONFIG_SUFFIX := $(if $(GRADE),_$(GRADE))
# the 1.0 GHz grade's setup files take the 1.2 GHz grade's settings
LEVEL_SETUP_tmc_partition := flow/tmc_partition/setup.tcl \
  $(if $(GRADE),$(sort flow/tmc_partition/setup_g12.tcl flow/tmc_partition/setup_$(GRADE).tcl))
LEVEL_SETUP_tarazona_mc := flow/tarazona_mc/setup.tcl \
  $(if $(GRADE),$(sort flow/tarazona_mc/setup_g12.tcl flow/tarazona_mc/setup_$(GRADE).tcl))

include tools/tools.mk

# The build without a grade rebuilds release 1.4's layouts, which were laid
# out while MBIST select was held by case analysis in func and mbist, so it
# passes MBIST_SELECT_HELD to the constraints. Both grades, every sign-off
# and the project's checks time it.
HELD := $(if $(GRADE),,MBIST_SELECT_HELD=1)

.DEFAULT_GOAL := help
.PHONY: help place groute cts route final images synth-$(PARTITION) synth-$(TOP) floorplan-$(PARTITION) \
  floorplan-$(TOP) place-$(PARTITION) place-$(TOP) groute-$(PARTITION) groute-$(TOP) cts-$(PARTITION) cts-$(TOP) \
  route-$(PARTITION) route-$(TOP) eco-$(PARTITION) eco-$(TOP) eco final-$(PARTITION) final-$(TOP) views-partition views-partition-routed \
  equivalence-partition \
  check-floorplan check-floorplan-bad check-flow-bad check-groute-bad check-netlist check-netlist-bad ci-flow

help:
	@echo "targets: synth-LEVEL floorplan-LEVEL place-LEVEL groute-LEVEL place groute images"
	@echo "         cts-LEVEL route-LEVEL eco-LEVEL final-LEVEL cts route eco final"
	@echo "         views-partition views-partition-routed equivalence-partition check-floorplan check-floorplan-bad"
	@echo "         check-flow-bad check-groute-bad check-netlist check-netlist-bad ci-flow"
	@echo "levels:  $(PARTITION) $(TOP)"

# kit

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
MACROS := fakeram7_256x32 fakeregfile_64x64
MACRO_LIB_FILES := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
corner_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
THRESHOLDS := R L SL
LIBS_SLOW := $(call corner_libs,SS,$(THRESHOLDS)) $(MACRO_LIB_FILES)
LIBS_TYPICAL := $(call corner_libs,TT,$(THRESHOLDS)) $(MACRO_LIB_FILES)
LIBS_FAST := $(call corner_libs,FF,$(THRESHOLDS)) $(MACRO_LIB_FILES)
LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(THRESHOLDS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
TAP_CELL := TAPCELL_ASAP7_75t_R

# the filler picks a cell of the neighbours' threshold implant, so each kind is given
FILL_CELLS := $(foreach vt,$(THRESHOLDS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS := $(foreach vt,$(THRESHOLDS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the kit ships no layout for its memories, so they stay empty cells in the GDS
GDS_EMPTY_CELLS := fakeram7_.*|fakeregfile_.*

# synthesis maps to RVT and LVT, and SLVT is left to timing repair
SYNTH_LIBS := $(call corner_libs,SS,R L) $(MACRO_LIB_FILES)

export PLATFORM_DIR THREADS LEF_FILES LIBS_SLOW LIBS_FAST DONT_USE TAP_CELL FILL_CELLS FLOW_HOOKS
export SLOW_LIBRARY_NAMES := *_SS_* *_ss
export FAST_LIBRARY_NAMES := *_FF_* *_ff
export MACRO_LIBRARIES := $(MACROS)

# designs

# a stage's stamp is named by the hash of what it reads and of the stage
# before it, so file dates never decide what is run again
hash = $(shell { cat $(sort $(1)) 2>/dev/null; echo '$(2)'; } | sha256sum | cut -c1-16)

# ECO 1, the block count across a core reset. The frozen RTL and bench stay
# as they are; a copy of them gets the patches of eco/ and a design
# description that names the copy, and the copy is synthesized as the top.
# The 1.2 GHz grade synthesizes its top from the same copy.

ECO1 := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_RTL_PATCH := eco/eco1-rtl.patch
ECO1_BENCH_PATCH := eco/eco1-bench.patch
ECO1_COPIED := $(sort $(wildcard rtl/*/*.sv tb/*.sv)) designs/$(TOP).json
ECO1_DESIGN := $(ECO1)/$(TOP)_eco1.json
H_eco1_source := $(call hash,$(ECO1_COPIED) $(wildcard $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH)),$(ECO1_SOURCE))
S_eco1_source := $(ECO1)/stamps/source.$(H_eco1_source)

SOURCES_$(PARTITION) := $(sort $(wildcard rtl/common/*.sv rtl/partition/*.sv))
SOURCES_$(TOP) := $(sort $(wildcard rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv))
HASHED_SOURCES_$(PARTITION) := $(SOURCES_$(PARTITION))
HASHED_SOURCES_$(TOP) := $(SOURCES_$(TOP)) $(if $(GRADE),$(ECO1_RTL_PATCH))
SYNTH_SOURCES_$(PARTITION) := $(SOURCES_$(PARTITION))
SYNTH_SOURCES_$(TOP) := $(if $(GRADE),$(addprefix $(ECO1_SOURCE)/,$(SOURCES_$(TOP))),$(SOURCES_$(TOP)))
SYNTH_NEEDS_$(TOP) := $(if $(GRADE),$(S_eco1_source))
BLACKBOXES_$(TOP) := $(PARTITION)
KEEP_CELLS_$(TOP) := u_test_ctrl.u_core_reset_sync.u_bypass u_test_ctrl.u_core_reset_sync.u_test_mode_inverter
KEEP_NETS_$(TOP) := core_rst_n

# the top is placed on views of the placed partition, and its tree and
# routing take the views of the routed one
ROUTED_VIEWS := $(BUILD)/$(PARTITION)/views
VIEWS := $(ROUTED_VIEWS)/place
VIEW_LEF := $(VIEWS)/$(PARTITION).lef
VIEW_LIBS_SLOW := $(VIEWS)/$(PARTITION)_ss.lib
VIEW_LIBS_FAST := $(VIEWS)/$(PARTITION)_ff.lib
ROUTED_LEF := $(ROUTED_VIEWS)/$(PARTITION).lef
ROUTED_LIBS_SLOW := $(ROUTED_VIEWS)/$(PARTITION)_ss.lib
ROUTED_LIBS_FAST := $(ROUTED_VIEWS)/$(PARTITION)_ff.lib
FLOW_COMMON := flow/lib.tcl flow/scan.tcl
HOOKS := $(wildcard $(FLOW_HOOKS)/*.tcl)

SETTINGS := $(PLATFORM_DIR) $(DONT_USE) $(TAP_CELL) $(TOOL_VERSIONS) $(GRADE_SETTINGS)

define level
H_synth_$(1) := $$(call hash,$$(HASHED_SOURCES_$(1)) $$(SYNTH_SCRIPT) constraints/$(1)/func.sdc,\
  $$(SETTINGS) $$(SYNTH_LIBS) $$(BLACKBOXES_$(1)) $$(KEEP_CELLS_$(1)) $$(KEEP_NETS_$(1)))
H_floorplan_$(1) := $$(call hash,$$(FLOW_COMMON) $$(HOOKS) flow/floorplan.tcl $$(LEVEL_SETUP_$(1)) \
  flow/$(1)/floorplan.tcl constraints/$(1)/func.sdc constraints/$(1)/mbist.sdc,\
  $$(H_synth_$(1)) $$(H_views_$(1)) $$(LIBS_SLOW) $$(LIBS_FAST))
H_place_$(1) := $$(call hash,$$(FLOW_COMMON) $$(HOOKS) flow/place.tcl $$(LEVEL_SETUP_$(1)) flow/$(1)/clock.tcl \
  flow/$(1)/repair.tcl,$$(H_floorplan_$(1)))
S_synth_$(1) := $(BUILD)/$(1)/stamps/synth.$$(H_synth_$(1))
S_floorplan_$(1) := $(BUILD)/$(1)/stamps/floorplan.$$(H_floorplan_$(1))
H_groute_$(1) := $$(call hash,$$(FLOW_COMMON) $$(HOOKS) flow/groute.tcl flow/congestion_image.py \
  $$(LEVEL_SETUP_$(1)) flow/$(1)/clock.tcl,$$(H_place_$(1)))
S_place_$(1) := $(BUILD)/$(1)/stamps/place.$$(H_place_$(1))
S_groute_$(1) := $(BUILD)/$(1)/stamps/groute.$$(H_groute_$(1))
endef

# stages after the tree; the top's also follow the routed partition
define late_level
H_cts_$(1) := $$(call hash,$$(FLOW_COMMON) $$(HOOKS) flow/cts.tcl flow/macro_taps.tcl $$(LEVEL_SETUP_$(1)) \
  flow/$(1)/clock.tcl,\
  $$(H_groute_$(1)) $(2))
H_route_$(1) := $$(call hash,$$(FLOW_COMMON) $$(HOOKS) flow/route.tcl flow/congestion_image.py \
  $$(LEVEL_SETUP_$(1)) flow/$(1)/clock.tcl,$$(H_cts_$(1)))
H_eco_$(1) := $$(call hash,$$(FLOW_COMMON) $$(HOOKS) flow/eco.tcl $$(LEVEL_SETUP_$(1)) flow/$(1)/clock.tcl \
  flow/$(1)/eco.tcl,$$(H_route_$(1)))
H_final_$(1) := $$(call hash,$$(FLOW_COMMON) $$(HOOKS) flow/final.tcl flow/gds.py $$(LEVEL_SETUP_$(1)) \
  flow/$(1)/clock.tcl,$$(H_eco_$(1)) $$(FILL_CELLS) $$(GDS_CELLS) $$(GDS_EMPTY_CELLS) $$(KLAYOUT_TECH) $(3))
S_cts_$(1) := $(BUILD)/$(1)/stamps/cts.$$(H_cts_$(1))
S_route_$(1) := $(BUILD)/$(1)/stamps/route.$$(H_route_$(1))
S_eco_$(1) := $(BUILD)/$(1)/stamps/eco.$$(H_eco_$(1))
S_final_$(1) := $(BUILD)/$(1)/stamps/final.$$(H_final_$(1))
endef

$(eval $(call level,$(PARTITION)))
$(eval $(call late_level,$(PARTITION),,))
VIEW_SDC_DROPS := set_driving_cell set_case_analysis
view_hash = $(call hash,flow/views.tcl $(FLOW_COMMON) $(HOOKS) $(LEVEL_SETUP_$(PARTITION)) flow/$(PARTITION)/clock.tcl \
  constraints/$(PARTITION)/func.sdc,\
  $(1) $(2) $(LIBS_SLOW) $(LIBS_TYPICAL) $(LIBS_FAST) $(VIEW_SDC_DROPS))
H_views := $(call view_hash,$(H_place_$(PARTITION)),$(VIEWS))
H_routed_views := $(call view_hash,$(H_final_$(PARTITION)),$(ROUTED_VIEWS))
H_views_$(TOP) := $(H_views)
$(eval $(call level,$(TOP)))
$(eval $(call late_level,$(TOP),$(H_routed_views),$(H_final_$(PARTITION))))
S_views := $(BUILD)/$(PARTITION)/stamps/views.$(H_views)
S_routed_views := $(BUILD)/$(PARTITION)/stamps/routed_views.$(H_routed_views)
H_equivalence := $(call hash,$(EQUIVALENCE),$(H_place_$(PARTITION)) $(LIBS_SLOW))
S_equivalence := $(BUILD)/$(PARTITION)/stamps/equivalence.$(H_equivalence)

stamp = rm -f $(dir $@)$(1).* && touch $@
image = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/$(1)/$(2).def \
  IMAGE_FILE=$(BUILD)/$(1)/images/$(2).png IMAGE_RESOLUTION=$(3) \
  openroad -threads $(THREADS) -exit -no_init flow/image.tcl > $(BUILD)/$(1)/logs/$(2)_image.log 2>&1
STAGES := 2_floorplan 3_place 3_groute 4_cts 5_route 5_eco 6_final
summary = for stage in $(STAGES); do \
  if [ -f $(BUILD)/$(1)/reports/$${stage}_summary.txt ]; then cat $(BUILD)/$(1)/reports/$${stage}_summary.txt; fi; \
  done > $(BUILD)/$(1)/reports/summary.txt

# synthesis

define synth_rule
synth-$(1): $$(S_synth_$(1))

$$(S_synth_$(1)): | $$(SYNTH_NEEDS_$(1))
	@mkdir -p $$(@D) $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	SYNTH_TOP=$(1) SYNTH_SOURCES="$$(SYNTH_SOURCES_$(1))" SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" \
	SYNTH_KEEP_CELLS="$$(KEEP_CELLS_$(1))" SYNTH_KEEP_NETS="$$(KEEP_NETS_$(1))" \
	SYNTH_LIBS="$$(SYNTH_LIBS)" SYNTH_LEFS="$$(LEF_FILES)" SYNTH_DONT_USE="$$(DONT_USE)" \
	SYNTH_RC=$$(PLATFORM_DIR)/setRC.tcl SYNTH_SDC=constraints/$(1)/func.sdc \
	SYNTH_SDC_DIR=$$(SIGNOFF_SDC_DIR) SYNTH_NETLIST=$(BUILD)/$(1)/1_synth.v \
	SYNTH_STAGES=$(BUILD)/$(1)/synth_stages SYNTH_REPORTS=$(BUILD)/$(1)/reports \
	$$(HELD) $$(SYNTHESIZE) > $(BUILD)/$(1)/1_synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/1_synth.log; exit 1; }
	$$(LOG_CHECK) $(BUILD)/$(1)/1_synth.log
	@$$(call stamp,synth)
endef

$(eval $(call synth_rule,$(PARTITION)))
$(eval $(call synth_rule,$(TOP)))

# floorplan, then placement with the scan chains and repair

define pnr_rule
floorplan-$(1): $$(S_floorplan_$(1))
place-$(1): $$(S_place_$(1))

$$(S_floorplan_$(1)): | $$(S_synth_$(1)) $(2)
	@mkdir -p $$(@D) $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/1_synth.v SDC_DIR=constraints/$(1) $(3) \
	$$(HELD) $$(PLACE_AND_ROUTE) flow/floorplan.tcl > $(BUILD)/$(1)/logs/2_floorplan.log 2>&1 \
	  || { grep -E 'FLOW-FAIL|Error' $(BUILD)/$(1)/logs/2_floorplan.log | tail -20; exit 1; }
	$$(LOG_CHECK) $(BUILD)/$(1)/logs/2_floorplan.log
	$(3) $$(call image,$(1),2_floorplan,$(4))
	@$$(call summary,$(1))
	@$$(call stamp,floorplan)

$$(S_place_$(1)): | $$(S_floorplan_$(1))
	@mkdir -p $$(@D) $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_DIR=constraints/$(1) $(3) \
	$$(HELD) $$(PLACE_AND_ROUTE) flow/place.tcl > $(BUILD)/$(1)/logs/3_place.log 2>&1 \
	  || { grep -E 'FLOW-FAIL|Error' $(BUILD)/$(1)/logs/3_place.log | tail -20; exit 1; }
	$$(LOG_CHECK) $(BUILD)/$(1)/logs/3_place.log
	$(3) $$(call image,$(1),3_place,$(4))
	@$$(call summary,$(1))
	@$$(call stamp,place)

groute-$(1): $$(S_groute_$(1))

$$(S_groute_$(1)): | $$(S_place_$(1))
	@mkdir -p $$(@D) $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs $(BUILD)/$(1)/images
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_DIR=constraints/$(1) $(3) \
	$$(HELD) $$(PLACE_AND_ROUTE) flow/groute.tcl > $(BUILD)/$(1)/logs/3_groute.log 2>&1 \
	  || { grep -E 'FLOW-FAIL|Error' $(BUILD)/$(1)/logs/3_groute.log | tail -20; \
	    python3 flow/congestion_image.py $(BUILD)/$(1)/3_groute_congestion.txt \
	      $(BUILD)/$(1)/images/3_groute_congestion.png; exit 1; }
	$$(LOG_CHECK) $(BUILD)/$(1)/logs/3_groute.log
	$(3) $$(call image,$(1),3_groute,$(4))
	python3 flow/congestion_image.py $(BUILD)/$(1)/3_groute_congestion.txt \
	  $(BUILD)/$(1)/images/3_groute_congestion.png
	@$$(call summary,$(1))
	@$$(call stamp,groute)
endef

TOP_VIEWS := LEF_FILES="$(LEF_FILES) $(VIEW_LEF)" LIBS_SLOW="$(LIBS_SLOW) $(VIEW_LIBS_SLOW)" \
  LIBS_FAST="$(LIBS_FAST) $(VIEW_LIBS_FAST)"

$(eval $(call pnr_rule,$(PARTITION),,,0.08))
$(eval $(call pnr_rule,$(TOP),$(S_views),$(TOP_VIEWS),0.25))

place: place-$(PARTITION) place-$(TOP)
groute: groute-$(PARTITION) groute-$(TOP)

# clock trees, detailed routing, then fill, the final netlist and the GDS.
# The GDS is streamed by KLayout with the kit's layer map, every cell kept as
# an instance and a hardened block's own GDS in its place.

define late_rule
cts-$(1): $$(S_cts_$(1))
route-$(1): $$(S_route_$(1))
eco-$(1): $$(S_eco_$(1))
final-$(1): $$(S_final_$(1))

$$(S_cts_$(1)): | $$(S_groute_$(1)) $(2)
	@mkdir -p $$(@D) $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs $(BUILD)/$(1)/images
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_DIR=constraints/$(1) $(3) \
	$$(HELD) $$(PLACE_AND_ROUTE) flow/cts.tcl > $(BUILD)/$(1)/logs/4_cts.log 2>&1 \
	  || { grep -E 'FLOW-FAIL|Error' $(BUILD)/$(1)/logs/4_cts.log | tail -20; exit 1; }
	$$(LOG_CHECK) $(BUILD)/$(1)/logs/4_cts.log
	$(3) $$(call image,$(1),4_cts,$(4))
	@$$(call summary,$(1))
	@$$(call stamp,cts)

$$(S_route_$(1)): | $$(S_cts_$(1))
	@mkdir -p $$(@D) $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs $(BUILD)/$(1)/images
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_DIR=constraints/$(1) $(3) \
	$$(HELD) $$(PLACE_AND_ROUTE) flow/route.tcl > $(BUILD)/$(1)/logs/5_route.log 2>&1 \
	  || { grep -E 'FLOW-FAIL|Error' $(BUILD)/$(1)/logs/5_route.log | tail -20; \
	    python3 flow/congestion_image.py $(BUILD)/$(1)/5_route_congestion.txt \
	      $(BUILD)/$(1)/images/5_route_congestion.png; exit 1; }
	$$(LOG_CHECK) $(BUILD)/$(1)/logs/5_route.log
	$(3) $$(call image,$(1),5_route,$(4))
	@$$(call summary,$(1))
	@$$(call stamp,route)

# the ECO round on the routed database: extracted timing in every mode,
# repair of what is left, routing of what changed, and a list of the changes
$$(S_eco_$(1)): | $$(S_route_$(1))
	@mkdir -p $$(@D) $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_DIR=constraints/$(1) $(3) \
	$$(HELD) $$(PLACE_AND_ROUTE) flow/eco.tcl > $(BUILD)/$(1)/logs/5_eco.log 2>&1 \
	  || { grep -E 'FLOW-FAIL|Error' $(BUILD)/$(1)/logs/5_eco.log | tail -20; exit 1; }
	$$(LOG_CHECK) $(BUILD)/$(1)/logs/5_eco.log
	@$$(call summary,$(1))
	@$$(call stamp,eco)

$$(S_final_$(1)): | $$(S_eco_$(1))
	@mkdir -p $$(@D) $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs $(BUILD)/$(1)/images
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_DIR=constraints/$(1) $(3) \
	$$(HELD) $$(PLACE_AND_ROUTE) flow/final.tcl > $(BUILD)/$(1)/logs/6_final.log 2>&1 \
	  || { grep -E 'FLOW-FAIL|Error' $(BUILD)/$(1)/logs/6_final.log | tail -20; exit 1; }
	$$(LOG_CHECK) $(BUILD)/$(1)/logs/6_final.log
	python3 flow/gds.py --def $(BUILD)/$(1)/6_final.def --top $(1) --tech $$(KLAYOUT_TECH) \
	  --lef $$(LEF_FILES) $(5) --cells $$(GDS_CELLS) --blocks $(6) --allow-empty '$$(GDS_EMPTY_CELLS)' \
	  --out $(BUILD)/$(1)/6_final.gds > $(BUILD)/$(1)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/6_final_gds.log; exit 1; }
	$(3) $$(call image,$(1),6_final,$(4))
	@$$(call summary,$(1))
	@$$(call stamp,final)
endef

TOP_ROUTED_VIEWS := LEF_FILES="$(LEF_FILES) $(ROUTED_LEF)" LIBS_SLOW="$(LIBS_SLOW) $(ROUTED_LIBS_SLOW)" \
  LIBS_FAST="$(LIBS_FAST) $(ROUTED_LIBS_FAST)"

$(eval $(call late_rule,$(PARTITION),,,0.08,,))
$(eval $(call late_rule,$(TOP),$(S_routed_views),$(TOP_ROUTED_VIEWS),0.25,$(ROUTED_LEF),\
  $(BUILD)/$(PARTITION)/6_final.gds))

cts: cts-$(PARTITION) cts-$(TOP)
route: route-$(PARTITION) route-$(TOP)
eco: eco-$(PARTITION) eco-$(TOP)
final: final-$(PARTITION) final-$(TOP)

# small pictures of the routed levels for the documents: the partition 600 px
# wide, the tall top 200 px

H_images := $(call hash,flow/image.tcl,$(H_final_$(PARTITION)) $(H_final_$(TOP)))
S_images := $(BUILD)/$(TOP)/stamps/images.$(H_images)
doc_image = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/$(1)/6_final.def IMAGE_FILE=doc/images/$(1)$(CONFIG_SUFFIX)_route.png \
  IMAGE_WIDTH=$(2) openroad -threads $(THREADS) -exit -no_init flow/image.tcl > $(BUILD)/$(1)/logs/doc_image.log 2>&1

images: $(S_images)

$(S_images): | $(S_final_$(PARTITION)) $(S_final_$(TOP))
	@mkdir -p $(@D) doc/images
	$(call doc_image,$(PARTITION),600)
	$(TOP_ROUTED_VIEWS) $(call doc_image,$(TOP),200)
	@$(call stamp,images)

# partition abstract and timing views, one corner a session. They are written
# from the functional constraints without the port drivers, which would count
# into every arc, and without case analysis, so that the scan arcs exist for
# shift. Each mode of the top holds the partitions' test pins itself. The
# views of the placed partition serve the top's placement, and those of the
# routed one its tree, routing and sign-off.

define views_rule
$$($(1)): | $(2)
	@mkdir -p $$(@D) $(4)
	grep -v $$(foreach command,$$(VIEW_SDC_DROPS),-e $$(command)) constraints/$(PARTITION)/func.sdc > $(4)/views.sdc
	for corner in slow typical fast; do \
	  case $$$$corner in slow) libs="$$(LIBS_SLOW)"; tag=ss;; typical) libs="$$(LIBS_TYPICAL)"; tag=tt;; \
	    fast) libs="$$(LIBS_FAST)"; tag=ff;; esac; \
	  DESIGN=$(PARTITION) BUILD_DIR=$(BUILD)/$(PARTITION) VIEW_LIBS="$$$$libs" VIEW_TAG=$$$$tag \
	  VIEW_SDC=$(4)/views.sdc VIEW_DIR=$(4) VIEW_STAGE=$(3) \
	  $$(PLACE_AND_ROUTE) flow/views.tcl > $(BUILD)/$(PARTITION)/logs/$(5)_$$$$tag.log 2>&1 \
	    || { tail -20 $(BUILD)/$(PARTITION)/logs/$(5)_$$$$tag.log; exit 1; }; \
	  $$(LOG_CHECK) $(BUILD)/$(PARTITION)/logs/$(5)_$$$$tag.log || exit 1; \
	done
	@$$(call stamp,$(5))
endef

views-partition: $(S_views)
views-partition-routed: $(S_routed_views)

$(eval $(call views_rule,S_views,$(S_place_$(PARTITION)),3_place,$(VIEWS),views))
$(eval $(call views_rule,S_routed_views,$(S_final_$(PARTITION)),6_final,$(ROUTED_VIEWS),routed_views))

# equivalence of the placed, stitched partition against its RTL

equivalence-partition: $(S_equivalence)

$(S_equivalence): | $(S_place_$(PARTITION))
	@mkdir -p $(@D)
	EQ_TOP=$(PARTITION) EQ_SOURCES="$(SOURCES_$(PARTITION))" EQ_LIBS="$(LIBS_SLOW)" \
	EQ_NETLIST=$(BUILD)/$(PARTITION)/3_place.v EQ_STAGES=$(BUILD)/$(PARTITION)/synth_stages \
	EQ_DIR=$(BUILD)/$(PARTITION)/equivalence EQ_CLOCKS=core_clk EQ_SCAN_ENABLE=scan_en EQ_SCAN_OUT=scan_out \
	$(EQUIVALENCE)
	@$(call stamp,equivalence)

# the flow's timing of a level's final database against its sign-off's, on
# the sign-off's worst endpoints of each mode at SS and FF. correlation-release
# times release 1.4's partition at its own period with the 1.2 GHz grade's
# flow settings.

CORRELATION_LIMIT_PCT := 1
correlation = DESIGN=$(1) BUILD_DIR=$(2) SDC_DIR=constraints/$(1) CORRELATION_SIGNOFF=$(strip $(3)) \
  CORRELATION_REPORT=$(strip $(4)).txt CORRELATION_LIMIT_PCT=$(CORRELATION_LIMIT_PCT) $(5) \
  $(PLACE_AND_ROUTE) flow/correlation.tcl > $(strip $(4)).log 2>&1
correlation_failures = { grep FLOW-FAIL $(strip $(1)).log || tail -20 $(strip $(1)).log; exit 1; }
.PHONY: correlation-$(PARTITION) correlation-$(TOP) correlation-release correlation-bad

correlation-$(PARTITION):
	$(call correlation,$(PARTITION),$(BUILD)/$(PARTITION),$(BUILD)/signoff/$(PARTITION),\
	  $(BUILD)/$(PARTITION)/reports/correlation) || $(call correlation_failures,$(BUILD)/$(PARTITION)/reports/correlation)

correlation-$(TOP):
	$(call correlation,$(TOP),$(BUILD)/$(TOP),$(BUILD)/signoff/$(TOP),$(BUILD)/$(TOP)/reports/correlation,\
	  $(TOP_ROUTED_VIEWS)) || $(call correlation_failures,$(BUILD)/$(TOP)/reports/correlation)

# the same partition with the 1.0 GHz grade's flow settings, whose timing
# reads about 100 ps pessimistic, must be refused
correlation-bad:
	@mkdir -p build/g12/correlation
	@if $(call correlation,$(PARTITION),build/$(PARTITION),build/signoff/$(PARTITION),\
	  build/g12/correlation/bad_$(PARTITION),env -u CORE_PERIOD_PS -u PORT_BUDGET_PS -u GRADE); then \
	  echo "correlation-bad: the comparison passed the 1.0 GHz grade's flow timing"; exit 1; fi
	@grep -q '^FLOW-FAIL: func SS setup at .*: the flow reads' build/g12/correlation/bad_$(PARTITION).log
	@echo "correlation-bad: refused as expected"

correlation-release:
	@mkdir -p build/g12/correlation
	$(call correlation,$(PARTITION),build/$(PARTITION),build/signoff/$(PARTITION),\
	  build/g12/correlation/release_$(PARTITION),env -u CORE_PERIOD_PS -u PORT_BUDGET_PS GRADE=g12) \
	  || $(call correlation_failures,build/g12/correlation/release_$(PARTITION))

# paths through MBIST select in every mode and corner, on the final
# databases of both levels; func and mbist must time them. The 1.0 GHz
# grade's top is ECO 2's. The bad case holds MBIST select as release 1.4's
# build does and must be refused.
SELECT_TIMED_MODES := func mbist
SELECT_PINS_$(PARTITION) := mbist_run
SELECT_PINS_$(TOP) := u_spine.g_copy[*].mbist_run_s2$$_DFF_P_/QN
SELECT_TOP_DIR = $(if $(GRADE),$(BUILD)/$(TOP),$(ECO2))
select_timing = DESIGN=$(1) BUILD_DIR=$(2) SDC_DIR=constraints/$(1) SELECT_PINS='$(SELECT_PINS_$(1))' \
  SELECT_TIMED_MODES="$(SELECT_TIMED_MODES)" SELECT_REPORT=$(3).txt $(4) \
  $(PLACE_AND_ROUTE) flow/select_timing.tcl > $(3).log 2>&1
.PHONY: select-timing select-timing-bad

select-timing:
	$(call select_timing,$(PARTITION),$(BUILD)/$(PARTITION),$(BUILD)/$(PARTITION)/reports/select_timing) \
	  || { grep FLOW-FAIL $(BUILD)/$(PARTITION)/reports/select_timing.log; exit 1; }
	$(call select_timing,$(TOP),$(SELECT_TOP_DIR),$(SELECT_TOP_DIR)/reports/select_timing,$(TOP_ROUTED_VIEWS)) \
	  || { grep FLOW-FAIL $(SELECT_TOP_DIR)/reports/select_timing.log; exit 1; }

select-timing-bad:
	@if $(call select_timing,$(PARTITION),$(BUILD)/$(PARTITION),$(BUILD)/$(PARTITION)/reports/select_timing_held,\
	  MBIST_SELECT_HELD=1); then echo "select-timing-bad: held MBIST select passed"; exit 1; fi
	@grep '^FLOW-FAIL: no setup path through mbist_run in func at SS' $(BUILD)/$(PARTITION)/reports/select_timing_held.log
	@echo "select-timing-bad: refused as expected"

# floorplan and scan targets of both placed levels, and bad cases that must
# be refused

check-floorplan: $(S_place_$(PARTITION)) $(S_place_$(TOP))
	python3 checks/floorplan_check.py --level partition --def $(BUILD)/$(PARTITION)/3_place.def \
	  --lef $(LEF_FILES) --setup flow/$(PARTITION)/setup.tcl \
	  --chains $(BUILD)/$(PARTITION)/scan_chains.txt
	python3 checks/floorplan_check.py --level top --def $(BUILD)/$(TOP)/3_place.def \
	  --lef $(LEF_FILES) $(VIEW_LEF) --setup flow/$(TOP)/setup.tcl \
	  --chains $(BUILD)/$(TOP)/scan_chains.txt

check-floorplan-bad:
	@if python3 checks/floorplan_check.py --level partition --def tests/cases/floorplan_bad/bad.def \
	  --lef $(LEF_FILES) --setup tests/cases/floorplan_bad/setup.tcl \
	  --chains tests/cases/floorplan_bad/scan_chains.txt; then \
	  echo "check-floorplan-bad: the check passed a bad partition floorplan"; exit 1; \
	else echo "check-floorplan-bad: partition refused as expected"; fi
	@if python3 checks/floorplan_check.py --level top --def tests/cases/floorplan_bad_top/bad.def \
	  --lef $(LEF_FILES) tests/cases/floorplan_bad_top/tmc_partition.lef \
	  --setup tests/cases/floorplan_bad_top/setup.tcl \
	  --chains tests/cases/floorplan_bad_top/scan_chains.txt; then \
	  echo "check-floorplan-bad: the check passed a bad top floorplan"; exit 1; \
	else echo "check-floorplan-bad: top refused as expected"; fi

# constraints that leave outputs untimed and name a missing port must stop
# the floorplan stage and fail the log check

BAD_CASE := $(BUILD)/$(PARTITION)/bad_constraints

check-flow-bad: $(S_synth_$(PARTITION))
	@mkdir -p $(BAD_CASE)/reports
	@if DESIGN=$(PARTITION) BUILD_DIR=$(BAD_CASE) NETLIST=$(BUILD)/$(PARTITION)/1_synth.v \
	  SDC_DIR=tests/cases/flow_bad $(PLACE_AND_ROUTE) flow/floorplan.tcl > $(BAD_CASE)/floorplan.log 2>&1; then \
	  echo "check-flow-bad: the floorplan stage passed bad constraints"; exit 1; fi
	@grep FLOW-FAIL $(BAD_CASE)/floorplan.log
	@if $(LOG_CHECK) $(BAD_CASE)/floorplan.log; then \
	  echo "check-flow-bad: the log check passed bad constraints"; exit 1; fi
	@echo "check-flow-bad: refused as expected"

# a placement routed on a tenth of its tracks must fail on overflow

check-groute-bad: $(S_place_$(PARTITION))
	@mkdir -p $(BAD_CASE)/reports
	@cp $(BUILD)/$(PARTITION)/3_place.odb $(BAD_CASE)/3_place.odb
	@if DESIGN=$(PARTITION) BUILD_DIR=$(BAD_CASE) SDC_DIR=constraints/$(PARTITION) ROUTING_ADJUSTMENT=0.9 \
	  $(PLACE_AND_ROUTE) flow/groute.tcl > $(BAD_CASE)/groute.log 2>&1; then \
	  echo "check-groute-bad: the stage passed an overflowing route"; exit 1; fi
	@grep FLOW-FAIL $(BAD_CASE)/groute.log
	@echo "check-groute-bad: refused as expected"

# the reset bypass of the synthesized top, and a netlist that must be refused

check-netlist: $(S_synth_$(TOP)) $(S_views)
	DESIGN=$(TOP) BUILD_DIR=$(BUILD)/$(TOP) NETLIST=$(BUILD)/$(TOP)/1_synth.v $(TOP_VIEWS) \
	  $(PLACE_AND_ROUTE) flow/check_netlist.tcl > $(BUILD)/$(TOP)/logs/check_netlist.log 2>&1 \
	  || { grep FLOW-FAIL $(BUILD)/$(TOP)/logs/check_netlist.log; exit 1; }
	@echo "check-netlist: the reset bypass of $(TOP) is as written"

check-netlist-bad:
	@mkdir -p $(BAD_CASE)
	@if DESIGN=$(TOP) BUILD_DIR=$(BAD_CASE) NETLIST=tests/cases/flow_bad/reset_bypass.v \
	  $(PLACE_AND_ROUTE) flow/check_netlist.tcl > $(BAD_CASE)/check_netlist.log 2>&1; then \
	  echo "check-netlist-bad: the check passed a leaking reset bypass"; exit 1; fi
	@grep FLOW-FAIL $(BAD_CASE)/check_netlist.log
	@echo "check-netlist-bad: refused as expected"

ci-flow: place groute check-floorplan check-floorplan-bad check-flow-bad check-groute-bad check-netlist \
  check-netlist-bad equivalence-partition

H_eco1_synth := $(call hash,$(SOURCES_$(TOP)) $(ECO1_RTL_PATCH) $(SYNTH_SCRIPT) constraints/$(TOP)/func.sdc,\
  $(SETTINGS) $(SYNTH_LIBS) $(BLACKBOXES_$(TOP)) $(KEEP_CELLS_$(TOP)) $(KEEP_NETS_$(TOP)))
S_eco1_synth := $(ECO1)/stamps/synth.$(H_eco1_synth)
.PHONY: eco1-source eco1-synth

eco1-source: $(S_eco1_source)
eco1-synth: $(S_eco1_synth)

$(S_eco1_source):
	@rm -rf $(ECO1_SOURCE)
	@mkdir -p $(ECO1_SOURCE) $(@D)
	cp --parents $(ECO1_COPIED) $(ECO1_SOURCE)
	for patch in $(wildcard $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH)); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(ECO1_SOURCE)/rtl/#' -e 's#"tb/#"$(ECO1_SOURCE)/tb/#' \
	  $(ECO1_SOURCE)/designs/$(TOP).json > $(ECO1_DESIGN)
	@$(call stamp,source)

$(S_eco1_synth): | $(S_eco1_source)
	@mkdir -p $(@D) $(ECO1)/reports
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(addprefix $(ECO1_SOURCE)/,$(SOURCES_$(TOP)))" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(TOP))" SYNTH_KEEP_CELLS="$(KEEP_CELLS_$(TOP))" \
	SYNTH_KEEP_NETS="$(KEEP_NETS_$(TOP))" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(LEF_FILES)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl SYNTH_SDC=constraints/$(TOP)/func.sdc \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_NETLIST=$(ECO1)/1_synth.v SYNTH_STAGES=$(ECO1)/synth_stages \
	SYNTH_REPORTS=$(ECO1)/reports $(HELD) $(SYNTHESIZE) > $(ECO1)/1_synth.log 2>&1 \
	  || { tail -20 $(ECO1)/1_synth.log; exit 1; }
	$(LOG_CHECK) $(ECO1)/1_synth.log
	@$(call stamp,synth)

# The ECO round on release 1.2's final top: the new cones are taken from the
# copy's synthesis, placed in a window beside u_cdc, joined to the trees and
# chains, routed, timed and filled; then the GDS, the list of every cell and
# wire that differs from the start, the top's abstract and timing views (one
# corner a session, from the constraints without port drivers or case
# analysis, as the partition's) and the picture.

ECO1_PORTS := $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,hrdata[$(bit)])
ECO1_SCRIPTS := flow/functional_eco.tcl flow/eco_cones.py flow/eco_changes.py flow/$(TOP)/eco1.tcl
H_eco1 := $(call hash,$(FLOW_COMMON) $(HOOKS) $(ECO1_SCRIPTS) flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl,\
  $(H_eco1_synth) $(H_final_$(TOP)) $(H_routed_views) $(ECO1_PORTS) $(LIBS_TYPICAL))
S_eco1 := $(ECO1)/stamps/eco1.$(H_eco1)
ECO1_VIEWS := $(TOP_ROUTED_VIEWS) LIBS_TYPICAL="$(LIBS_TYPICAL) $(ROUTED_VIEWS)/$(PARTITION)_tt.lib"
.PHONY: eco1

eco1: $(S_eco1)

$(S_eco1): | $(S_eco1_synth) $(S_final_$(TOP))
	@mkdir -p $(@D) $(ECO1)/reports $(ECO1)/logs $(ECO1)/images
	python3 flow/eco_cones.py --netlist $(ECO1)/1_synth.v --old $(BUILD)/$(TOP)/6_final.v \
	  --lef $(LEF_FILES) $(ROUTED_LEF) --ports $(ECO1_PORTS) --prefix eco1_ --out $(ECO1)/eco1_cones.tcl
	DESIGN=$(TOP) BUILD_DIR=$(ECO1) SDC_DIR=constraints/$(TOP) ECO_START=$(BUILD)/$(TOP)/6_final.odb \
	ECO_CONES=$(ECO1)/eco1_cones.tcl ECO_SETTINGS=flow/$(TOP)/eco1.tcl $(ECO1_VIEWS) \
	$(HELD) $(PLACE_AND_ROUTE) flow/functional_eco.tcl > $(ECO1)/logs/eco1.log 2>&1 \
	  || { grep -E 'FLOW-FAIL|Error' $(ECO1)/logs/eco1.log | tail -20; exit 1; }
	$(LOG_CHECK) $(ECO1)/logs/eco1.log
	python3 flow/gds.py --def $(ECO1)/6_final.def --top $(TOP) --tech $(KLAYOUT_TECH) \
	  --lef $(LEF_FILES) $(ROUTED_LEF) --cells $(GDS_CELLS) --blocks $(BUILD)/$(PARTITION)/6_final.gds \
	  --allow-empty '$(GDS_EMPTY_CELLS)' --out $(ECO1)/6_final.gds > $(ECO1)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(ECO1)/logs/6_final_gds.log; exit 1; }
	python3 flow/eco_changes.py --before $(BUILD)/$(TOP)/6_final.def --after $(ECO1)/6_final.def \
	  --out $(ECO1)/reports/eco1_changes.txt
	@mkdir -p $(ECO1)/views
	grep -v $(foreach command,$(VIEW_SDC_DROPS),-e $(command)) constraints/$(TOP)/func.sdc > $(ECO1)/views/views.sdc
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(LIBS_SLOW) $(ROUTED_LIBS_SLOW)"; tag=ss;; \
	    typical) libs="$(LIBS_TYPICAL) $(ROUTED_VIEWS)/$(PARTITION)_tt.lib"; tag=tt;; \
	    fast) libs="$(LIBS_FAST) $(ROUTED_LIBS_FAST)"; tag=ff;; esac; \
	  DESIGN=$(TOP) BUILD_DIR=$(ECO1) VIEW_LIBS="$$libs" VIEW_TAG=$$tag VIEW_SDC=$(ECO1)/views/views.sdc \
	  VIEW_DIR=$(ECO1)/views VIEW_STAGE=6_final LEF_FILES="$(LEF_FILES) $(ROUTED_LEF)" \
	  $(PLACE_AND_ROUTE) flow/views.tcl > $(ECO1)/logs/views_$$tag.log 2>&1 \
	    || { tail -20 $(ECO1)/logs/views_$$tag.log; exit 1; }; \
	  $(LOG_CHECK) $(ECO1)/logs/views_$$tag.log || exit 1; \
	done
	$(TOP_ROUTED_VIEWS) $(call image,eco1,6_final,0.25)
	@$(call stamp,eco1)

# the frozen comparison of the ECO's sign-off, generated from the round's
# list of cells and committed beside its configuration
ECO1_FROZEN := signoff/$(TOP)_eco1.frozen.toml
.PHONY: eco1-frozen

eco1-frozen: $(S_eco1)
	python3 flow/eco_frozen.py --cells $(ECO1)/reports/eco1_cells.txt --start $(BUILD)/$(TOP)/6_final.def \
	  --final $(ECO1)/6_final.def --prefix eco1_ --out $(ECO1_FROZEN)

# the ECO's window and its surroundings in release 1.2 and after ECO 1,
# for the documents
ECO1_IMAGE_AREA = $(shell awk '/^window/ { printf "%.2f %.2f %.2f %.2f", $$2 - 20, $$3 - 12, $$4 + 20, $$5 + 1 }' \
  $(ECO1)/reports/eco1_cells.txt)
eco1_image = QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES) $(ROUTED_LEF)" IMAGE_DEF=$(1) IMAGE_FILE=$(2) \
  IMAGE_AREA="$(ECO1_IMAGE_AREA)" IMAGE_WIDTH=600 \
  openroad -threads $(THREADS) -exit -no_init flow/window_image.tcl > $(ECO1)/logs/$(notdir $(2)).log 2>&1
.PHONY: eco1-images

eco1-images: $(S_eco1)
	@mkdir -p doc/images
	$(call eco1_image,$(BUILD)/$(TOP)/6_final.def,doc/images/$(TOP)_window_release12.png)
	$(call eco1_image,$(ECO1)/6_final.def,doc/images/$(TOP)_window_eco1.png)

# ECO 2, a VDD strap of M5 in the spine beside the partitions, in metal
# alone. The plan is found from release 1.3's final DEF (the broken strap,
# the VSS strap beside it, the followpins, the clock wires to keep clear of)
# and lists every strap piece and via; the supply check predicts the drop
# with it; the round lays it on release 1.3's database, lets the router move
# the wires in the way, times every mode and writes the results.

ECO2 := $(BUILD)/eco2
ECO2_PLAN := $(ECO2)/eco2_plan.txt
ECO2_PLAN_OPTIONS :=
H_eco2_plan := $(call hash,flow/eco2_plan.py,$(H_eco1) $(ECO2_PLAN_OPTIONS))
S_eco2_plan := $(ECO2)/stamps/plan.$(H_eco2_plan)
ECO2_SCRIPTS := flow/metal_eco.tcl flow/eco_changes.py flow/eco_lengths.py flow/$(TOP)/eco2.tcl
H_eco2 := $(call hash,$(FLOW_COMMON) $(HOOKS) $(ECO2_SCRIPTS) flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl,\
  $(H_eco2_plan) $(LIBS_TYPICAL))
S_eco2 := $(ECO2)/stamps/eco2.$(H_eco2)
.PHONY: eco2-plan eco2-predict eco2

eco2-plan: $(S_eco2_plan)

$(S_eco2_plan): | $(S_eco1)
	@mkdir -p $(@D) $(ECO2)/reports
	python3 flow/eco2_plan.py --def $(ECO1)/6_final.def --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(ECO2_PLAN_OPTIONS) --out $(ECO2_PLAN) --estimate $(ECO2)/reports/eco2_estimate.txt
	@$(call stamp,plan)

# the drop of release 1.3's layout with the planned metal, from the figures
# of ECO 1's sign-off
eco2-predict: $(S_eco2_plan)
	$(MAKE) --no-print-directory ir-pins TOP_DIR=$(ECO1) TOP_CONFIG=$(ECO1_CONFIG) TOP_SIGNOFF=$(ECO1_SIGNOFF) \
	  CHECK_RESULTS=$(ECO2)/predict IR_OPTIONS="--what-if $(ECO2_PLAN)"

eco2: $(S_eco2)

$(S_eco2): | $(S_eco2_plan)
	@mkdir -p $(@D) $(ECO2)/reports $(ECO2)/logs $(ECO2)/images
	DESIGN=$(TOP) BUILD_DIR=$(ECO2) SDC_DIR=constraints/$(TOP) ECO_START=$(ECO1)/6_final.odb \
	ECO_PLAN=$(ECO2_PLAN) ECO_SETTINGS=flow/$(TOP)/eco2.tcl $(ECO1_VIEWS) \
	$(HELD) $(PLACE_AND_ROUTE) flow/metal_eco.tcl > $(ECO2)/logs/eco2.log 2>&1 \
	  || { grep -E 'FLOW-FAIL|Error' $(ECO2)/logs/eco2.log | tail -20; exit 1; }
	$(LOG_CHECK) $(ECO2)/logs/eco2.log
	python3 flow/gds.py --def $(ECO2)/6_final.def --top $(TOP) --tech $(KLAYOUT_TECH) \
	  --lef $(LEF_FILES) $(ROUTED_LEF) --cells $(GDS_CELLS) --blocks $(BUILD)/$(PARTITION)/6_final.gds \
	  --allow-empty '$(GDS_EMPTY_CELLS)' --out $(ECO2)/6_final.gds > $(ECO2)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(ECO2)/logs/6_final_gds.log; exit 1; }
	python3 flow/eco_changes.py --before $(ECO1)/6_final.def --after $(ECO2)/6_final.def \
	  --out $(ECO2)/reports/eco2_changes.txt
	python3 flow/eco_lengths.py --changes $(ECO2)/reports/eco2_changes.txt \
	  --before $(ECO2)/reports/eco2_lengths_before.txt --after $(ECO2)/reports/eco2_lengths_after.txt \
	  --out $(ECO2)/reports/eco2_rerouted.txt
	diff -q $(ECO1)/6_final.v $(ECO2)/6_final.v
	@mkdir -p $(ECO2)/views
	grep -v $(foreach command,$(VIEW_SDC_DROPS),-e $(command)) constraints/$(TOP)/func.sdc > $(ECO2)/views/views.sdc
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(LIBS_SLOW) $(ROUTED_LIBS_SLOW)"; tag=ss;; \
	    typical) libs="$(LIBS_TYPICAL) $(ROUTED_VIEWS)/$(PARTITION)_tt.lib"; tag=tt;; \
	    fast) libs="$(LIBS_FAST) $(ROUTED_LIBS_FAST)"; tag=ff;; esac; \
	  DESIGN=$(TOP) BUILD_DIR=$(ECO2) VIEW_LIBS="$$libs" VIEW_TAG=$$tag VIEW_SDC=$(ECO2)/views/views.sdc \
	  VIEW_DIR=$(ECO2)/views VIEW_STAGE=6_final LEF_FILES="$(LEF_FILES) $(ROUTED_LEF)" \
	  $(PLACE_AND_ROUTE) flow/views.tcl > $(ECO2)/logs/views_$$tag.log 2>&1 \
	    || { tail -20 $(ECO2)/logs/views_$$tag.log; exit 1; }; \
	  $(LOG_CHECK) $(ECO2)/logs/views_$$tag.log || exit 1; \
	done
	$(TOP_ROUTED_VIEWS) $(call image,eco2,6_final,0.25)
	@$(call stamp,eco2)

# the frozen comparison of ECO 2's sign-off, with the layers that the round
# left alone, generated from both DEFs and committed beside its configuration
ECO2_FROZEN := signoff/$(TOP)_eco2.frozen.toml
.PHONY: eco2-frozen

eco2-frozen: $(S_eco2)
	python3 flow/eco2_frozen.py --start $(ECO1)/6_final.def --final $(ECO2)/6_final.def \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $(ECO2_FROZEN)
	git diff --exit-code $(ECO2_FROZEN)

# the spine's east edge around the strap's break, in release 1.3 and after
# ECO 2, for the documents
ECO2_IMAGE_AREA := 31 478 37 484
eco2_image = QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES) $(ROUTED_LEF)" IMAGE_DEF=$(1) IMAGE_FILE=$(2) \
  IMAGE_AREA="$(ECO2_IMAGE_AREA)" IMAGE_WIDTH=600 \
  openroad -threads $(THREADS) -exit -no_init flow/strap_image.tcl > $(ECO2)/logs/$(notdir $(2)).log 2>&1
.PHONY: eco2-images

eco2-images: $(S_eco2)
	@mkdir -p doc/images
	$(call eco2_image,$(ECO1)/6_final.def,doc/images/$(TOP)_strap_release13.png)
	$(call eco2_image,$(ECO2)/6_final.def,doc/images/$(TOP)_strap_eco2.png)

# sign-off runs; each has its own output folder, since a run empties it.
# A grade's runs take its own configurations and design descriptions, the
# top's from ECO 1's patched copy, each with core_clk at the grade's period.

GRADE_DESIGNS := $(if $(GRADE),grade-designs)
.PHONY: grade-designs

grade-designs: $(S_eco1_source)
	python3 flow/grade_design.py --design designs/$(PARTITION).json --period-ps $(CORE_PERIOD_PS) \
	  --out $(BUILD)/$(PARTITION).json
	python3 flow/grade_design.py --design $(ECO1_DESIGN) --period-ps $(CORE_PERIOD_PS) --out $(BUILD)/$(TOP).json


SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants
LEVELS := $(PARTITION) $(TOP)
.PHONY: ci signoff $(foreach level,$(LEVELS),function-$(level) early-$(level) signoff-$(level))

$(foreach level,$(LEVELS),function-$(level)): function-%: $(GRADE_DESIGNS)
	signoff run signoff/$*$(CONFIG_SUFFIX).toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out $(BUILD)/signoff/$*.function

$(foreach level,$(LEVELS),early-$(level)): early-%: place-% $(GRADE_DESIGNS)
	signoff run signoff/$*$(CONFIG_SUFFIX).toml --early $(BUILD)/$*/3_place.def -j $(THREADS) --out $(BUILD)/signoff/$*.early

$(foreach level,$(LEVELS),signoff-$(level)): signoff-%: $(GRADE_DESIGNS)
	signoff run signoff/$*$(CONFIG_SUFFIX).toml -j $(THREADS) --out $(BUILD)/signoff/$* --record

# ECO 1's top, signed off from the patched copy and the ECO's database. Its
# runs are named after the top, so they get folders of their own here.
ECO1_CONFIG := signoff/$(TOP)_eco1.toml
ECO1_SIGNOFF := $(BUILD)/signoff/$(TOP)_eco1
ECO1_FUNCTION := lock,design,bench
.PHONY: function-eco1 signoff-eco1

function-eco1: eco1-source
	signoff run $(ECO1_CONFIG) --only $(ECO1_FUNCTION) -j $(THREADS) --out $(ECO1_SIGNOFF).function

signoff-eco1: eco1-synth
	signoff run $(ECO1_CONFIG) -j $(THREADS) --out $(ECO1_SIGNOFF) --record

# ECO 2's top, from ECO 1's patched copy and ECO 2's database
ECO2_CONFIG := signoff/$(TOP)_eco2.toml
ECO2_SIGNOFF := $(BUILD)/signoff/$(TOP)_eco2
.PHONY: signoff-eco2

signoff-eco2: eco1-synth
	signoff run $(ECO2_CONFIG) -j $(THREADS) --out $(ECO2_SIGNOFF) --record

# the project's checks of the top, on release 1.2's databases by default
SIGNOFF_CHECKS := flat-timing layout-check clock-check ir-pins power-counts scan-shift four-state mbist-netlist \
  testability

# The same checks on the ECO's top, with their results in its folder. The
# partition's parts read the partition as released.
ECO1_CHECK_SETTINGS := TOP_DIR=$(ECO1) TOP_CONFIG=$(ECO1_CONFIG) TOP_SIGNOFF=$(ECO1_SIGNOFF) CHECK_RESULTS=$(ECO1)
ECO1_CHECK_TARGETS := $(addprefix eco1-,$(SIGNOFF_CHECKS) chain-definition)
.PHONY: $(ECO1_CHECK_TARGETS)

$(ECO1_CHECK_TARGETS): eco1-%:
	$(MAKE) --no-print-directory $* $(ECO1_CHECK_SETTINGS)

ECO2_CHECK_SETTINGS := TOP_DIR=$(ECO2) TOP_CONFIG=$(ECO2_CONFIG) TOP_SIGNOFF=$(ECO2_SIGNOFF) CHECK_RESULTS=$(ECO2)
ECO2_CHECK_TARGETS := $(addprefix eco2-,$(SIGNOFF_CHECKS) chain-definition)
.PHONY: $(ECO2_CHECK_TARGETS)

$(ECO2_CHECK_TARGETS): eco2-%:
	$(MAKE) --no-print-directory $* $(ECO2_CHECK_SETTINGS)

# release 1.4's layouts, rebuilt by the 1.0 GHz grade, against the checksums
# of release run 41, and a list with one wrong sum that must be refused
RELEASE_LAYOUTS := checks/release14_layouts.sha256
release_layouts = grep -v '^\#' $(1) | sha256sum --strict --check -
.PHONY: release-layouts release-layouts-bad

release-layouts:
	$(call release_layouts,$(RELEASE_LAYOUTS))

release-layouts-bad:
	@if $(call release_layouts,tests/cases/release_layouts_bad/wrong.sha256) > $(BUILD)/release_layouts_bad.log 2>&1; then \
	  echo "release-layouts-bad: the check passed a wrong checksum"; exit 1; fi
	@grep -q '^build/eco1/6_final.def: FAILED$$' $(BUILD)/release_layouts_bad.log
	@echo "release-layouts-bad: refused as expected"

# Both grades from the checkout, each as the other: both levels to GDS, the
# sign-off of the partition and then of the top (whose levels check reads the
# partition's run), the paths through MBIST select, and the project's own
# checks on the grade's databases; the 1.2 GHz grade also compares the flow's
# timing with each sign-off's. The partition bench's enable check runs first.
# Each step runs even when one before it fails, and the target fails if any
# did.
SIGNOFF_STEPS_g10 := bench-enables g10-final g10-signoff-$(PARTITION) g10-signoff-$(TOP) g10-select-timing \
  $(addprefix g10-,$(SIGNOFF_CHECKS))
SIGNOFF_STEPS_g12 := g12-final g12-signoff-$(PARTITION) g12-correlation-$(PARTITION) g12-signoff-$(TOP) \
  g12-correlation-$(TOP) g12-select-timing $(addprefix g12-,$(SIGNOFF_CHECKS))

# Release 1.4's layouts, built while MBIST select was held by case analysis:
# release 1.2's levels to GDS, ECO 1 and ECO 2 on its top, and its layouts
# against release run 41's. With MBIST select timed, their sign-off
# (signoff-$(PARTITION), signoff-eco2 and the eco2- checks) misses setup.
RELEASE14_STEPS := final eco1 eco1-frozen eco2 eco2-frozen release-layouts
SIGNOFF_LOG := $(BUILD)/signoff/steps.txt
.PHONY: signoff-g10 signoff-g12 release14

define signoff_steps
	@mkdir -p $(BUILD)/signoff
	@: > $(SIGNOFF_LOG)
	@for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then status=pass; else status=FAIL; fi; \
	  printf '%-28s %-5s %6d s\n' $$step $$status $$(( $$(date +%s) - start )) | tee -a $(SIGNOFF_LOG); \
	done
	@cat $(SIGNOFF_LOG)
	@! grep -q ' FAIL ' $(SIGNOFF_LOG)
endef

signoff:
	$(call signoff_steps,$(SIGNOFF_STEPS_g10) $(SIGNOFF_STEPS_g12))

signoff-g10:
	$(call signoff_steps,$(SIGNOFF_STEPS_g10))

signoff-g12:
	$(call signoff_steps,$(SIGNOFF_STEPS_g12))

release14: SIGNOFF_LOG = $(BUILD)/signoff/release14_steps.txt
release14:
	$(call signoff_steps,$(RELEASE14_STEPS))

# continuous integration: each step passes only on exit status 0. The
# function checks and ECO 1's bench runs form one lane, the 1.0 GHz grade's
# flow with its checks a second, and the lanes run side by side.
CI_FUNCTION_STEPS := function-$(PARTITION) function-$(TOP) function-eco1
CI_STEPS := $(addprefix g10-,ci-flow early-$(PARTITION) early-$(TOP) \
  final-$(PARTITION) select-timing-bad layout-check-$(PARTITION) clock-check-$(PARTITION) flat-timing-bad clock-check-bad \
  layout-check-bad testability-bad manifest-bad chain-definition-bad power-counts-bad four-state mbist-netlist \
  scan-shift bench-enables bench-enables-bad)

# the 1.2 GHz grade's flow through global route of both levels, with the
# floorplan, netlist, equivalence and early checks, in a lane of its own
CI_GRADE_STEPS := $(addprefix g12-,place groute check-floorplan check-netlist equivalence-partition \
  early-$(PARTITION) early-$(TOP))

ci:
	checks/ci.sh $(CI_FUNCTION_STEPS) :: $(CI_STEPS) :: $(CI_GRADE_STEPS)

# g10-TARGET and g12-TARGET make TARGET in the 1.0 and the 1.2 GHz grade
g10-%:
	$(MAKE) --no-print-directory GRADE=g10 $*

g12-%:
	$(MAKE) --no-print-directory GRADE=g12 $*

include checks/checks.mk
include checks/layout.mk
include checks/testability.mk
include checks/handoff.mk
include checks/ir.mk
include checks/power.mk
include checks/eco1.mk
include checks/bench.mk
