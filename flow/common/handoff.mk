HANDOFF ?= $(BUILD)/handoff
STRIP_ROUTED_VIEWS ?= $(STRIP_BUILD)/views_routed
HANDOFF_TILE_SIGNOFF ?= $(TILE_SIGNOFF)
HANDOFF_STRIP_SIGNOFF ?= $(STRIP_SIGNOFF)
HANDOFF_CHECK ?= $(BUILD)/verify/check_views
HANDOFF_WORKLOAD ?= $(BUILD)/verify/workload
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
VIEW_TOLERANCE_PS ?= 2
# input transition in ps and output load in fF of each comparison, the first at the SDC's load
VIEW_CHECK_POINTS ?= 0,3 40,11.52 80,46.08

# sign-off's extraction of each corner
extraction_slow = SS
extraction_typical = TT
extraction_fast = FF

.PHONY: handoff handoff-check strip-routed-views

handoff: $(HANDOFF)/manifest.json

# strip views
strip-routed-views: $(STRIP_ROUTED_VIEWS)/hbm_strip.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(STRIP_ROUTED_VIEWS)/hbm_strip_$(corner).lib)

# run VIEW: the view's log is kept, and its tail is shown if it fails
define strip_view_stage
	@mkdir -p $(STRIP_BUILD)/logs $(@D)
	$(strip_environment) STRIP_VIEW=$(1) STRIP_VIEW_DIR=$(abspath $(STRIP_ROUTED_VIEWS)) \
	  $(PNR) $(STRIP_FLOW)/8_views.tcl > $(STRIP_BUILD)/logs/8_views_$(1).log 2>&1 \
	  || { tail -n 20 $(STRIP_BUILD)/logs/8_views_$(1).log; rm -f $@; exit 1; }
	@grep -h '^stage ' $(STRIP_BUILD)/logs/8_views_$(1).log
endef

$(STRIP_ROUTED_VIEWS)/hbm_strip.lef: $(STRIP_FLOW)/8_views.tcl $(strip_common) $(STRIP_FINAL)/hbm_strip.odb
	$(call strip_view_stage,lef)

$(STRIP_ROUTED_VIEWS)/hbm_strip.spef: $(STRIP_FLOW)/8_views.tcl $(strip_common) $(STRIP_FINAL)/hbm_strip.odb
	$(call strip_view_stage,spef)

$(STRIP_ROUTED_VIEWS)/hbm_strip_%.lib: $(STRIP_FLOW)/8_views.tcl $(strip_common) $(STRIP_SDC) \
  $(STRIP_ROUTED_VIEWS)/hbm_strip.spef $(STRIP_TILE_VIEWS)/hbm_tile_%.lib
	$(call strip_view_stage,$*)

# copies LEVEL,FINAL,VIEWS: layout, netlist and views of a level
define handoff_copies
$(HANDOFF)/$(1)/$(1).gds: $(2)/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(2)/$(1).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(3)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(3)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# parasitics LEVEL,CORNER,SIGNOFF
define handoff_parasitics
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(3)/parasitics/$(extraction_$(2)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_copies,hbm_tile,$(TILE_FINAL),$(TILE_ROUTED_VIEWS)))
$(eval $(call handoff_copies,hbm_strip,$(STRIP_FINAL),$(STRIP_ROUTED_VIEWS)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_parasitics,hbm_tile,$(corner),$(HANDOFF_TILE_SIGNOFF))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_parasitics,hbm_strip,$(corner),$(HANDOFF_STRIP_SIGNOFF))))

# mode constraints
# Each mode's SDC is written by the router from the final layout, so that the
# port budgets name their reference registers and the file reads on its own.
mode_source = constraints/$(1)$(if $(filter shift,$(2)),_shift).sdc

# mode LEVEL,MODE,DATABASE,PARASITICS,LOGS,SETTINGS
define mode_constraints
$(HANDOFF)/$(1)/$(1)_$(2).sdc: flow/common/mode_sdc.tcl constraints/$(1).sdc $(call mode_source,$(1),$(2)) $(3) $(4)
	@mkdir -p $$(@D) $(5)
	$(6) MODE_NAME=$(2) MODE_DB=$(abspath $(3)) MODE_SPEF=$(abspath $(4)) \
	  MODE_SDC=$(call mode_source,$(1),$(2)) MODE_OUT=$$(abspath $$@) \
	  $(PNR) $$< > $(5)/mode_$(2).log 2>&1 || { tail -n 20 $(5)/mode_$(2).log; rm -f $$@; exit 1; }
endef

strip_mode_macros = MODE_MACRO_SLOW=$(abspath $(STRIP_TILE_LIB_SLOW)) MODE_MACRO_FAST=$(abspath $(STRIP_TILE_LIB_FAST))

$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_constraints,hbm_tile,$(mode),$(TILE_FINAL)/hbm_tile.odb,$(TILE_FINAL)/hbm_tile.spef,$(BUILD)/verify/handoff_logs,)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_constraints,hbm_strip,$(mode),$(STRIP_FINAL)/hbm_strip.odb,$(STRIP_ROUTED_VIEWS)/hbm_strip.spef,$(BUILD)/verify/handoff_logs,$(strip_mode_macros))))

# peak-load activity
# The bench's workload runs on both final netlists, and the run must pass.
$(HANDOFF)/hbm_strip/hbm_strip_workload.saif: tests/workload_sources.py tests/scan_shift.py designs/hbm_strip.json \
  $(STRIP_FINAL)/hbm_strip.v $(TILE_FINAL)/hbm_tile.v
	@mkdir -p $(@D)
	python3 tests/workload_sources.py --design designs/hbm_strip.json --work $(HANDOFF_WORKLOAD) \
	  --netlist $(STRIP_FINAL)/hbm_strip.v --netlist $(TILE_FINAL)/hbm_tile.v
	$(call workload_activity,$(HANDOFF_WORKLOAD),$@)

# drop at each tile instance, from both sign-off runs
$(HANDOFF)/hbm_strip/hbm_strip_ir.txt: tests/ir_per_tile.py tests/ir_per_tile.tcl tests/ir_tile_grid.tcl \
  signoff/hbm_strip.common.toml $(HANDOFF_STRIP_SIGNOFF)/ir/VDD.voltage.csv $(HANDOFF_STRIP_SIGNOFF)/ir/VSS.voltage.csv \
  $(HANDOFF_TILE_SIGNOFF)/ir/VDD.voltage.csv $(HANDOFF_TILE_SIGNOFF)/ir/VSS.voltage.csv $(HANDOFF_TILE_SIGNOFF)/report.json \
  $(foreach run,$(HANDOFF_STRIP_SIGNOFF) $(HANDOFF_TILE_SIGNOFF),$(run)/layout/final.odb $(run)/power/instances.tsv)
	@mkdir -p $(@D)
	python3 tests/ir_per_tile.py --strip $(HANDOFF_STRIP_SIGNOFF)/ir --tile $(HANDOFF_TILE_SIGNOFF)/ir \
	  --work $(BUILD)/verify/ir_per_tile > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@tail -n 1 $@

handoff_level_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_FILES = $(call handoff_level_files,hbm_tile) $(call handoff_level_files,hbm_strip) \
  $(HANDOFF)/hbm_strip/hbm_strip_workload.saif $(HANDOFF)/hbm_strip/hbm_strip_ir.txt

# abstract and timing views of the strip against its layout
# Every arc is timed with the parasitics that the views were written from.
# The reset pins are left out, because their paths to the first synchronizer
# stage are bounded without clock latency, which a view's arc cannot hold.
handoff-check: $(HANDOFF_CHECK)/report.txt

$(HANDOFF_CHECK)/report.txt: tests/check_views.py tests/check_views.tcl $(STRIP_FINAL)/hbm_strip.def \
  $(STRIP_FINAL)/hbm_strip.odb $(STRIP_SDC) $(STRIP_ROUTED_VIEWS)/hbm_strip.spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(STRIP_TILE_VIEWS)/hbm_tile_$(corner).lib) \
  $(HANDOFF)/hbm_strip/hbm_strip.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/hbm_strip/hbm_strip_$(corner).lib)
	@mkdir -p $(@D)
	$(strip_environment) python3 tests/check_views.py --router "$(PNR)" --work $(@D) \
	  --def $(STRIP_FINAL)/hbm_strip.def --lef $(HANDOFF)/hbm_strip/hbm_strip.lef --skip 'rst_*' \
	  $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF)/hbm_strip/hbm_strip_$(corner).lib \
	    --spef $(corner)=$(STRIP_ROUTED_VIEWS)/hbm_strip.spef) \
	  $(addprefix --point ,$(VIEW_CHECK_POINTS)) --tolerance $(VIEW_TOLERANCE_PS) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@tail -n 1 $@

# The manifest is written afresh on every call, because the commit and the
# state of the tree are part of it.
$(HANDOFF)/manifest.json: flow/common/handoff_manifest.py $(HANDOFF_FILES) $(HANDOFF_CHECK)/report.txt FORCE
	python3 flow/common/handoff_manifest.py --folder $(HANDOFF) --build $(BUILD) --out $@ \
	  --run hbm_tile=$(HANDOFF_TILE_SIGNOFF) --run hbm_strip=$(HANDOFF_STRIP_SIGNOFF)
