SHELL := /bin/bash
.DEFAULT_GOAL := check

include tools/tools.mk
include flow/hbm_tile/stages.mk
include flow/hbm_tile/backend.mk
include flow/hbm_strip/stages.mk
include flow/hbm_strip/backend.mk
include flow/common/handoff.mk
include flow/common/pictures.mk

SIGNOFF = signoff
CHECK_OUT = $(BUILD)/check

.PHONY: check bench bench-tile bench-strip early-tile early-strip depth-sweep signoff

# the test command of the README, run by CI on every landing
check:
	python3 tests/run_checks.py

bench: bench-tile bench-strip

bench-tile:
	$(SIGNOFF) run signoff/hbm_tile.toml --only lock,design,bench --out $(CHECK_OUT)/bench_tile

bench-strip:
	$(SIGNOFF) run signoff/hbm_strip.toml --only lock,design,bench --out $(CHECK_OUT)/bench_strip

early-tile: tile-place
	$(SIGNOFF) run signoff/hbm_tile.toml --early $(TILE_PLACED_DEF) --out $(CHECK_OUT)/early_tile

early-strip: strip-place
	$(SIGNOFF) run signoff/hbm_strip.toml --early $(STRIP_PLACED_DEF) --out $(CHECK_OUT)/early_strip

depth-sweep:
	bash tests/depth_sweep.sh

# every level from a clean checkout, then the whole sign-off and the project's own checks
SIGNOFF_JOBS ?= 4

# With make -j 2 the tile's run starts as soon as the tile is built, while
# the strip is still being laid out. The strip's run must follow the tile's
# whole run, because it takes the tile's power and verdict from its report.
.PHONY: signoff-tile signoff-strip release release-tile release-strip own-checks
signoff-tile: tile-gds tile-routed-views
	$(SIGNOFF) run signoff/hbm_tile.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/hbm_tile

signoff-strip: strip-gds signoff-tile
	$(SIGNOFF) run signoff/hbm_strip.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/hbm_strip

# the strip's run whose IR figures the drop at each tile instance starts from
STRIP_IR_RUN ?= $(BUILD)/signoff/hbm_strip

# the release bars compare the figures with the committed record: run after make signoff
release: release-tile release-strip

release-tile:
	$(SIGNOFF) run signoff/hbm_tile.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/release/hbm_tile

release-strip:
	$(SIGNOFF) run signoff/hbm_strip.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/release/hbm_strip

signoff: signoff-tile signoff-strip
	$(MAKE) own-checks

# the project's own checks on the signed-off build
# A check that fails stops the run. The two listed misses of the README's Open points, the
# FIFO's one-slot slip and the strip's 26,248 placed cells against a bar of 20,000, print
# KNOWN MISS with their figure and pass. A listed miss that is met fails, as does a strip
# count above the listed figure.
STRIP_CELLS_LISTED = 26248

own-checks:
	$(MAKE) tile-clock-report strip-clock-report strip-clock-structure
	bash tests/fifo_jitter.sh
	bash tests/four_state.sh
	bash tests/depth_sweep.sh
	$(MAKE) tile-scan-shift strip-scan-shift
	$(MAKE) lane-timing-check
	python3 tests/vt_share.py $(TILE_FINAL)/hbm_tile.v
	python3 tests/vt_share.py $(STRIP_FINAL)/hbm_strip.v
	python3 tests/layout_counts.py $(TILE_FINAL)/hbm_tile.v --hold-max 3843
	python3 tests/ir_per_tile.py --strip $(STRIP_IR_RUN)/ir --tile $(BUILD)/signoff/hbm_tile/ir
	$(MAKE) flat-timing
	python3 tests/layout_counts.py $(STRIP_FINAL)/hbm_strip.v --cells-max 20000 --cells-listed $(STRIP_CELLS_LISTED)
	@echo "OWN CHECKS PASS: every own check passed but the listed misses, each printed as KNOWN MISS with its figure"

# scan shift, with every TSV write lane low in each shift cycle
# The strip runs chains 0 to 3 through every tile instance's netlist, chains 4 and 5 in the top.
# The patterns are quoted so that the shell does not take the brackets as a file glob.
SCAN_JOBS ?= 4
TILE_CHAINS = $(TILE_BUILD)/place/scan_chains.txt
tile_write_lanes = 'tsv_pc0_wr_lane[*]' 'tsv_pc1_wr_lane[*]'
strip_write_lanes = 'tsv_ch?_pc0_wr_lane[*]' 'tsv_ch?_pc1_wr_lane[*]'

.PHONY: tile-scan-shift strip-scan-shift
tile-scan-shift:
	python3 tests/scan_shift.py $(TILE_FINAL)/hbm_tile.v hbm_tile $(TILE_CHAINS) \
	  --low-in-shift $(tile_write_lanes) --work $(BUILD)/verify/scan_tile

strip-scan-shift:
	python3 tests/scan_shift.py $(STRIP_FINAL)/hbm_strip.v hbm_strip $(STRIP_BUILD)/place/scan_chains.txt \
	  --macro hbm_tile=$(TILE_FINAL)/hbm_tile.v,$(TILE_CHAINS) \
	  --load --jobs $(SCAN_JOBS) --work $(BUILD)/verify/scan_strip --low-in-shift $(strip_write_lanes)

# delay-annotated simulation of the routed tile's write lanes, SS and FF
# LANE_FAULT=shift_gate or hold_gate ties off lane gates in a copy of the netlist, and must fail.
# No prerequisite here, since the thread count below would pass to the stages that build it.
.PHONY: lane-timing-check
lane-timing-check: PNR_THREADS = 2
lane-timing-check:
	BUILD=$(BUILD) LANE_TIMING_PNR="$(PNR)" LANE_TIMING_PNR_VERSION="$$($(PNR_VERSION))" \
	  bash tests/lane_timing.sh $(if $(LANE_FAULT),--fault $(LANE_FAULT))

# flat timing: every tile instance's netlist and parasitics under the strip's
FLAT_OUT ?= $(BUILD)/flat
FLAT_STRIP_RUN ?= $(BUILD)/signoff/hbm_strip
FLAT_TILE_RUN ?= $(BUILD)/signoff/hbm_tile

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_STRIP=$(abspath $(FLAT_STRIP_RUN)) FLAT_TILE=$(abspath $(FLAT_TILE_RUN)) \
	    sta -no_init -no_splash -threads 4 -exit tests/flat_timing.tcl > $(FLAT_OUT)/$$corner.log 2>&1; \
	  status=$$?; grep -h '^flat\|^FLAT' $(FLAT_OUT)/$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done

# pictures of the README, made from a level's final layout
PICTURE_WIDTH = 360

picture_version = $(PICTURE_VERSION); convert -version

# level_picture NAME,DEF
define level_picture
$(BUILD)/pictures/$(1).sha256: flow/common/picture.tcl flow/common/platform.tcl $(2) $(tile_lefs) FORCE
	$$(call input_stamp,$$(filter-out FORCE,$$^),$(PICTURE) width $(PICTURE_WIDTH),$(picture_version))

doc/images/$(1)_routed.png: $(BUILD)/pictures/$(1).sha256
	@mkdir -p $(BUILD)/pictures doc/images
	PICTURE_DEF=$$(abspath $(2)) PICTURE_FILE=$$(abspath $(BUILD)/pictures/$(1).png) \
	  $(PICTURE) flow/common/picture.tcl > $(BUILD)/pictures/$(1).log 2>&1
	convert $(BUILD)/pictures/$(1).png -resize $(PICTURE_WIDTH)x -colors 64 PNG8:$$@
endef

$(eval $(call level_picture,hbm_tile,$(TILE_FINAL)/hbm_tile.def))

$(BUILD)/pictures/hbm_strip.sha256: flow/hbm_strip/picture.tcl $(strip_common) $(BUILD)/hbm_strip/final/hbm_strip.def \
  $(STRIP_TILE_LEF) $(strip_lefs) FORCE
	$(call input_stamp,$(filter-out FORCE,$^),$(strip_environment) $(PICTURE) width 720,$(picture_version))

doc/images/hbm_strip_routed.png: $(BUILD)/pictures/hbm_strip.sha256
	@mkdir -p $(BUILD)/pictures doc/images
	$(strip_environment) PICTURE_DEF=$(abspath $(BUILD)/hbm_strip/final/hbm_strip.def) \
	  PICTURE_PNG=$(abspath $(BUILD)/pictures/hbm_strip.png) $(PICTURE) flow/hbm_strip/picture.tcl \
	  > $(BUILD)/pictures/hbm_strip.log 2>&1
	convert $(BUILD)/pictures/hbm_strip.png -resize 720x -colors 64 PNG8:$@

.PHONY: pictures
pictures: doc/images/hbm_tile_routed.png doc/images/hbm_strip_routed.png
