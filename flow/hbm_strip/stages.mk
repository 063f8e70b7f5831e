# The place-and-route command comes from the tools include. Its databases can
# be read only by the same command, so every stage must run with it.
BUILD ?= build
PNR ?= openroad -exit
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -exit

STRIP_FLOW = flow/hbm_strip
STRIP_BUILD ?= $(BUILD)/hbm_strip
STRIP_NETLIST ?= $(STRIP_BUILD)/synth/hbm_strip.v
STRIP_SDC ?= constraints/hbm_strip.sdc
# The tile's own stages use TILE_VIEWS and TILE_LEF for the placed views,
# so the top names the routed views apart.
STRIP_TILE_VIEWS ?= $(BUILD)/hbm_tile/views_routed
STRIP_TILE_LEF ?= $(STRIP_TILE_VIEWS)/hbm_tile.lef
STRIP_TILE_LIB_SLOW ?= $(STRIP_TILE_VIEWS)/hbm_tile_slow.lib
STRIP_TILE_LIB_FAST ?= $(STRIP_TILE_VIEWS)/hbm_tile_fast.lib
STRIP_TILE_LIB_TYPICAL ?= $(STRIP_TILE_VIEWS)/hbm_tile_typical.lib
STRIP_PLACED_DEF = $(STRIP_BUILD)/place/hbm_strip.def

strip_environment = STRIP_BUILD=$(abspath $(STRIP_BUILD)) \
  STRIP_NETLIST=$(abspath $(STRIP_NETLIST)) STRIP_SDC=$(abspath $(STRIP_SDC)) \
  TILE_LEF=$(abspath $(STRIP_TILE_LEF)) TILE_LIB_SLOW=$(abspath $(STRIP_TILE_LIB_SLOW)) \
  TILE_LIB_FAST=$(abspath $(STRIP_TILE_LIB_FAST)) TILE_LIB_TYPICAL=$(abspath $(STRIP_TILE_LIB_TYPICAL))
strip_common = flow/common/strip_setup.tcl flow/common/strip_scan.tcl flow/common/platform.tcl \
  flow/common/scan.tcl

# run STAGE,SCRIPT: a stage's log is kept, and its tail is shown if it fails.
# A stage that fails after writing its database removes it.
define strip_stage
	@mkdir -p $(STRIP_BUILD)/logs $(@D)
	$(strip_environment) $(PNR) $(2) > $(STRIP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(STRIP_BUILD)/logs/$(1).log; rm -f $@; exit 1; }
	@grep -h '^stage ' $(STRIP_BUILD)/logs/$(1).log
endef

.PHONY: strip-floorplan strip-pdn strip-scan strip-place strip-picture strip-congestion

strip-floorplan: $(STRIP_BUILD)/floorplan/1_floorplan.odb
strip-pdn: $(STRIP_BUILD)/pdn/2_pdn.odb
strip-scan: $(STRIP_BUILD)/scan/3_scan.odb
strip-place: $(STRIP_BUILD)/place/hbm_strip.odb
strip-picture: $(STRIP_BUILD)/place/hbm_strip_placed.png

$(STRIP_BUILD)/floorplan/1_floorplan.odb: $(STRIP_FLOW)/1_floorplan.tcl $(strip_common) \
  $(STRIP_NETLIST) $(STRIP_TILE_LEF)
	$(call strip_stage,1_floorplan,$<)

$(STRIP_BUILD)/pdn/2_pdn.odb: $(STRIP_FLOW)/2_pdn.tcl $(strip_common) \
  $(STRIP_BUILD)/floorplan/1_floorplan.odb
	$(call strip_stage,2_pdn,$<)

$(STRIP_BUILD)/scan/3_scan.odb: $(STRIP_FLOW)/3_scan.tcl $(strip_common) $(STRIP_BUILD)/pdn/2_pdn.odb
	$(call strip_stage,3_scan,$<)

$(STRIP_BUILD)/place/hbm_strip.odb: $(STRIP_FLOW)/4_place.tcl $(strip_common) \
  $(STRIP_BUILD)/scan/3_scan.odb $(STRIP_SDC) $(STRIP_TILE_LIB_SLOW)
	$(call strip_stage,4_place,$<)

$(STRIP_PLACED_DEF) $(STRIP_BUILD)/place/hbm_strip.v: $(STRIP_BUILD)/place/hbm_strip.odb

$(STRIP_BUILD)/place/hbm_strip_placed.png: $(STRIP_FLOW)/picture.tcl $(STRIP_PLACED_DEF)
	$(strip_environment) PICTURE_DEF=$(abspath $(STRIP_PLACED_DEF)) \
	  PICTURE_PNG=$(abspath $@) $(PICTURE) $< > $(STRIP_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(STRIP_BUILD)/logs/picture.log; exit 1; }

# global routing of the placed design, for a first look at congestion
strip-congestion: $(STRIP_BUILD)/place/hbm_strip.odb
	$(call strip_stage,congestion,$(STRIP_FLOW)/congestion.tcl)
	@grep -h -A 12 'Final congestion report' $(STRIP_BUILD)/logs/congestion.log
