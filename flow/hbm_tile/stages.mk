# The place-and-route command comes from the tools include. Its databases can
# be read only by the same command, so every stage must run with it.
BUILD ?= build
PNR ?= openroad -exit
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -exit

TILE_FLOW = flow/hbm_tile
TILE_BUILD ?= $(BUILD)/hbm_tile
TILE_NETLIST ?= $(TILE_BUILD)/synth/hbm_tile.v
TILE_SDC ?= constraints/hbm_tile.sdc
TILE_PLACED_DEF = $(TILE_BUILD)/place/hbm_tile.def
TILE_VIEWS ?= $(TILE_BUILD)/views
TILE_LEF ?= $(TILE_VIEWS)/hbm_tile.lef

tile_environment = TILE_BUILD=$(abspath $(TILE_BUILD)) TILE_NETLIST=$(abspath $(TILE_NETLIST)) \
  TILE_SDC=$(abspath $(TILE_SDC))
tile_common = $(TILE_FLOW)/settings.tcl flow/common/platform.tcl flow/common/scan.tcl

# run LOG,SCRIPT,SETTINGS: a stage's log is kept, and its tail is shown if it fails
define tile_stage
	@mkdir -p $(TILE_BUILD)/logs $(@D)
	$(tile_environment) $(3) $(PNR) $(2) > $(TILE_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(TILE_BUILD)/logs/$(1).log; exit 1; }
	@grep -h -E '^(floorplan|scan|place):|^worst slack' $(TILE_BUILD)/logs/$(1).log || true
endef

.PHONY: tile-floorplan tile-pdn tile-scan tile-place tile-picture tile-lef tile-views \
  tile-floorplan-check

tile-floorplan: $(TILE_BUILD)/floorplan/1_floorplan.odb
tile-pdn: $(TILE_BUILD)/pdn/2_pdn.odb
tile-scan: $(TILE_BUILD)/scan/3_scan.odb
tile-place: $(TILE_BUILD)/place/hbm_tile.odb
tile-picture: $(TILE_BUILD)/place/hbm_tile_placed.png
tile-lef: $(TILE_LEF)
tile-views: $(TILE_LEF) $(foreach corner,slow fast typical,$(TILE_VIEWS)/hbm_tile_$(corner).lib)

$(TILE_BUILD)/floorplan/1_floorplan.odb: $(TILE_FLOW)/1_floorplan.tcl $(tile_common) $(TILE_NETLIST)
	$(call tile_stage,1_floorplan,$<)

$(TILE_BUILD)/pdn/2_pdn.odb: $(TILE_FLOW)/2_pdn.tcl $(tile_common) $(TILE_BUILD)/floorplan/1_floorplan.odb
	$(call tile_stage,2_pdn,$<)

$(TILE_BUILD)/scan/3_scan.odb: $(TILE_FLOW)/3_scan.tcl $(tile_common) $(TILE_BUILD)/pdn/2_pdn.odb
	$(call tile_stage,3_scan,$<)

$(TILE_BUILD)/place/hbm_tile.odb: $(TILE_FLOW)/4_place.tcl $(tile_common) $(TILE_BUILD)/scan/3_scan.odb \
  $(TILE_SDC)
	$(call tile_stage,4_place,$<)

$(TILE_PLACED_DEF) $(TILE_BUILD)/place/hbm_tile.v: $(TILE_BUILD)/place/hbm_tile.odb

$(TILE_BUILD)/place/hbm_tile_placed.png: flow/common/picture.tcl $(TILE_PLACED_DEF)
	PICTURE_DEF=$(abspath $(TILE_PLACED_DEF)) PICTURE_FILE=$(abspath $@) $(PICTURE) $< \
	  > $(TILE_BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/picture.log; exit 1; }

# The abstract blocks M1 to M6 over the whole tile, so it follows from the
# outline, pins and grid, and the top can start from the grid stage.
$(TILE_LEF): $(TILE_FLOW)/5_views.tcl $(tile_common) $(TILE_BUILD)/pdn/2_pdn.odb
	$(call tile_stage,5_views_lef,$<,TILE_VIEW=lef TILE_VIEW_DIR=$(abspath $(@D)) \
	  TILE_VIEW_SOURCE=$(abspath $(TILE_BUILD)/pdn/2_pdn.odb))

$(TILE_VIEWS)/hbm_tile_%.lib: $(TILE_FLOW)/5_views.tcl $(tile_common) $(TILE_BUILD)/place/hbm_tile.odb \
  $(TILE_SDC)
	$(call tile_stage,5_views_$*,$<,TILE_VIEW=$* TILE_VIEW_DIR=$(abspath $(@D)))

tile-floorplan-check: $(TILE_PLACED_DEF)
	python3 tests/check_floorplan.py --def $(TILE_PLACED_DEF) --settings $(TILE_FLOW)/settings.tcl
