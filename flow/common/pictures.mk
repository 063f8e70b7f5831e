# UNIT_BUILD may name a signed-off copy of the build
UNIT_BUILD ?= $(BUILD)
UNIT_WORK ?= $(BUILD)/pictures
UNIT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
UNIT_PICTURE = flow/common/unit_picture.py
UNIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
UNIT_TILE_LEF ?= $(UNIT_BUILD)/hbm_tile/views_routed/hbm_tile.lef
unit_lefs = $(UNIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(UNIT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: unit-pictures
unit-pictures: doc/images/hbm_tile_units.png doc/images/hbm_strip_units.png

doc/images/hbm_tile_units.png: $(UNIT_PICTURE) $(UNIT_BUILD)/hbm_tile/final/hbm_tile.def
	@mkdir -p $(UNIT_WORK) doc/images
	$(UNIT_PYTHON) $(UNIT_PICTURE) --level tile --width 900 --def $(UNIT_BUILD)/hbm_tile/final/hbm_tile.def \
	  $(addprefix --lef ,$(unit_lefs)) --counts $(UNIT_WORK)/hbm_tile_units.txt \
	  $(UNIT_WORK)/hbm_tile_units.png
	convert $(UNIT_WORK)/hbm_tile_units.png -colors 64 -strip PNG8:$@

doc/images/hbm_strip_units.png: $(UNIT_PICTURE) $(UNIT_BUILD)/hbm_strip/final/hbm_strip.def $(UNIT_TILE_LEF)
	@mkdir -p $(UNIT_WORK) doc/images
	$(UNIT_PYTHON) $(UNIT_PICTURE) --level strip --width 1200 --def $(UNIT_BUILD)/hbm_strip/final/hbm_strip.def \
	  $(addprefix --lef ,$(unit_lefs) $(UNIT_TILE_LEF)) --counts $(UNIT_WORK)/hbm_strip_units.txt \
	  $(UNIT_WORK)/hbm_strip_units.png
	convert $(UNIT_WORK)/hbm_strip_units.png -colors 64 -strip PNG8:$@
