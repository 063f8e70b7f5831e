# The frozen RTL and testbench stay as they are, and the patches are applied to a copy.
ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-sources eco-synth-tile

eco-sources: $(ECO_SRC)/applied
eco-synth-tile: $(ECO_BUILD)/hbm_tile/synth/hbm_tile.v

# the patched copy of the RTL and the testbench
$(ECO_STAMPS)/sources.sha256: $(RTL_FILES) $(sort $(wildcard tb/*)) $(ECO_PATCHES) FORCE
	$(call input_stamp,$(filter-out FORCE,$^),patch -p1 $(ECO_PATCHES),patch --version)

$(ECO_SRC)/applied: $(ECO_STAMPS)/sources.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied

# the patched RTL, synthesized as the reference for equivalence
$(ECO_BUILD)/hbm_tile/synth/inputs.sha256: $(ECO_SRC)/applied FORCE
	$(call input_stamp,$(call synth_inputs,$(ECO_RTL_FILES),constraints/hbm_tile.sdc),$(call synth_settings,))

$(ECO_BUILD)/hbm_tile/synth/hbm_tile.v: $(ECO_BUILD)/hbm_tile/synth/inputs.sha256
	@mkdir -p $(@D)
	$(call synthesize,hbm_tile,$(@D),constraints/hbm_tile.sdc,,$(ECO_RTL_FILES))

# the tile's ECO on its routed database
ECO_TILE_BUILD = $(ECO_BUILD)/hbm_tile
ECO_TILE_FINAL = $(ECO_TILE_BUILD)/final
ECO_TILE_VIEWS = $(ECO_TILE_BUILD)/views_routed
eco_tile_environment = ECO_TILE_BUILD=$(abspath $(ECO_TILE_BUILD))

.PHONY: eco-tile eco-tile-gds eco-tile-views eco-strip-gds eco-layout

eco-tile: $(ECO_TILE_FINAL)/hbm_tile.odb
eco-tile-gds: $(ECO_TILE_FINAL)/hbm_tile.gds
eco-tile-views: $(ECO_TILE_VIEWS)/hbm_tile.lef $(foreach corner,slow fast typical,$(ECO_TILE_VIEWS)/hbm_tile_$(corner).lib)
eco-strip-gds: $(ECO_BUILD)/hbm_strip/final/hbm_strip.gds $(ECO_BUILD)/hbm_strip/final/hbm_strip.def
eco-layout: eco-tile-gds eco-tile-views eco-strip-gds

$(ECO_STAMPS)/10_eco.sha256: $(TILE_FLOW)/10_eco.tcl $(tile_backend_inputs) $(TILE_BUILD)/final/hbm_tile.odb \
  $(wildcard tools/hooks/tile_finish.tcl) $(TILE_PLATFORM)/rcx_patterns.rules FORCE
	$(call input_stamp,$(filter-out FORCE,$^),$(tile_environment) $(eco_tile_environment) $(PNR) $(TILE_FLOW)/10_eco.tcl,$(PNR_VERSION))

$(ECO_TILE_FINAL)/hbm_tile.odb: $(ECO_STAMPS)/10_eco.sha256
	@mkdir -p $(ECO_TILE_BUILD)/logs $(@D)
	$(tile_environment) $(eco_tile_environment) $(PNR) $(TILE_FLOW)/10_eco.tcl \
	  > $(ECO_TILE_BUILD)/logs/10_eco.log 2>&1 || { tail -n 20 $(ECO_TILE_BUILD)/logs/10_eco.log; rm -f $@; exit 1; }
	@grep -h '^eco:' $(ECO_TILE_BUILD)/logs/10_eco.log

$(ECO_TILE_FINAL)/hbm_tile.def $(ECO_TILE_FINAL)/hbm_tile.v $(ECO_TILE_FINAL)/hbm_tile.spef: $(ECO_TILE_FINAL)/hbm_tile.odb

# GDS of the changed tile
eco_tile_gds_arguments = $(subst $(TILE_BUILD)/final/,$(ECO_TILE_FINAL)/,$(tile_gds_arguments))

$(ECO_STAMPS)/tile_gds.sha256: flow/common/gds.py $(ECO_TILE_FINAL)/hbm_tile.def $(TILE_PLATFORM)/KLayout/asap7.lyt \
  $(tile_lefs) $(tile_cell_layouts) FORCE
	$(call input_stamp,$(filter-out FORCE,$^),$(TILE_GDS_PYTHON) flow/common/gds.py $(eco_tile_gds_arguments),$(tile_gds_version))

$(ECO_TILE_FINAL)/hbm_tile.gds: $(ECO_STAMPS)/tile_gds.sha256
	$(TILE_GDS_PYTHON) flow/common/gds.py $(eco_tile_gds_arguments) --out $@ || { rm -f $@; exit 1; }

# views of the changed tile, each corner in a session of its own
eco_view_settings = TILE_BUILD=$(abspath $(ECO_TILE_BUILD)) TILE_VIEW_DIR=$(abspath $(ECO_TILE_VIEWS))

$(ECO_STAMPS)/views_lef.sha256: $(TILE_FLOW)/9_views.tcl $(tile_common) $(ECO_TILE_FINAL)/hbm_tile.odb $(tile_lefs) FORCE
	$(call input_stamp,$(filter-out FORCE,$^),$(tile_environment) $(eco_view_settings) TILE_VIEW=lef $(PNR) $(TILE_FLOW)/9_views.tcl,$(PNR_VERSION))

$(ECO_TILE_VIEWS)/hbm_tile.lef: $(ECO_STAMPS)/views_lef.sha256
	@mkdir -p $(ECO_TILE_BUILD)/logs $(@D)
	$(tile_environment) $(eco_view_settings) TILE_VIEW=lef $(PNR) $(TILE_FLOW)/9_views.tcl \
	  > $(ECO_TILE_BUILD)/logs/views_lef.log 2>&1 || { tail -n 20 $(ECO_TILE_BUILD)/logs/views_lef.log; rm -f $@; exit 1; }

define eco_view_stamp
$(ECO_STAMPS)/views_$(1).sha256: $(TILE_FLOW)/9_views.tcl $(tile_common) $(ECO_TILE_FINAL)/hbm_tile.odb \
  $(ECO_TILE_FINAL)/hbm_tile.spef $(tile_constraints) $(tile_lefs) $(call tile_liberty,$(1)) $(tile_rc) FORCE
	$$(call input_stamp,$$(filter-out FORCE,$$^),$(tile_environment) $(eco_view_settings) TILE_VIEW=$(1) $(PNR) $(TILE_FLOW)/9_views.tcl,$(PNR_VERSION))
endef
$(foreach corner,slow fast typical,$(eval $(call eco_view_stamp,$(corner))))

$(ECO_TILE_VIEWS)/hbm_tile_%.lib: $(ECO_STAMPS)/views_%.sha256
	@mkdir -p $(ECO_TILE_BUILD)/logs $(@D)
	$(tile_environment) $(eco_view_settings) TILE_VIEW=$* $(PNR) $(TILE_FLOW)/9_views.tcl \
	  > $(ECO_TILE_BUILD)/logs/views_$*.log 2>&1 || { tail -n 20 $(ECO_TILE_BUILD)/logs/views_$*.log; rm -f $@; exit 1; }

# The strip keeps its released layout, and its GDS takes the changed tile's.
eco_strip_gds_arguments = $(subst $(STRIP_TILE_GDS),$(ECO_TILE_FINAL)/hbm_tile.gds,$(strip_gds_arguments))

$(ECO_STAMPS)/strip_gds.sha256: flow/common/gds.py $(STRIP_FINAL)/hbm_strip.def $(STRIP_TILE_LEF) \
  $(ECO_TILE_FINAL)/hbm_tile.gds $(STRIP_ASAP7)/KLayout/asap7.lyt $(strip_lefs) $(strip_cell_layouts) FORCE
	$(call input_stamp,$(filter-out FORCE,$^),$(STRIP_GDS_PYTHON) flow/common/gds.py $(eco_strip_gds_arguments),$(strip_gds_version))

$(ECO_BUILD)/hbm_strip/final/hbm_strip.gds: $(ECO_STAMPS)/strip_gds.sha256
	@mkdir -p $(@D)
	$(STRIP_GDS_PYTHON) flow/common/gds.py $(eco_strip_gds_arguments) --out $@ || { rm -f $@; exit 1; }

# The strip's layout of Release 1.1 is its released one, copied so that the
# frozen check has a start apart from it.
$(ECO_BUILD)/hbm_strip/final/hbm_strip.def: $(STRIP_FINAL)/hbm_strip.def
	@mkdir -p $(@D)
	cp $< $@

# sign-off of Release 1.1
# The strip's run follows the tile's whole run, whose verdict it takes.
.PHONY: signoff-tile-eco signoff-strip-eco release-tile-eco release-strip-eco own-checks-eco eco-tile-clock-report

signoff-tile-eco: eco-tile-gds eco-tile-views eco-synth-tile
	$(SIGNOFF) run signoff/hbm_tile_eco.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/hbm_tile_eco

signoff-strip-eco: eco-strip-gds strip-gds signoff-tile-eco
	$(SIGNOFF) run signoff/hbm_strip_eco.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/hbm_strip_eco

release-tile-eco:
	$(SIGNOFF) run signoff/hbm_tile_eco.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/release/hbm_tile_eco

release-strip-eco:
	$(SIGNOFF) run signoff/hbm_strip_eco.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/release/hbm_strip_eco

eco-tile-clock-report: $(ECO_TILE_FINAL)/hbm_tile.odb
	for clock in clk_core clk_phy; do \
	  CLOCK_NAME=$$clock CLOCK_DB=$(abspath $<) $(PNR) tests/clock_report.tcl > $(ECO_TILE_BUILD)/logs/clock_$$clock.log 2>&1; \
	  status=$$?; grep -h '^clock:' $(ECO_TILE_BUILD)/logs/clock_$$clock.log; \
	  [ $$status -eq 0 ] || { tail -n 5 $(ECO_TILE_BUILD)/logs/clock_$$clock.log; exit 1; }; \
	done

# The strip's GDS of Release 1.1 must equal that of 1.0 outside the tile.
.PHONY: eco-strip-unchanged
eco-strip-unchanged: $(STRIP_FINAL)/hbm_strip.gds $(ECO_BUILD)/hbm_strip/final/hbm_strip.gds
	cmp $(STRIP_FINAL)/hbm_strip.def $(ECO_BUILD)/hbm_strip/final/hbm_strip.def
	$(STRIP_GDS_PYTHON) tests/gds_outside_block.py $^ --top hbm_strip --block hbm_tile

# the project's own checks on the ECO build
own-checks-eco: $(ECO_SRC)/applied
	$(MAKE) eco-tile-clock-report strip-clock-report strip-clock-structure STRIP_SIGNOFF=$(BUILD)/signoff/hbm_strip_eco
	bash tests/fifo_jitter.sh
	$(MAKE) four-state FOUR_STATE_RTL="$(ECO_RTL_FILES)" FOUR_STATE_OUT=$(ECO_BUILD)/verify/four_state
	SOURCES=$(ECO_SRC) WORK=$(ECO_BUILD)/verify/depths bash tests/depth_sweep.sh
	$(MAKE) eco-tile-scan-shift eco-strip-scan-shift eco-strip-unchanged
	$(MAKE) eco-lane-timing
	python3 tests/vt_share.py $(ECO_TILE_FINAL)/hbm_tile.v
	python3 tests/vt_share.py $(STRIP_FINAL)/hbm_strip.v
	python3 tests/ir_per_tile.py --strip $(BUILD)/signoff/hbm_strip_eco/ir --tile $(BUILD)/signoff/hbm_tile_eco/ir \
	  --work $(ECO_BUILD)/ir_per_tile
	$(MAKE) flat-timing FLAT_OUT=$(ECO_BUILD)/flat FLAT_STRIP_RUN=$(BUILD)/signoff/hbm_strip_eco \
	  FLAT_TILE_RUN=$(BUILD)/signoff/hbm_tile_eco
