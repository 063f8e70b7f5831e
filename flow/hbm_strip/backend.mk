# The strip's stages after placement. Include this after stages.mk, whose
# variables and stage macro it uses.
STRIP_TILE_GDS ?= $(BUILD)/hbm_tile/final/hbm_tile.gds
STRIP_SIGNOFF ?= $(BUILD)/signoff/hbm_strip
STRIP_SIGNOFF_JOBS ?= 4
STRIP_ASAP7 = $(FLOW_HOME)/platforms/asap7
STRIP_GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
STRIP_FINAL = $(STRIP_BUILD)/final

strip_tile_libs = $(STRIP_TILE_LIB_SLOW) $(STRIP_TILE_LIB_FAST)

.PHONY: strip-cts strip-route strip-final strip-gds strip-clock-report strip-signoff

strip-cts: $(STRIP_BUILD)/cts/hbm_strip.odb
strip-route: $(STRIP_BUILD)/route/hbm_strip.odb
strip-final: $(STRIP_FINAL)/hbm_strip.odb
strip-gds: $(STRIP_FINAL)/hbm_strip.gds

$(STRIP_BUILD)/cts/hbm_strip.odb: $(STRIP_FLOW)/5_cts.tcl $(strip_common) $(STRIP_BUILD)/place/hbm_strip.odb \
  $(STRIP_SDC) $(strip_tile_libs)
	$(call strip_stage,5_cts,$<)
	@grep -h -E '^cts:|CTS-0901' $(STRIP_BUILD)/logs/5_cts.log

$(STRIP_BUILD)/route/hbm_strip.odb: $(STRIP_FLOW)/6_route.tcl $(strip_common) tools/hooks/strip_route.tcl \
  $(STRIP_BUILD)/cts/hbm_strip.odb
	$(call strip_stage,6_route,$<)
	@grep -h -E '^route:' $(STRIP_BUILD)/logs/6_route.log

$(STRIP_FINAL)/hbm_strip.odb: $(STRIP_FLOW)/7_finish.tcl $(strip_common) tools/hooks/strip_finish.tcl \
  $(STRIP_BUILD)/route/hbm_strip.odb
	$(call strip_stage,7_finish,$<)
	@grep -h -E '^finish:' $(STRIP_BUILD)/logs/7_finish.log

$(STRIP_FINAL)/hbm_strip.def $(STRIP_FINAL)/hbm_strip.v: $(STRIP_FINAL)/hbm_strip.odb

# The tile's own GDS takes the place of its abstract.
$(STRIP_FINAL)/hbm_strip.gds: $(STRIP_FLOW)/gds.py $(STRIP_FINAL)/hbm_strip.def $(STRIP_TILE_LEF) $(STRIP_TILE_GDS)
	$(STRIP_GDS_PYTHON) $< --def $(STRIP_FINAL)/hbm_strip.def --top hbm_strip --out $@ \
	  --tech $(STRIP_ASAP7)/KLayout/asap7.lyt \
	  --lef $(STRIP_ASAP7)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,$(STRIP_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(STRIP_TILE_LEF) \
	  --cells $(foreach vt,R L SL,$(STRIP_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --block hbm_tile $(STRIP_TILE_GDS) \
	  || { rm -f $@; exit 1; }

# insertion and skew from the strip's pins to the tile registers, each corner
strip-clock-report: $(STRIP_FINAL)/hbm_strip.odb
	for corner in slow fast; do \
	  $(strip_environment) CLOCK_CORNER=$$corner CLOCK_DB=$(abspath $<) $(PNR) tests/clock_skew_strip.tcl \
	    > $(STRIP_BUILD)/logs/clock_$$corner.log 2>&1; \
	  status=$$?; grep -h '^clock:' $(STRIP_BUILD)/logs/clock_$$corner.log; \
	  [ $$status -eq 0 ] || { tail -n 5 $(STRIP_BUILD)/logs/clock_$$corner.log; exit 1; }; \
	done

# one whole run at a time: it needs the tile's whole run for its levels check
strip-signoff: $(STRIP_FINAL)/hbm_strip.gds $(STRIP_FINAL)/hbm_strip.def
	signoff run signoff/hbm_strip.toml -j $(STRIP_SIGNOFF_JOBS) --out $(STRIP_SIGNOFF)
