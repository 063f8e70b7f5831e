TILE_FLOW ?= flow/hbm_tile
TILE_BUILD ?= $(BUILD)/hbm_tile
TILE_SDC ?= constraints/hbm_tile.sdc
TILE_FINAL = $(TILE_BUILD)/final
TILE_ROUTED_VIEWS ?= $(TILE_BUILD)/views_routed
TILE_SIGNOFF ?= $(BUILD)/signoff/hbm_tile
TILE_SIGNOFF_JOBS ?= 4
TILE_GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

tile_backend_inputs = $(TILE_FLOW)/settings.tcl $(TILE_FLOW)/backend.tcl flow/common/platform.tcl \
  flow/common/scan.tcl $(tile_constraints) $(tile_lefs) $(call tile_liberty,slow fast) $(tile_rc)

# run LOG,SCRIPT,SETTINGS: the stage's summary lines are shown, and the
# database is removed if the stage fails
define tile_backend_stage
	@mkdir -p $(TILE_BUILD)/logs $(@D)
	$(tile_environment) $(3) $(PNR) $(2) \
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

# clock tree
$(TILE_STAMPS)/6_cts.sha256: $(TILE_FLOW)/6_cts.tcl $(tile_backend_inputs) $(TILE_BUILD)/place/hbm_tile.odb \
  $(wildcard tools/hooks/tile_cts.tcl tools/hooks/tile_hold.tcl tools/hooks/tile_optimize.tcl) FORCE
	$(call tile_stamp,$(TILE_FLOW)/6_cts.tcl)

$(TILE_BUILD)/cts/hbm_tile.odb: $(TILE_STAMPS)/6_cts.sha256
	$(call tile_backend_stage,6_cts,$(TILE_FLOW)/6_cts.tcl)

# routing
$(TILE_STAMPS)/7_route.sha256: $(TILE_FLOW)/7_route.tcl $(tile_backend_inputs) $(TILE_BUILD)/cts/hbm_tile.odb \
  $(wildcard tools/hooks/tile_hold.tcl tools/hooks/tile_route.tcl tools/hooks/tile_optimize.tcl) $(TILE_PLATFORM)/rcx_patterns.rules FORCE
	$(call tile_stamp,$(TILE_FLOW)/7_route.tcl)

$(TILE_BUILD)/route/hbm_tile.odb: $(TILE_STAMPS)/7_route.sha256
	$(call tile_backend_stage,7_route,$(TILE_FLOW)/7_route.tcl)

# finish
$(TILE_STAMPS)/8_finish.sha256: $(TILE_FLOW)/8_finish.tcl $(tile_backend_inputs) $(TILE_BUILD)/route/hbm_tile.odb \
  $(wildcard tools/hooks/tile_finish.tcl) $(TILE_PLATFORM)/rcx_patterns.rules FORCE
	$(call tile_stamp,$(TILE_FLOW)/8_finish.tcl)

$(TILE_BUILD)/final/hbm_tile.odb: $(TILE_STAMPS)/8_finish.sha256
	$(call tile_backend_stage,8_finish,$(TILE_FLOW)/8_finish.tcl)

$(TILE_BUILD)/final/hbm_tile.def $(TILE_BUILD)/final/hbm_tile.v $(TILE_BUILD)/final/hbm_tile.spef: \
  $(TILE_BUILD)/final/hbm_tile.odb

# GDS
# The DEF is written with the database, so the rules wait for the database.
tile_cell_layouts = $(foreach vt,R L SL,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
tile_gds_arguments = --def $(TILE_BUILD)/final/hbm_tile.def --top hbm_tile \
  --tech $(TILE_PLATFORM)/KLayout/asap7.lyt \
  --lef $(tile_lefs) --cells $(tile_cell_layouts)
tile_gds_version = $(TILE_GDS_PYTHON) --version; $(TILE_GDS_PYTHON) -c 'import klayout; print(klayout.__version__)'

$(TILE_STAMPS)/gds.sha256: flow/common/gds.py $(TILE_BUILD)/final/hbm_tile.def $(TILE_PLATFORM)/KLayout/asap7.lyt \
  $(tile_lefs) $(tile_cell_layouts) FORCE
	$(call input_stamp,$(filter-out FORCE,$^),$(TILE_GDS_PYTHON) flow/common/gds.py $(tile_gds_arguments),$(tile_gds_version))

$(TILE_BUILD)/final/hbm_tile.gds: $(TILE_STAMPS)/gds.sha256
	$(TILE_GDS_PYTHON) flow/common/gds.py $(tile_gds_arguments) --out $@ || { rm -f $@; exit 1; }

# routed views
$(TILE_STAMPS)/9_views_lef.sha256: $(TILE_FLOW)/9_views.tcl $(tile_common) $(TILE_BUILD)/final/hbm_tile.odb \
  $(tile_lefs) FORCE
	$(call tile_stamp,$(TILE_FLOW)/9_views.tcl,TILE_VIEW=lef TILE_VIEW_DIR=$(abspath $(TILE_ROUTED_VIEWS)))

$(TILE_ROUTED_VIEWS)/hbm_tile.lef: $(TILE_STAMPS)/9_views_lef.sha256
	$(call tile_backend_stage,9_views_lef,$(TILE_FLOW)/9_views.tcl,TILE_VIEW=lef TILE_VIEW_DIR=$(abspath $(@D)))

define tile_routed_view_stamp
$(TILE_STAMPS)/9_views_$(1).sha256: $(TILE_FLOW)/9_views.tcl $(tile_common) $(TILE_BUILD)/final/hbm_tile.odb \
  $(TILE_BUILD)/final/hbm_tile.spef $(tile_constraints) $(tile_lefs) $(call tile_liberty,$(1)) $(tile_rc) FORCE
	$$(call tile_stamp,$(TILE_FLOW)/9_views.tcl,TILE_VIEW=$(1) TILE_VIEW_DIR=$(abspath $(TILE_ROUTED_VIEWS)))
endef
$(foreach corner,slow fast typical,$(eval $(call tile_routed_view_stamp,$(corner))))

$(TILE_ROUTED_VIEWS)/hbm_tile_%.lib: $(TILE_STAMPS)/9_views_%.sha256
	$(call tile_backend_stage,9_views_$*,$(TILE_FLOW)/9_views.tcl,TILE_VIEW=$* TILE_VIEW_DIR=$(abspath $(@D)))

tile-clock-report: $(TILE_BUILD)/final/hbm_tile.odb
	for clock in clk_core clk_phy; do \
	  CLOCK_NAME=$$clock CLOCK_DB=$(abspath $<) $(PNR) tests/clock_report.tcl > $(TILE_BUILD)/logs/clock_$$clock.log 2>&1; \
	  status=$$?; grep -h '^clock:' $(TILE_BUILD)/logs/clock_$$clock.log; \
	  [ $$status -eq 0 ] || { tail -n 5 $(TILE_BUILD)/logs/clock_$$clock.log; exit 1; }; \
	done

# one whole run at a time, because it takes tens of minutes and most of the memory
tile-signoff: $(TILE_BUILD)/final/hbm_tile.gds
	signoff run signoff/hbm_tile.toml -j $(TILE_SIGNOFF_JOBS) --out $(TILE_SIGNOFF)
