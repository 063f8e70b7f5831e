TILE_FLOW ?= flow/hbm_tile
TILE_BUILD ?= $(BUILD)/hbm_tile
TILE_SDC ?= constraints/hbm_tile.sdc
TILE_ROUTED_VIEWS ?= $(TILE_BUILD)/views_routed
TILE_SIGNOFF ?= $(BUILD)/signoff/hbm_tile
TILE_SIGNOFF_JOBS ?= 4
TILE_PLATFORM = $(FLOW_HOME)/platforms/asap7
TILE_GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

tile_backend_inputs = $(TILE_FLOW)/settings.tcl $(TILE_FLOW)/backend.tcl flow/common/platform.tcl \
  flow/common/scan.tcl $(TILE_SDC)

# run LOG,SCRIPT,SETTINGS: the stage's summary lines are shown, and the
# database is removed if the stage fails
define tile_backend_stage
	@mkdir -p $(TILE_BUILD)/logs $(@D)
	TILE_BUILD=$(abspath $(TILE_BUILD)) TILE_SDC=$(abspath $(TILE_SDC)) $(3) $(PNR) $(2) \
	  > $(TILE_BUILD)/logs/$(1).log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/$(1).log; rm -f $@; exit 1; }
	@grep -h -E '^(route|finish):|GRT-9038|CTS-0901' $(TILE_BUILD)/logs/$(1).log || true
endef

.PHONY: tile-cts tile-route tile-final tile-gds tile-routed-views tile-clock-report tile-signoff

tile-cts: $(TILE_BUILD)/cts/hbm_tile.odb
tile-route: $(TILE_BUILD)/route/hbm_tile.odb
tile-final: $(TILE_BUILD)/final/hbm_tile.odb
tile-gds: $(TILE_BUILD)/final/hbm_tile.gds
tile-routed-views: $(TILE_ROUTED_VIEWS)/hbm_tile.lef \
  $(foreach corner,slow fast typical,$(TILE_ROUTED_VIEWS)/hbm_tile_$(corner).lib)

$(TILE_BUILD)/cts/hbm_tile.odb: $(TILE_FLOW)/6_cts.tcl $(tile_backend_inputs) $(TILE_BUILD)/place/hbm_tile.odb \
  $(wildcard tools/hooks/tile_cts.tcl)
	$(call tile_backend_stage,6_cts,$<)

$(TILE_BUILD)/route/hbm_tile.odb: $(TILE_FLOW)/7_route.tcl $(tile_backend_inputs) $(TILE_BUILD)/cts/hbm_tile.odb
	$(call tile_backend_stage,7_route,$<)

$(TILE_BUILD)/final/hbm_tile.odb: $(TILE_FLOW)/8_finish.tcl $(tile_backend_inputs) $(TILE_BUILD)/route/hbm_tile.odb \
  $(wildcard tools/hooks/tile_finish.tcl)
	$(call tile_backend_stage,8_finish,$<)

$(TILE_BUILD)/final/hbm_tile.def $(TILE_BUILD)/final/hbm_tile.v $(TILE_BUILD)/final/hbm_tile.spef: \
  $(TILE_BUILD)/final/hbm_tile.odb

# The DEF is written with the database, so the rules wait for the database.
$(TILE_BUILD)/final/hbm_tile.gds: $(TILE_FLOW)/gds.py $(TILE_BUILD)/final/hbm_tile.odb
	$(TILE_GDS_PYTHON) $< --def $(TILE_BUILD)/final/hbm_tile.def --top hbm_tile --out $@ \
	  --tech $(TILE_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --cells $(foreach vt,R L SL,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  || { rm -f $@; exit 1; }

$(TILE_ROUTED_VIEWS)/hbm_tile.lef: $(TILE_FLOW)/9_views.tcl $(tile_backend_inputs) $(TILE_BUILD)/final/hbm_tile.odb
	$(call tile_backend_stage,9_views_lef,$<,TILE_VIEW=lef TILE_VIEW_DIR=$(abspath $(@D)))

$(TILE_ROUTED_VIEWS)/hbm_tile_%.lib: $(TILE_FLOW)/9_views.tcl $(tile_backend_inputs) $(TILE_BUILD)/final/hbm_tile.odb
	$(call tile_backend_stage,9_views_$*,$<,TILE_VIEW=$* TILE_VIEW_DIR=$(abspath $(@D)))

tile-clock-report: $(TILE_BUILD)/final/hbm_tile.odb
	for clock in clk_core clk_phy; do \
	  CLOCK_NAME=$$clock CLOCK_DB=$(abspath $<) $(PNR) tests/clock_report.tcl > $(TILE_BUILD)/logs/clock_$$clock.log 2>&1; \
	  status=$$?; grep -h '^clock:' $(TILE_BUILD)/logs/clock_$$clock.log; \
	  [ $$status -eq 0 ] || { tail -n 5 $(TILE_BUILD)/logs/clock_$$clock.log; exit 1; }; \
	done

# one whole run at a time: it takes tens of minutes and most of the memory
tile-signoff: $(TILE_BUILD)/final/hbm_tile.gds
	signoff run signoff/hbm_tile.toml -j $(TILE_SIGNOFF_JOBS) --out $(TILE_SIGNOFF)
