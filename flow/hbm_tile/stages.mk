BUILD ?= build

# The tools include may name another router. Its databases can be read only
# by the same command, so every stage must run with it.
PNR ?= openroad -exit
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -exit
PICTURE_VERSION ?= openroad -version

TILE_FLOW = flow/hbm_tile
TILE_BUILD ?= $(BUILD)/hbm_tile
TILE_NETLIST ?= $(TILE_BUILD)/synth/hbm_tile.v
TILE_SDC ?= constraints/hbm_tile.sdc
TILE_PLACED_DEF = $(TILE_BUILD)/place/hbm_tile.def
TILE_VIEWS ?= $(TILE_BUILD)/views
TILE_LEF ?= $(TILE_VIEWS)/hbm_tile.lef
TILE_STAMPS = $(TILE_BUILD)/stamps
TILE_PLATFORM = $(FLOW_HOME)/platforms/asap7

tile_environment = TILE_BUILD=$(abspath $(TILE_BUILD)) TILE_NETLIST=$(abspath $(TILE_NETLIST)) \
  TILE_SDC=$(abspath $(TILE_SDC))
tile_common = $(TILE_FLOW)/settings.tcl flow/common/platform.tcl flow/common/scan.tcl
tile_constraints = $(TILE_SDC) /opt/signoff/sdc.tcl

# platform files, as the platform script reads them
tile_lefs = $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
tile_process_slow = SS
tile_process_fast = FF
tile_process_typical = TT
tile_liberty = $(TILE_PLATFORM)/liberty_suppressions.tcl \
  $(foreach corner,$(1),$(call tile_corner_liberty,$(tile_process_$(corner))))
tile_corner_liberty = $(foreach vt,RVT LVT SLVT,$(addprefix $(TILE_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
tile_rc = $(TILE_PLATFORM)/setRC.tcl

# A stage depends on its stamp alone. The stamp's prerequisites are every file
# the stage reads, and the stamp is rewritten only when their hashes, the
# router's version or the command line change.
# stamp SCRIPT,SETTINGS
tile_stamp = $(call input_stamp,$(filter-out FORCE,$^),$(tile_environment) $(2) $(PNR) $(1),$(PNR_VERSION))

# run LOG,SCRIPT,SETTINGS: a stage's log is kept, and its tail is shown if it fails
define tile_stage
	@mkdir -p $(TILE_BUILD)/logs $(@D)
	$(tile_environment) $(3) $(PNR) $(2) > $(TILE_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(TILE_BUILD)/logs/$(1).log; rm -f $@; exit 1; }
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

# floorplan
$(TILE_STAMPS)/1_floorplan.sha256: $(TILE_FLOW)/1_floorplan.tcl $(tile_common) $(TILE_NETLIST) $(tile_lefs) \
  $(call tile_liberty,slow) $(TILE_PLATFORM)/openRoad/make_tracks.tcl FORCE
	$(call tile_stamp,$(TILE_FLOW)/1_floorplan.tcl)

$(TILE_BUILD)/floorplan/1_floorplan.odb: $(TILE_STAMPS)/1_floorplan.sha256
	$(call tile_stage,1_floorplan,$(TILE_FLOW)/1_floorplan.tcl)

# power grid
$(TILE_STAMPS)/2_pdn.sha256: $(TILE_FLOW)/2_pdn.tcl $(tile_common) $(TILE_BUILD)/floorplan/1_floorplan.odb \
  $(tile_lefs) $(call tile_liberty,slow) FORCE
	$(call tile_stamp,$(TILE_FLOW)/2_pdn.tcl)

$(TILE_BUILD)/pdn/2_pdn.odb: $(TILE_STAMPS)/2_pdn.sha256
	$(call tile_stage,2_pdn,$(TILE_FLOW)/2_pdn.tcl)

# scan flops
$(TILE_STAMPS)/3_scan.sha256: $(TILE_FLOW)/3_scan.tcl $(tile_common) $(TILE_BUILD)/pdn/2_pdn.odb \
  $(tile_lefs) $(call tile_liberty,slow) FORCE
	$(call tile_stamp,$(TILE_FLOW)/3_scan.tcl)

$(TILE_BUILD)/scan/3_scan.odb: $(TILE_STAMPS)/3_scan.sha256
	$(call tile_stage,3_scan,$(TILE_FLOW)/3_scan.tcl)

# placement
$(TILE_STAMPS)/4_place.sha256: $(TILE_FLOW)/4_place.tcl $(tile_common) $(TILE_BUILD)/scan/3_scan.odb \
  $(wildcard tools/hooks/tile_optimize.tcl) \
  $(tile_constraints) $(tile_lefs) $(call tile_liberty,slow fast) $(tile_rc) FORCE
	$(call tile_stamp,$(TILE_FLOW)/4_place.tcl)

$(TILE_BUILD)/place/hbm_tile.odb: $(TILE_STAMPS)/4_place.sha256
	$(call tile_stage,4_place,$(TILE_FLOW)/4_place.tcl)

$(TILE_PLACED_DEF) $(TILE_BUILD)/place/hbm_tile.v: $(TILE_BUILD)/place/hbm_tile.odb

$(TILE_STAMPS)/picture.sha256: flow/common/picture.tcl flow/common/platform.tcl $(TILE_PLACED_DEF) $(tile_lefs) FORCE
	$(call input_stamp,$(filter-out FORCE,$^),$(PICTURE),$(PICTURE_VERSION))

$(TILE_BUILD)/place/hbm_tile_placed.png: $(TILE_STAMPS)/picture.sha256
	PICTURE_DEF=$(abspath $(TILE_PLACED_DEF)) PICTURE_FILE=$(abspath $@) $(PICTURE) flow/common/picture.tcl \
	  > $(TILE_BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/picture.log; exit 1; }

# placed views
# The abstract blocks M1 to M6 over the whole tile, so it follows from the
# outline, pins and grid, and the top can start from the grid stage.
tile_lef_settings = TILE_VIEW=lef TILE_VIEW_DIR=$(abspath $(dir $(TILE_LEF))) \
  TILE_VIEW_SOURCE=$(abspath $(TILE_BUILD)/pdn/2_pdn.odb)

$(TILE_STAMPS)/5_views_lef.sha256: $(TILE_FLOW)/5_views.tcl $(tile_common) $(TILE_BUILD)/pdn/2_pdn.odb \
  $(tile_lefs) FORCE
	$(call tile_stamp,$(TILE_FLOW)/5_views.tcl,$(tile_lef_settings))

$(TILE_LEF): $(TILE_STAMPS)/5_views_lef.sha256
	$(call tile_stage,5_views_lef,$(TILE_FLOW)/5_views.tcl,$(tile_lef_settings))

define tile_view_stamp
$(TILE_STAMPS)/5_views_$(1).sha256: $(TILE_FLOW)/5_views.tcl $(tile_common) $(TILE_BUILD)/place/hbm_tile.odb \
  $(tile_constraints) $(tile_lefs) $(call tile_liberty,$(1)) $(tile_rc) FORCE
	$$(call tile_stamp,$(TILE_FLOW)/5_views.tcl,TILE_VIEW=$(1) TILE_VIEW_DIR=$(abspath $(TILE_VIEWS)))
endef
$(foreach corner,slow fast typical,$(eval $(call tile_view_stamp,$(corner))))

$(TILE_VIEWS)/hbm_tile_%.lib: $(TILE_STAMPS)/5_views_%.sha256
	$(call tile_stage,5_views_$*,$(TILE_FLOW)/5_views.tcl,TILE_VIEW=$* TILE_VIEW_DIR=$(abspath $(@D)))

tile-floorplan-check: $(TILE_PLACED_DEF)
	python3 tests/check_floorplan.py --def $(TILE_PLACED_DEF) --settings $(TILE_FLOW)/settings.tcl
