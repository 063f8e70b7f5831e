SCAN_JOBS ?= 4

ECO_TILE_NETLIST = $(BUILD)/eco/hbm_tile/final/hbm_tile.v
ECO_TILE_CHAINS = $(BUILD)/hbm_tile/place/scan_chains.txt

# The patterns are quoted so that the shell does not take the brackets as a file glob.
eco_tile_lanes = 'tsv_pc0_wr_lane[*]' 'tsv_pc1_wr_lane[*]'
eco_strip_lanes = 'tsv_ch?_pc0_wr_lane[*]' 'tsv_ch?_pc1_wr_lane[*]'

.PHONY: eco-tile-scan-shift eco-strip-scan-shift

# scan shift of the ECO tile, with the write lanes held low
eco-tile-scan-shift:
	python3 tests/scan_shift.py $(ECO_TILE_NETLIST) hbm_tile $(ECO_TILE_CHAINS) \
	  --low-in-shift $(eco_tile_lanes) --work $(BUILD)/verify/eco_scan_tile

# the same through every tile instance of the strip
eco-strip-scan-shift:
	python3 tests/scan_shift.py $(BUILD)/hbm_strip/final/hbm_strip.v hbm_strip $(BUILD)/hbm_strip/place/scan_chains.txt \
	  --macro hbm_tile=$(ECO_TILE_NETLIST),$(ECO_TILE_CHAINS) \
	  --load --jobs $(SCAN_JOBS) --work $(BUILD)/verify/eco_scan_strip --low-in-shift $(eco_strip_lanes)

# delay-annotated simulation of the ECO tile's write lanes, SS and FF
.PHONY: eco-lane-timing
# LANE_FAULT=shift_gate or hold_gate bypasses ECO gates in a copy of the netlist, and must fail
# No prerequisite here, since the thread count below would pass to the stages that build it.
eco-lane-timing: PNR_THREADS = 2
eco-lane-timing:
	LANE_TIMING_PNR="$(PNR)" LANE_TIMING_PNR_VERSION="$$($(PNR_VERSION))" \
	  bash tests/lane_timing.sh $(if $(LANE_FAULT),--fault $(LANE_FAULT))
