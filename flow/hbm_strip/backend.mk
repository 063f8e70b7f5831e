STRIP_TILE_GDS ?= $(BUILD)/hbm_tile/final/hbm_tile.gds
STRIP_SIGNOFF ?= $(BUILD)/signoff/hbm_strip
STRIP_SIGNOFF_JOBS ?= 4
STRIP_GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
STRIP_FINAL = $(STRIP_BUILD)/final

strip_tile_libs = $(STRIP_TILE_LIB_SLOW) $(STRIP_TILE_LIB_FAST)

.PHONY: strip-cts strip-route strip-final strip-gds strip-clock-report strip-clock-structure strip-signoff

strip-cts: $(STRIP_BUILD)/cts/hbm_strip.odb
strip-route: $(STRIP_BUILD)/route/hbm_strip.odb
strip-final: $(STRIP_FINAL)/hbm_strip.odb
strip-gds: $(STRIP_FINAL)/hbm_strip.gds

# clock tree
$(STRIP_STAMPS)/5_cts.sha256: $(STRIP_FLOW)/5_cts.tcl $(STRIP_FLOW)/clock_trunk.tcl $(strip_common) \
  $(STRIP_BUILD)/place/hbm_strip.odb \
  $(strip_constraints) $(call strip_liberty,slow fast) $(strip_tile_libs) $(strip_rc) FORCE
	$(call strip_stamp,$(STRIP_FLOW)/5_cts.tcl)

$(STRIP_BUILD)/cts/hbm_strip.odb: $(STRIP_STAMPS)/5_cts.sha256
	$(call strip_stage,5_cts,$(STRIP_FLOW)/5_cts.tcl)
	@grep -h -E '^cts:|CTS-0901' $(STRIP_BUILD)/logs/5_cts.log

# routing
$(STRIP_STAMPS)/6_route.sha256: $(STRIP_FLOW)/6_route.tcl $(strip_common) tools/hooks/strip_route.tcl \
  $(STRIP_BUILD)/cts/hbm_strip.odb $(strip_constraints) $(call strip_liberty,slow fast) $(strip_tile_libs) \
  $(strip_rc) $(STRIP_ASAP7)/rcx_patterns.rules FORCE
	$(call strip_stamp,$(STRIP_FLOW)/6_route.tcl)

$(STRIP_BUILD)/route/hbm_strip.odb: $(STRIP_STAMPS)/6_route.sha256
	$(call strip_stage,6_route,$(STRIP_FLOW)/6_route.tcl)
	@grep -h -E '^route:' $(STRIP_BUILD)/logs/6_route.log

# finish
$(STRIP_STAMPS)/7_finish.sha256: $(STRIP_FLOW)/7_finish.tcl $(strip_common) $(wildcard tools/hooks/strip_finish.tcl) \
  $(STRIP_BUILD)/route/hbm_strip.odb $(strip_constraints) $(call strip_liberty,slow fast) $(strip_tile_libs) \
  $(strip_rc) $(STRIP_ASAP7)/rcx_patterns.rules FORCE
	$(call strip_stamp,$(STRIP_FLOW)/7_finish.tcl)

$(STRIP_FINAL)/hbm_strip.odb: $(STRIP_STAMPS)/7_finish.sha256
	$(call strip_stage,7_finish,$(STRIP_FLOW)/7_finish.tcl)
	@grep -h -E '^finish:' $(STRIP_BUILD)/logs/7_finish.log

$(STRIP_FINAL)/hbm_strip.def $(STRIP_FINAL)/hbm_strip.v: $(STRIP_FINAL)/hbm_strip.odb

# GDS
# The tile's own GDS takes the place of its abstract.
strip_cell_layouts = $(foreach vt,R L SL,$(STRIP_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
strip_gds_arguments = --def $(STRIP_FINAL)/hbm_strip.def --top hbm_strip \
  --tech $(STRIP_ASAP7)/KLayout/asap7.lyt --lef $(strip_lefs) $(STRIP_TILE_LEF) \
  --cells $(strip_cell_layouts) --block hbm_tile $(STRIP_TILE_GDS)
strip_gds_version = $(STRIP_GDS_PYTHON) --version; $(STRIP_GDS_PYTHON) -c 'import klayout; print(klayout.__version__)'

$(STRIP_STAMPS)/gds.sha256: flow/common/gds.py $(STRIP_FINAL)/hbm_strip.def $(STRIP_TILE_LEF) $(STRIP_TILE_GDS) \
  $(STRIP_ASAP7)/KLayout/asap7.lyt $(strip_lefs) $(strip_cell_layouts) FORCE
	$(call input_stamp,$(filter-out FORCE,$^),$(STRIP_GDS_PYTHON) flow/common/gds.py $(strip_gds_arguments),$(strip_gds_version))

$(STRIP_FINAL)/hbm_strip.gds: $(STRIP_STAMPS)/gds.sha256
	$(STRIP_GDS_PYTHON) flow/common/gds.py $(strip_gds_arguments) --out $@ || { rm -f $@; exit 1; }

# insertion and skew from the strip's pins to the tile registers, each corner
strip-clock-report: $(STRIP_FINAL)/hbm_strip.odb $(STRIP_TILE_LEF) $(STRIP_TILE_LIB_SLOW) $(STRIP_TILE_LIB_FAST)
	for corner in slow fast; do \
	  $(strip_environment) CLOCK_CORNER=$$corner CLOCK_DB=$(abspath $<) $(PNR) tests/clock_skew_strip.tcl \
	    > $(STRIP_BUILD)/logs/clock_$$corner.log 2>&1; \
	  status=$$?; grep -h '^clock:' $(STRIP_BUILD)/logs/clock_$$corner.log; \
	  [ $$status -eq 0 ] || { tail -n 5 $(STRIP_BUILD)/logs/clock_$$corner.log; exit 1; }; \
	done

# clock structure: insertion, skew and shared clock paths at SS and FF, tree cells, wire and power at TT
strip-clock-structure: $(STRIP_FINAL)/hbm_strip.odb $(STRIP_TILE_LEF) $(STRIP_TILE_LIB_SLOW) $(STRIP_TILE_LIB_FAST) \
  $(STRIP_TILE_LIB_TYPICAL)
	for corner in slow fast typical; do \
	  $(strip_environment) CLOCK_CORNER=$$corner CLOCK_DB=$(abspath $<) \
	    CLOCK_PARASITICS=$(abspath $(STRIP_SIGNOFF))/parasitics $(PNR) tests/clock_structure.tcl \
	    > $(STRIP_BUILD)/logs/clock_structure_$$corner.log 2>&1; \
	  status=$$?; grep -h '^clock-structure:' $(STRIP_BUILD)/logs/clock_structure_$$corner.log; \
	  [ $$status -eq 0 ] || { tail -n 5 $(STRIP_BUILD)/logs/clock_structure_$$corner.log; exit 1; }; \
	done

# one whole run at a time, after the tile's whole run that its levels check reads
strip-signoff: $(STRIP_FINAL)/hbm_strip.gds $(STRIP_FINAL)/hbm_strip.def
	signoff run signoff/hbm_strip.toml -j $(STRIP_SIGNOFF_JOBS) --out $(STRIP_SIGNOFF)
