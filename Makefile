# ============================================================================
# Makefile
# Build, check and implementation targets of the readout image
# ============================================================================

SHELL      := /bin/bash
BUILD      ?= build
TOP        := readout_top
SPEED      ?= 8
SEED_8     := 2
SEED_7     := 1
SEED       ?= $(SEED_$(SPEED))
SEEDS      ?= 1 2 3 4
FLOORPLAN  ?= 1
PYTHON     ?= python3

RTL_DIRS   := rtl/common rtl/io rtl/receive rtl/sort rtl/transmit rtl/control rtl/top
RTL        := $(foreach d,$(RTL_DIRS),$(sort $(wildcard $(d)/*pkg.sv))) \
              $(foreach d,$(RTL_DIRS),$(filter-out %pkg.sv,$(sort $(wildcard $(d)/*.sv))))
PRIMS      := $(sort $(wildcard sim/prims/*.sv))
LPF        := constraints/readout.lpf
CELLS      := $(shell yosys-config --datdir)/ecp5/cells_bb.v
DEVICE     := --85k --package CABGA381

ifeq ($(filter 7 8,$(SPEED)),)
    $(error SPEED is $(SPEED), the image is built for speed grades 7 and 8 only)
endif

.PHONY: test lint pins synth pack model pnr pnr-seeds release package floorplan-picture long mutants coverage netlist-smoke four-state four-state-plants top-plants unit-size clean

# ----------------------------------------------------------------------------
# Checks run by CI
# ----------------------------------------------------------------------------
test:
	$(PYTHON) scripts/run_checks.py

# SYNCASYNCNET is waived because each domain reset is also sampled, through a
# synchronizer, as status in the ref_clk domain.
lint:
	verilator --lint-only -Wall --timing --timescale 1ps/1ps -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET \
	    --top-module $(TOP) $(PRIMS) $(RTL)
	yosys -q -p "read_slang -v $(CELLS) $(RTL) --top $(TOP); hierarchy -check -top $(TOP)"

pins:
	$(PYTHON) scripts/check_pins.py --rtl rtl/top/readout_top.sv $(LPF)

# ----------------------------------------------------------------------------
# Synthesis and packing
# ----------------------------------------------------------------------------
# The identifier goes into the stage's command line, so a new BUILD_ID or
# BUILD_STATE resynthesizes while a commit outside rtl/ does not.
synth:
	$(PYTHON) scripts/build_id.py $(BUILD)/synth/build_id.json
	identifier=$$($(PYTHON) scripts/build_id.py --read $(BUILD)/synth/build_id.json) && set -- $$identifier && \
	RTL="$(RTL)" CELLS=$(CELLS) OUT=$(BUILD)/synth TOP=$(TOP) scripts/stage.sh $(BUILD)/synth $(RTL) scripts/synth.tcl -- \
	    env BUILD_ID=$$1 BUILD_STATE=$$2 yosys -q -l $(BUILD)/synth/yosys.log -c scripts/synth.tcl

pack: synth
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --speed $(SPEED) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) --pack-only \
	    --report $(BUILD)/pack/report.json --log $(BUILD)/pack/nextpnr.log
	$(PYTHON) scripts/check_pack.py $(BUILD)/pack/report.json $(BUILD)/pack/nextpnr.log

# ----------------------------------------------------------------------------
# Place and route, outside CI
# ----------------------------------------------------------------------------
# FLOORPLAN=0 leaves out the placement regions of doc/floorplan.rst.
pnr: synth
	FLOORPLAN=$(FLOORPLAN) NETLIST=$(BUILD)/synth/$(TOP).json scripts/pnr.sh $(SPEED) $(SEED) \
	    $(BUILD)/pnr/speed$(SPEED)_seed$(SEED)

# The committed seed comes first, as check_timing.py expects.
pnr-seeds: synth
	for s in $(SEEDS); do \
	    FLOORPLAN=$(FLOORPLAN) NETLIST=$(BUILD)/synth/$(TOP).json scripts/pnr.sh $(SPEED) $$s $(BUILD)/pnr/speed$(SPEED)_seed$$s & \
	done; wait
	$(PYTHON) scripts/check_timing.py \
	    $(foreach s,$(SEED) $(filter-out $(SEED),$(SEEDS)),$(BUILD)/pnr/speed$(SPEED)_seed$(s))

# Both checks run even when one fails, so that a release reports everything.
# A seed that missed a clock or its time limit has no bitstream, and the
# release rule of the timing check decides whether the release can stand
# without it. Every finished seed must pass the crossing check.
# The package of the committed seed comes last, from its finished run alone,
# so that a failed run is not routed again.
release:
	@test -z "$$(git status --porcelain)" || \
	    { echo "release: the checkout is not clean" >&2; git status --short >&2; exit 1; }
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/package
	$(PYTHON) scripts/build_id.py --require-clean $(BUILD)/release_build_id.json
	status=0; \
	FIRST_RUN=0 $(MAKE) pnr-seeds || status=1; \
	for s in $(SEEDS); do \
	    run=$(BUILD)/pnr/speed$(SPEED)_seed$$s; \
	    if test ! -f $$run/done; then echo "release: seed $$s did not finish, a missed seed in the timing check"; continue; fi; \
	    echo "release: crossings of seed $$s"; \
	    $(PYTHON) scripts/check_crossings.py $$run/report.json || status=1; \
	    test -s $$run/readout.bit || { echo "release: no bitstream for seed $$s" >&2; status=1; }; \
	done; \
	if test -f $(BUILD)/pnr/speed$(SPEED)_seed$(SEED)/done; then $(MAKE) package || status=1; \
	else echo "release: no package, the committed seed's run did not finish" >&2; status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Package of the committed seed, outside CI
# ----------------------------------------------------------------------------
# The bitstream and its SVF come from one ecppack call on the routed run, and
# the bitstream must equal the run's own. ecpunpack reads its USERCODE back.
PACKAGE     := $(BUILD)/package/speed$(SPEED)
PACKAGE_RUN := $(BUILD)/pnr/speed$(SPEED)_seed$(SEED)

package: pnr
	@test "$(SEED)" = "$(SEED_$(SPEED))" || \
	    { echo "package: seed $(SEED) is not the committed seed $(SEED_$(SPEED)) of grade $(SPEED)" >&2; exit 1; }
	rm -rf $(PACKAGE)
	mkdir -p $(PACKAGE)
	set -o pipefail; $(PYTHON) scripts/check_timing.py $(PACKAGE_RUN) | tee $(PACKAGE)/timing.txt
	identifier=$$($(PYTHON) scripts/build_id.py --read $(PACKAGE_RUN)/build_id.json) && set -- $$identifier && \
	ecppack --compress --usercode $$1 --svf $(PACKAGE)/readout.svf $(PACKAGE_RUN)/readout.config $(PACKAGE)/readout.bit
	cmp $(PACKAGE)/readout.bit $(PACKAGE_RUN)/readout.bit
	ecpunpack --verbose $(PACKAGE)/readout.bit $(BUILD)/package/unpacked.config > $(PACKAGE)/ecpunpack.log 2>&1
	rm -f $(BUILD)/package/unpacked.config
	$(PYTHON) scripts/package_manifest.py --run $(PACKAGE_RUN) --speed $(SPEED) --seed $(SEED) \
	    --input $(LPF) --input scripts/pnr.sh $(if $(filter 1,$(FLOORPLAN)),--input scripts/floorplan.py) $(PACKAGE)

# The picture of a routed seed, with the same FLOORPLAN and FLOORPLAN_REGIONS
# as its run. The script stops when an applied region lost a cell.
PICTURE       ?= doc/floorplan-speed$(SPEED)-seed$(SEED).png
PICTURE_TITLE ?= readout_top, speed grade $(SPEED), seed $(SEED)

floorplan-picture:
	set -o pipefail; FLOORPLAN=$(FLOORPLAN) $(PYTHON) scripts/floorplan_picture.py \
	    $(BUILD)/pnr/speed$(SPEED)_seed$(SEED)/routed.json $(PICTURE) \
	    --title "$(PICTURE_TITLE)" \
	    | tee $(BUILD)/pnr/speed$(SPEED)_seed$(SEED)/floorplan_picture.txt

# Full-length top-level cases, outside CI, four simulations side by side
long:
	BUILD=$(BUILD) $(PYTHON) scripts/expect_misses.py tests/misses/long_cases.txt -- tests/long/run.sh --jobs 4

model:
	$(MAKE) -C model/murphi

mutants:
	$(PYTHON) scripts/mutate.py run

# ----------------------------------------------------------------------------
# Release sign-off runs, outside CI
# ----------------------------------------------------------------------------
COVERAGE_JOBS ?= 4

# COVERAGE_TIMEOUT_SCALE multiplies the CI time-outs of the unit checks
COVERAGE_TIMEOUT_SCALE ?= 1

coverage:
	$(PYTHON) scripts/coverage.py --build $(abspath $(BUILD))/coverage --jobs $(COVERAGE_JOBS) \
	    --timeout-scale $(COVERAGE_TIMEOUT_SCALE)

NETLIST_CASES ?= tests/cases/netlist/smoke.yaml
NETLIST_OPT   ?= -O0

netlist-smoke: synth
	BUILD=$(abspath $(BUILD)) tests/netlist/block_ram/run.sh
	BUILD=$(abspath $(BUILD)) NETLIST_OPT=$(NETLIST_OPT) tests/netlist/run.sh $(BUILD)/synth/$(TOP).json \
	    $(NETLIST_CASES)

FOUR_STATE_CASES ?= reset_rx_l reset_rx_r reset_sort reset_tx
FOUR_STATE_JOBS  ?= 4

four-state:
	BUILD=$(abspath $(BUILD)) $(PYTHON) tests/four_state/run.py --jobs $(FOUR_STATE_JOBS) $(FOUR_STATE_CASES)

four-state-plants:
	BUILD=$(abspath $(BUILD)) $(PYTHON) scripts/expect_misses.py tests/misses/four_state_plants.txt -- \
	    $(PYTHON) tests/four_state/run.py --jobs $(FOUR_STATE_JOBS) --self-test

# Framer faults that a top-level case must catch, each on its own copy
top-plants:
	BUILD=$(abspath $(BUILD)) $(PYTHON) scripts/expect_misses.py tests/misses/top_plants.txt -- \
	    $(PYTHON) tests/top_plants/run.py --jobs 2

# ----------------------------------------------------------------------------
# Unit sizes against a base commit, outside CI
# ----------------------------------------------------------------------------
UNIT_BASE ?= 21e5a76
UNIT_HEAD ?= HEAD
UNIT_DOC  ?= doc/unit_size.rst
# UNIT_LINES=recorded records the RTL lines changed without bounding them
UNIT_LINES ?= bounded

unit-size:
	$(PYTHON) scripts/unit_size.py --base $(UNIT_BASE) --head $(UNIT_HEAD) --build $(BUILD) --doc $(UNIT_DOC) \
	    $(if $(filter recorded,$(UNIT_LINES)),--lines-recorded)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr $(BUILD)/package $(BUILD)/checks
