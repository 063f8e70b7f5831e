# tools
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
EQUIV_THREADS ?= 4
SYNTH = gatesyn
PNR = laypnr -exit -threads $(PNR_THREADS)
PNR_VERSION = laypnr --version
SIM = poppy sim
EQUIV = eqcheck

# sources
BUILD ?= build
RTL_PACKAGE ?= rtl/hbm_pkg.sv
RTL_UNITS = $(filter-out rtl/hbm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES = $(RTL_PACKAGE) $(RTL_UNITS)

# cell libraries
# Synthesis maps to RVT alone. Flops without a scan twin, scan flops, latches and flops with
# asynchronous controls are barred, because layout swaps every flop for a scan flop.
SYNTH_VT ?= RVT
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBERTY = $(foreach vt,$(SYNTH_VT), \
  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL*

# synthesis results
TILE_SYNTH = $(BUILD)/hbm_tile/synth
STRIP_SYNTH = $(BUILD)/hbm_strip/synth
TILE_NETLIST = $(TILE_SYNTH)/hbm_tile.v
STRIP_NETLIST = $(STRIP_SYNTH)/hbm_strip.v
SYNTH_TRIALS = $(BUILD)/synth

# A stage reruns when the content of its inputs changes. Its stamp holds their hashes with the
# tool's version and the settings, and is rewritten only when that text changes.
# input_stamp FILES,SETTINGS,VERSION: the version command is synthesis's unless given
# The text goes to a file of the shell's own first, because checks that run side by side
# call make on one build and test the same stamps.
define input_stamp
	@mkdir -p $(@D)
	@{ $(or $(3),$(SYNTH) --version); echo '$(2)'; sha256sum $(1); } > $@.$$$$ || { rm -f $@.$$$$; exit 1; }; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

synth_inputs = $(1) $(2) $(SYNTH_LIBERTY) tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl
synth_settings = vt $(SYNTH_VT) dont_use $(SYNTH_DONT_USE) blackbox $(1)

# synthesize TOP,FOLDER,SDC,BLACKBOXES,RTL
define synthesize
	rm -rf $(2)/stages
	$(SYNTH) --run-record $(2)/run.json tools/synth.tcl top $(1) out $(2) sdc $(3) blackbox '$(4)' \
	  threads $(SYNTH_THREADS) rtl '$(5)' liberty '$(SYNTH_LIBERTY)' dont_use '$(SYNTH_DONT_USE)' \
	  > $(2)/synth.log 2>&1 || { tail -n 20 $(2)/synth.log; rm -f $(2)/$(1).v; exit 1; }
	@if grep -q 'SDC-002' $(2)/synth.log; then grep 'SDC-002' $(2)/synth.log; rm -f $(2)/$(1).v; exit 1; fi
	@grep -h '\[FLOW-040\]' $(2)/synth.log
endef

.PHONY: synth-tile synth-strip synth-depths FORCE
FORCE:

synth-tile: $(TILE_NETLIST)
synth-strip: $(STRIP_NETLIST)

$(TILE_SYNTH)/inputs.sha256: FORCE
	$(call input_stamp,$(call synth_inputs,$(RTL_FILES),constraints/hbm_tile.sdc),$(call synth_settings,))

$(TILE_NETLIST): $(TILE_SYNTH)/inputs.sha256
	$(call synthesize,hbm_tile,$(TILE_SYNTH),constraints/hbm_tile.sdc,,$(RTL_FILES))

$(STRIP_SYNTH)/inputs.sha256: FORCE
	$(call input_stamp,$(call synth_inputs,$(RTL_FILES),constraints/hbm_strip.sdc),$(call synth_settings,hbm_tile))

$(STRIP_NETLIST): $(STRIP_SYNTH)/inputs.sha256
	$(call synthesize,hbm_strip,$(STRIP_SYNTH),constraints/hbm_strip.sdc,hbm_tile,$(RTL_FILES))

# FIFO depth trials
# Each trial synthesizes the tile with a copy of the package in which only FIFO_DEPTH differs.
SYNTH_DEPTHS = 3 4 5 6
.PRECIOUS: $(SYNTH_TRIALS)/depth_%/hbm_pkg.sv $(SYNTH_TRIALS)/depth_%/inputs.sha256

synth-depths: $(foreach depth,$(SYNTH_DEPTHS),$(SYNTH_TRIALS)/depth_$(depth)/hbm_tile.v)
	@for depth in $(SYNTH_DEPTHS); do \
	  printf 'depth %s: ' $$depth; grep -h '\[FLOW-040\]' $(SYNTH_TRIALS)/depth_$$depth/synth.log; \
	done

$(SYNTH_TRIALS)/depth_%/hbm_pkg.sv: rtl/hbm_pkg.sv
	@mkdir -p $(@D)
	sed -e 's/FIFO_DEPTH = [0-9]*;/FIFO_DEPTH = $*;/' $< > $@
	grep -q 'FIFO_DEPTH = $*;' $@

$(SYNTH_TRIALS)/depth_%/inputs.sha256: $(SYNTH_TRIALS)/depth_%/hbm_pkg.sv FORCE
	$(call input_stamp,$(call synth_inputs,$(<) $(RTL_UNITS),constraints/hbm_tile.sdc),$(call synth_settings,))

$(SYNTH_TRIALS)/depth_%/hbm_tile.v: $(SYNTH_TRIALS)/depth_%/inputs.sha256
	$(call synthesize,hbm_tile,$(@D),constraints/hbm_tile.sdc,,$(@D)/hbm_pkg.sv $(RTL_UNITS))

# equivalence
# The netlist is proved against the RTL with scan_en held at 0. scan_out is taken off the
# reference and off a copy of the netlist, because the RTL ties it low while stitched chains
# drive it from their last flop.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one folder below. Only exit code 0 passes.
EQUIV_BUDGET_S ?= 3600
EQUIV_TILE_NETLIST ?= $(TILE_NETLIST)
EQUIV_STRIP_NETLIST ?= $(STRIP_NETLIST)

# Layout repair adds LVT and SLVT cells, so the netlist side reads every flavour.
EQUIV_VT ?= RVT LVT SLVT
EQUIV_LIBERTY = $(foreach vt,$(EQUIV_VT), \
  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
equiv_liberty = [$(shell echo $(EQUIV_LIBERTY) | sed 's/ /, /g')]

# equivalence TOP,NETLIST,STAGES,FOLDER,BLACKBOXES
define equivalence
	rm -rf $(4) && mkdir -p $(4)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBERTY)) $(addprefix --blackbox ,$(5)) \
	  --remove-port scan_out --findings $(4)/in/ref.findings -o $(4)/in/ref.v $(RTL_FILES) > $(4)/ref.log 2>&1
	python3 tools/remove_ports.py $(1) scan_out < $(2) > $(4)/in/net.v
	cp -r $(3) $(4)/in/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIBERTY@|$(equiv_liberty)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' tools/eqcheck.yaml > $(4)/job.yaml
	cd "$$(readlink -f $(4))" && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -n 5 eqcheck.out; echo "eqcheck exit $$status"; exit $$status; }
endef

.PHONY: equiv-tile equiv-strip

equiv-tile: $(EQUIV_TILE_NETLIST) $(TILE_NETLIST)
	$(call equivalence,hbm_tile,$(EQUIV_TILE_NETLIST),$(TILE_SYNTH)/stages,$(BUILD)/hbm_tile/equiv,)

equiv-strip: $(EQUIV_STRIP_NETLIST) $(STRIP_NETLIST)
	$(call equivalence,hbm_strip,$(EQUIV_STRIP_NETLIST),$(STRIP_SYNTH)/stages,$(BUILD)/hbm_strip/equiv,hbm_tile)

# four-state check
# The clock gate is the kit's own cell model, read where the platform keeps it.
FOUR_STATE_RTL ?= $(RTL_FILES)
FOUR_STATE_OUT ?= $(BUILD)/verify/four_state
FOUR_STATE_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: four-state

four-state:
	@mkdir -p $(FOUR_STATE_OUT)
	@test -f $(FOUR_STATE_CELLS) || { echo "FOUR STATE FAIL: no cell models at $(FOUR_STATE_CELLS)"; exit 1; }
	$(SIM) -nospecify --seed 1 --top four_state_tb $(FOUR_STATE_CELLS) $(FOUR_STATE_RTL) tests/four_state_tb.sv \
	  > $(FOUR_STATE_OUT)/sim.log 2>&1; status=$$?; \
	  grep -h 'UNKNOWN\|NONZERO\|FOUR STATE' $(FOUR_STATE_OUT)/sim.log; \
	  grep -q 'FOUR STATE PASS' $(FOUR_STATE_OUT)/sim.log && exit $$status; exit 1

# AXI4-Lite reset check
# The slave's readies after rst_cfg_n, with the top's synchronizer and divider in front of it.
AXIL_RESET_RTL ?= $(addprefix rtl/,hbm_pkg.sv sync_bit.sv reset_sync.sv clock_gate.sv cfg_clock_divider.sv axil_slave.sv)
AXIL_RESET_OUT ?= $(BUILD)/verify/axil_reset

.PHONY: axil-reset

axil-reset:
	@mkdir -p $(AXIL_RESET_OUT)
	@test -f $(FOUR_STATE_CELLS) || { echo "AXI RESET FAIL: no cell models at $(FOUR_STATE_CELLS)"; exit 1; }
	$(SIM) -nospecify --seed 1 --top axil_reset_tb $(FOUR_STATE_CELLS) $(AXIL_RESET_RTL) tests/axil_reset_tb.sv \
	  > $(AXIL_RESET_OUT)/sim.log 2>&1; status=$$?; \
	  grep -h 'ERROR\|AXI RESET\|readies' $(AXIL_RESET_OUT)/sim.log | head -n 20; \
	  ! grep -q 'ERROR' $(AXIL_RESET_OUT)/sim.log && grep -q 'AXI RESET PASS' $(AXIL_RESET_OUT)/sim.log && exit $$status; exit 1

# activity of a gate-level bench run
SIM_THREADS ?= 4

# workload_activity FOLDER,SAIF: the folder holds sources.f, top, scope, plusargs and timescale.
# Cell timing is off, and the run must end with the bench's pass line.
define workload_activity
	$(SIM) -nospecify --seed 1 --threads $(SIM_THREADS) --timescale $$(cat $(1)/timescale) --top $$(cat $(1)/top) \
	  -f $(1)/sources.f $$(cat $(1)/plusargs) --activity $(2) --activity-scope $$(cat $(1)/scope) \
	  > $(1)/sim.log 2>&1 || { tail -n 20 $(1)/sim.log; rm -f $(2); exit 1; }
	@grep -q 'BENCH PASS' $(1)/sim.log || { tail -n 20 $(1)/sim.log; rm -f $(2); exit 1; }
	@grep -h '^FIGURE\|^BENCH' $(1)/sim.log
endef

# software order check
# The folder holds a patched copy of rtl/ and tb/. The clock gate is the kit's cell model, as for
# the four-state check, and the run must end with the bench's pass line.
SOFTWARE_ORDER_SRC ?= $(BUILD)/verify/software_order
SOFTWARE_ORDER_PLUSARGS ?= +test=map_open
SOFTWARE_ORDER_LOG ?= $(SOFTWARE_ORDER_SRC)/sim.log
software_order_rtl = $(SOFTWARE_ORDER_SRC)/rtl/hbm_pkg.sv \
  $(filter-out %/hbm_pkg.sv,$(sort $(wildcard $(SOFTWARE_ORDER_SRC)/rtl/*.sv)))
software_order_bench = $(addprefix $(SOFTWARE_ORDER_SRC)/tb/,hbm_ref_pkg.sv hbm_bench_pkg.sv axil_master.sv hbm_strip_tb.sv)

.PHONY: software-order-sim

software-order-sim:
	@test -f $(FOUR_STATE_CELLS) || { echo "SOFTWARE ORDER FAIL: no cell models at $(FOUR_STATE_CELLS)"; exit 1; }
	$(SIM) -nospecify --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
	  --top hbm_strip_tb $(FOUR_STATE_CELLS) $(software_order_rtl) $(software_order_bench) $(SOFTWARE_ORDER_PLUSARGS) \
	  > $(SOFTWARE_ORDER_LOG) 2>&1; status=$$?; \
	  grep -h '^BENCH' $(SOFTWARE_ORDER_LOG); \
	  grep -qx 'BENCH PASS' $(SOFTWARE_ORDER_LOG) && exit $$status; exit 1

# lane timing
# The routed tile runs with the delays of one corner, the slow corner at its late and the fast
# corner at its early values, and a timing check that fails reports without making X. The
# kit's models keep 10 ps precision, which would round every delay, so all run at 1 ps.
# The SDF must name every instance with pins and the tile itself. The wires from the port
# buffers to the output ports end outside the tile's scope and stay unapplied; they are below
# 1 ps. Every other entry must be applied.
LANE_TIMING_CORNER ?= slow
LANE_TIMING_OUT ?= $(BUILD)/verify/lane_timing/$(LANE_TIMING_CORNER)
LANE_TIMING_NETLIST ?= $(BUILD)/hbm_tile/final/hbm_tile.v
LANE_TIMING_SDF ?= $(BUILD)/verify/lane_timing/hbm_tile_$(LANE_TIMING_CORNER).sdf
LANE_TIMING_CELLS ?= $(BUILD)/verify/lane_timing/cells.v
LANE_TIMING_SEED ?= 1
LANE_TIMING_ARGS ?=
LANE_TIMING_THREADS ?= 2
LANE_TIMING_BUDGET_S ?= 1800
lane_timing_delays = $(if $(filter fast,$(LANE_TIMING_CORNER)),min,max)

.PHONY: lane-timing

lane-timing:
	@mkdir -p $(LANE_TIMING_OUT)
	@for file in $(LANE_TIMING_CELLS) $(LANE_TIMING_NETLIST) $(LANE_TIMING_SDF); do \
	  test -s $$file || { echo "LANES HELD FAIL: no $$file"; exit 1; }; \
	done
	@timeout $(LANE_TIMING_BUDGET_S) $(SIM) --seed $(LANE_TIMING_SEED) --threads $(LANE_TIMING_THREADS) \
	  --build-threads $(LANE_TIMING_THREADS) --timescale-override 1ns/1ps +no_notifier \
	  -tchk_report $(LANE_TIMING_OUT)/checks.tsv -sdf $(lane_timing_delays):lane_timing_tb.dut=$(LANE_TIMING_SDF) \
	  --top lane_timing_tb $(LANE_TIMING_CELLS) $(LANE_TIMING_NETLIST) tests/lane_timing/lane_timing_tb.sv \
	  $(LANE_TIMING_ARGS) > $(LANE_TIMING_OUT)/sim.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "LANES HELD FAIL: no end within $(LANE_TIMING_BUDGET_S) s"; exit 1; fi; \
	  line=$$(grep -m1 '^\[sdf\]' $(LANE_TIMING_OUT)/sim.log); \
	  first=$$(echo "$$line" | sed -nE 's/.*cells ([0-9]+)\/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\); IOPATH ([0-9]+) \(([0-9]+) applied\); INTERCONNECT\/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\).*/\1 \2 \3 \4 \5 \6 \7 \8 \9/p'); \
	  second=$$(echo "$$line" | sed -nE 's/.*TIMINGCHECK ([0-9]+) \(([0-9]+) applied\).*skipped constructs ([0-9]+); parse errors ([0-9]+).*/\1 \2 \3 \4/p'); \
	  ports=$$(grep -cE '^ *\(INTERCONNECT [^ ]+ [A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])? \(' $(LANE_TIMING_SDF)); \
	  cells=$$(grep -cE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ .*\(\.' $(LANE_TIMING_NETLIST)); \
	  set -- $$first $$second; \
	  if [ $$# -ne 13 ]; then tail -n 20 $(LANE_TIMING_OUT)/sim.log; echo "LANES HELD FAIL: no SDF annotation report"; exit 1; fi; \
	  echo "sdf: $$1 of $$2 cells ($$cells instances with pins), $$6 of $$5 paths, $$8 of $$7 wires ($$ports to output ports), $${11} of $${10} checks"; \
	  if [ $$1 -ne $$2 ] || [ $$2 -ne $$((cells + 1)) ] || [ $$3 -ne 0 ] || [ $$4 -ne 0 ] || [ $$5 -ne $$6 ] || [ $$9 -ne 0 ] || \
	     [ $$8 -ne $$(($$7 - ports)) ] || [ $${10} -ne $${11} ] || [ $${12} -ne 0 ] || [ $${13} -ne 0 ]; then \
	    echo "$$line"; echo "LANES HELD FAIL: the SDF is not wholly applied"; exit 1; \
	  fi; \
	  grep -h '^\[tchk\]\|^lanes:\|^LANE FAULT\|^LANES HELD' $(LANE_TIMING_OUT)/sim.log; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(LANE_TIMING_OUT)/sim.log; echo "LANES HELD FAIL: exit $$status"; exit 1; fi; \
	  grep -q '^LANES HELD PASS' $(LANE_TIMING_OUT)/sim.log
