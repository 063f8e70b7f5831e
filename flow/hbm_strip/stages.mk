BUILD ?= build

# The tools include may name another router. Its databases can be read only
# by the same command, so every stage must run with it.
PNR ?= openroad -exit
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -exit
PICTURE_VERSION ?= openroad -version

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
STRIP_STAMPS = $(STRIP_BUILD)/stamps
STRIP_ASAP7 = $(FLOW_HOME)/platforms/asap7

# tree (the tree builder's trunks) or trunk (the hand-built trunks)
STRIP_CLOCK_STRUCTURE ?= tree

strip_environment = STRIP_BUILD=$(abspath $(STRIP_BUILD)) STRIP_CLOCK_STRUCTURE=$(STRIP_CLOCK_STRUCTURE) \
  STRIP_NETLIST=$(abspath $(STRIP_NETLIST)) STRIP_SDC=$(abspath $(STRIP_SDC)) \
  TILE_LEF=$(abspath $(STRIP_TILE_LEF)) TILE_LIB_SLOW=$(abspath $(STRIP_TILE_LIB_SLOW)) \
  TILE_LIB_FAST=$(abspath $(STRIP_TILE_LIB_FAST)) TILE_LIB_TYPICAL=$(abspath $(STRIP_TILE_LIB_TYPICAL))
strip_common = flow/common/strip_setup.tcl flow/common/strip_scan.tcl flow/common/platform.tcl \
  flow/common/scan.tcl $(wildcard tools/hooks/strip_hold.tcl)
strip_constraints = $(STRIP_SDC) /opt/signoff/sdc.tcl

# platform files, as the platform script reads them
strip_lefs = $(STRIP_ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(STRIP_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
strip_process_slow = SS
strip_process_fast = FF
strip_liberty = $(STRIP_ASAP7)/liberty_suppressions.tcl \
  $(foreach corner,$(1),$(call strip_corner_liberty,$(strip_process_$(corner))))
strip_corner_liberty = $(foreach vt,RVT LVT SLVT,$(addprefix $(STRIP_ASAP7)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
strip_rc = $(STRIP_ASAP7)/setRC.tcl

# A stage depends on its stamp alone. The stamp's prerequisites are every file
# the stage reads, and the stamp is rewritten only when their hashes, the
# router's version or the command line change.
# stamp SCRIPT
strip_stamp = $(call input_stamp,$(filter-out FORCE,$^),$(strip_environment) $(PNR) $(1),$(PNR_VERSION))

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

# floorplan
$(STRIP_STAMPS)/1_floorplan.sha256: $(STRIP_FLOW)/1_floorplan.tcl $(STRIP_FLOW)/west_pins.tcl $(strip_common) \
  $(STRIP_NETLIST) \
  $(STRIP_TILE_LEF) $(strip_lefs) $(STRIP_ASAP7)/openRoad/make_tracks.tcl FORCE
	$(call strip_stamp,$(STRIP_FLOW)/1_floorplan.tcl)

$(STRIP_BUILD)/floorplan/1_floorplan.odb: $(STRIP_STAMPS)/1_floorplan.sha256
	$(call strip_stage,1_floorplan,$(STRIP_FLOW)/1_floorplan.tcl)

# power grid
$(STRIP_STAMPS)/2_pdn.sha256: $(STRIP_FLOW)/2_pdn.tcl $(strip_common) $(STRIP_BUILD)/floorplan/1_floorplan.odb FORCE
	$(call strip_stamp,$(STRIP_FLOW)/2_pdn.tcl)

$(STRIP_BUILD)/pdn/2_pdn.odb: $(STRIP_STAMPS)/2_pdn.sha256
	$(call strip_stage,2_pdn,$(STRIP_FLOW)/2_pdn.tcl)

# scan flops
$(STRIP_STAMPS)/3_scan.sha256: $(STRIP_FLOW)/3_scan.tcl $(strip_common) $(STRIP_BUILD)/pdn/2_pdn.odb FORCE
	$(call strip_stamp,$(STRIP_FLOW)/3_scan.tcl)

$(STRIP_BUILD)/scan/3_scan.odb: $(STRIP_STAMPS)/3_scan.sha256
	$(call strip_stage,3_scan,$(STRIP_FLOW)/3_scan.tcl)

# placement
$(STRIP_STAMPS)/4_place.sha256: $(STRIP_FLOW)/4_place.tcl $(strip_common) $(STRIP_BUILD)/scan/3_scan.odb \
  $(strip_constraints) $(call strip_liberty,slow) $(STRIP_TILE_LIB_SLOW) $(strip_rc) FORCE
	$(call strip_stamp,$(STRIP_FLOW)/4_place.tcl)

$(STRIP_BUILD)/place/hbm_strip.odb: $(STRIP_STAMPS)/4_place.sha256
	$(call strip_stage,4_place,$(STRIP_FLOW)/4_place.tcl)

$(STRIP_PLACED_DEF) $(STRIP_BUILD)/place/hbm_strip.v: $(STRIP_BUILD)/place/hbm_strip.odb

$(STRIP_STAMPS)/picture.sha256: $(STRIP_FLOW)/picture.tcl $(strip_common) $(STRIP_PLACED_DEF) $(STRIP_TILE_LEF) \
  $(strip_lefs) FORCE
	$(call input_stamp,$(filter-out FORCE,$^),$(strip_environment) $(PICTURE),$(PICTURE_VERSION))

$(STRIP_BUILD)/place/hbm_strip_placed.png: $(STRIP_STAMPS)/picture.sha256
	$(strip_environment) PICTURE_DEF=$(abspath $(STRIP_PLACED_DEF)) \
	  PICTURE_PNG=$(abspath $@) $(PICTURE) $(STRIP_FLOW)/picture.tcl > $(STRIP_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(STRIP_BUILD)/logs/picture.log; exit 1; }

# global routing of the placed design, for a first look at congestion
strip-congestion: $(STRIP_BUILD)/place/hbm_strip.odb
	$(call strip_stage,congestion,$(STRIP_FLOW)/congestion.tcl)
	@grep -h -A 12 'Final congestion report' $(STRIP_BUILD)/logs/congestion.log
