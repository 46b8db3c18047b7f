# Readout image build

include flow/settings.mk

BUILD     ?= build
TOP       ?= readout_top
RTL_FILES ?= flow/rtl_files.f
SIM_FILES ?= flow/sim_files.f
LPF       ?= $(sort $(wildcard constraints/*.lpf))
UNIT_DIR  ?= tb/unit
TOP_DIR   ?= tb/top
JOBS      ?= 3
SEED      ?= $(COMMITTED_SEED)
UNIT      ?=
ALLOW_TIMING_FAIL ?= 0
MURPHI_DIR  ?= model/murphi
NULLING_CASE ?= steady

export BUILD TOP RTL_FILES SIM_FILES SYNTH_OPTIONS
export TMPDIR := /tmp

PYTHON   ?= python3
STAMP     = $(PYTHON) flow/stamp.py --build $(BUILD)
NEXTPNR   = nextpnr-ecp5 $(DEVICE) --package $(PACKAGE) --speed $(SPEED)
NETLIST   = $(BUILD)/synth/$(TOP).json
SOURCES   = $(RTL_FILES) $(SIM_FILES)
TOOLS_PNR = --tool "yosys -V" --tool "nextpnr-ecp5 --version 2>&1"

.PHONY: all ci flow-test lint model-test unit tb-short tb-long tb-release synth pack check-pins ooc pnr release \
        model model-nulling mutation tools build-link rates rate-snapshot rate-network crossings fourstate random-init coverage \
        flash-image flash-image-check flash-full kept-state

all: ci

# The build folder is a plain folder unless a developer has linked it into a cache by hand,
# so a CI run in a fresh clone starts empty.
build-link:
	@mkdir -p $(BUILD)

tools:
	bash .ci/run --install-only

ci: build-link
	$(PYTHON) flow/ci.py --jobs $(JOBS)

flow-test: build-link
	$(STAMP) --stage flow-test --input flow mutation/faults.py rtl/flash tests/cases/role_scan_top.sv tools \
	  tests/cases/kept_state_cases.sv tests/cases/kept_state_cases.csv sim/ecp5 doc/timing_budgets.rst \
	  tb/top/boot_model.py --tool "$(PYTHON) -m pytest --version 2>&1" \
	  -- $(PYTHON) -m pytest -q -p no:cacheprovider flow/tests

lint: build-link
	$(STAMP) --stage lint --list $(SOURCES) --input rtl sim flow/lint.sh flow/lint_waivers.vlt \
	  --tool "verilator --version" --tool "yosys -V" -- bash flow/lint.sh

model-test: build-link
	$(STAMP) --stage model-test --input model flow/run_pytest.sh --tool "$(PYTHON) -m pytest --version 2>&1" \
	  -- bash flow/run_pytest.sh model/tests

unit: build-link
	$(PYTHON) flow/run_tests.py unit --folder $(UNIT_DIR) --jobs $(JOBS)

# The short set holds the release image and the 64-detector build, run side by side.
tb-short: build-link
	$(PYTHON) flow/run_tests.py top --folder $(TOP_DIR) --set short --jobs 2

# The unit testbenches and the short case again with random initial values from the seeds
# that CI does not use
RANDOM_INIT_SEEDS ?= 2 3

random-init: build-link
	@status=0; for seed in $(RANDOM_INIT_SEEDS); do \
	  $(PYTHON) flow/run_tests.py unit --folder $(UNIT_DIR) --jobs $(JOBS) --seed $$seed || status=1; \
	  $(PYTHON) flow/run_tests.py top --folder $(TOP_DIR) --set short --jobs 1 --seed $$seed || status=1; \
	done; exit $$status

tb-long: build-link
	$(PYTHON) flow/run_tests.py top --folder $(TOP_DIR) --set long --jobs 1

# The release set: a field update at the full size of the release bitstream
tb-release: build-link
	$(PYTHON) flow/run_tests.py top --folder $(TOP_DIR) --set release --jobs 1

# The field update of the full-size image through the flash logic alone, at the typical and
# maximum flash times. Give FLASH_UPDATE=build/flash-image/update.bin to send the release's file.
FLASH_UPDATE ?=

flash-full: build-link
	$(STAMP) --stage flash-full --input tb/unit/flash_full tb/top/spi_flash.sv tb/top/flash_cases.py \
	  tb/top/boot_model.py tb/top/run.py tools rtl/flash rtl/io/flash_io.sv rtl/bridge/build_word.sv sim/ecp5 \
	  flow/rtl_files.f flow/sim_files.f flow/flash_image.py tests/cases/tb_flash_update_full.json $(FLASH_UPDATE) \
	  --tool "verilator --version" -- bash tb/unit/flash_full/run.sh full $(if $(FLASH_UPDATE),--update $(FLASH_UPDATE))

# Full-length rate runs, outside CI: the snapshot path filling all 64 MB at four modules,
# and the timestream and snapshot readback rates measured at the RGMII pins.
rates: rate-snapshot rate-network

rate-snapshot: build-link
	$(STAMP) --stage rate-snapshot --input rtl/sdram rtl/fifo rtl/io/sdram_io.sv tb/unit/sdram \
	  --tool "verilator --version" -- bash tb/unit/sdram/run.sh long

rate-network: build-link
	$(PYTHON) flow/run_tests.py top --folder $(TOP_DIR) --set rates --jobs 1

# Line coverage of the RTL over every top-level case, outside CI. The script runs at most three
# cases at a time whatever JOBS says.
coverage: build-link
	$(PYTHON) flow/coverage_report.py --threshold $(COVERAGE_THRESHOLD) --build $(BUILD)/coverage --jobs $(JOBS)

# The commit and the state of the tree are on the stamped command line, so a new commit
# synthesizes again with its own identity.
BUILD_COMMIT ?= $(shell git rev-parse --short=8 HEAD 2>/dev/null || echo 00000000)
BUILD_DIRTY  ?= $(shell test -z "$$(git status --porcelain --untracked-files=no 2>/dev/null)" && echo 0 || echo 1)

synth: build-link
	$(STAMP) --stage synth --list $(RTL_FILES) --input rtl flow/synth.tcl flow/utilization.py flow/units.csv \
	  --tool "yosys -V" --output $(NETLIST) \
	  -- env BUILD_COMMIT=$(BUILD_COMMIT) BUILD_DIRTY=$(BUILD_DIRTY) bash -c 'yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl && \
	     $(PYTHON) flow/utilization.py --top $(TOP) --units flow/units.csv \
	       --hierarchy $(BUILD)/synth/hierarchy_stat.json --flat $(BUILD)/synth/stat.json \
	       --output $(BUILD)/synth/utilization.txt'

# Kept state against resets that assert between clock edges. The check flattens the RTL at
# word level itself, because synthesis loses the names of many kept registers.
kept-state: build-link
	$(STAMP) --stage kept-state --list $(RTL_FILES) --input rtl sim/ecp5 flow/kept_state.py flow/kept_state.csv \
	  --tool "yosys -V" \
	  -- $(PYTHON) flow/kept_state.py --list flow/kept_state.csv --top $(TOP) --rtl-list $(RTL_FILES) \
	     --build $(BUILD)/kept-state

pack: synth
	@test -n "$(LPF)" || { echo "pack: FAILED, no constraint file under constraints/"; exit 1; }
	$(STAMP) --stage pack --input $(NETLIST) $(LPF) flow/timing_report.py flow/io_types.py flow/cascade_pins.py \
	  flow/check_io_cells.py $(TOOLS_PNR) \
	  -- bash -c '$(PYTHON) flow/io_types.py --netlist $(NETLIST) --top $(TOP) --lpf $(LPF) && \
	     $(PYTHON) flow/cascade_pins.py --netlist $(NETLIST) --top $(TOP) && \
	     $(NEXTPNR) --json $(NETLIST) $(addprefix --lpf ,$(LPF)) --pack-only \
	       --report $(BUILD)/pack/report.json --write $(BUILD)/pack/packed.json -l $(BUILD)/pack/nextpnr.log -q && \
	     $(PYTHON) flow/timing_report.py --stage pack --report $(BUILD)/pack/report.json \
	       --log $(BUILD)/pack/nextpnr.log && \
	     $(PYTHON) flow/check_io_cells.py --design $(BUILD)/pack/packed.json --output $(BUILD)/pack/io_cells.txt'

check-pins: build-link
	$(STAMP) --stage check-pins --input flow/check_pins.py rtl constraints \
	  -- $(PYTHON) flow/check_pins.py

ooc: build-link
	@test -n "$(UNIT)" || { echo "ooc: FAILED, give the unit as UNIT=module"; exit 1; }
	$(STAMP) --stage ooc/$(UNIT) --list $(RTL_FILES) --input rtl flow/ooc.sh flow/timing_report.py $(TOOLS_PNR) \
	  -- env NEXTPNR="$(NEXTPNR)" PLACER=$(PLACER) bash flow/ooc.sh $(UNIT) $(OOC_FREQUENCY)

pnr: synth
	$(STAMP) --stage pnr/seed$(SEED) --input $(NETLIST) $(LPF) flow/pnr.sh flow/timing_report.py \
	  flow/placement_picture.py flow/check_io_cells.py flow/dac_skew.py doc/timing_budgets.rst flow/wire_use.py \
	  $(FLOORPLAN) $(TOOLS_PNR) \
	  -- env NEXTPNR="$(NEXTPNR)" PLACER=$(PLACER) FLOORPLAN=$(FLOORPLAN) LPF="$(LPF)" \
	     ALLOW_TIMING_FAIL=$(ALLOW_TIMING_FAIL) bash flow/pnr.sh $(SEED)

# Factory flash image and update file from the routed design of the committed seed. The
# golden copy differs from the primary copy only in its role word, set with ecpbram.
FLASH_IMAGE_DIR = $(BUILD)/flash-image

flash-image: SEED = $(COMMITTED_SEED)
flash-image: pnr
	$(STAMP) --stage flash-image --input $(BUILD)/pnr/seed$(SEED)/$(TOP).config $(NETLIST) rtl/flash \
	  flow/flash_image.sh flow/flash_image.py flow/check_flash_image.py flow/role_memory.py \
	  --tool "ecppack --version 2>&1 | head -1" --output $(FLASH_IMAGE_DIR)/flash_image.bin $(FLASH_IMAGE_DIR)/update.bin \
	  -- bash flow/flash_image.sh $(BUILD)/pnr/seed$(SEED)/$(TOP).config $(FLASH_IMAGE_DIR) --netlist $(NETLIST)

# The flash image flow and its read-back check on the role memory scan, placed and routed alone
# in a few seconds, so that it runs without the routed design.
flash-image-check: build-link
	$(STAMP) --stage flash-image-check --input flow/flash_image.sh flow/flash_image.py flow/check_flash_image.py \
	  flow/role_memory.py flow/tests/test_flash_image.py rtl/flash tests/cases/role_scan_top.sv \
	  --tool "yosys -V" --tool "nextpnr-ecp5 --version 2>&1" --tool "ecppack --version 2>&1 | head -1" \
	  --tool "$(PYTHON) -m pytest --version 2>&1" \
	  -- $(PYTHON) -m pytest -q -p no:cacheprovider flow/tests/test_flash_image.py

# The figures are written into the clock plan even when a limit fails, so that the table
# shows the failing line.
PNR_DIR       ?= $(BUILD)/pnr/seed$(SEED)
CROSSINGS_DIR ?= $(PNR_DIR)
COMMIT        ?= $(shell git rev-parse --short HEAD 2>/dev/null)$(if $(filter 1,$(BUILD_DIRTY)),+changes)

crossings: build-link
	@test -f $(PNR_DIR)/routed.json -a -f $(PNR_DIR)/report.json || \
	  { echo "crossings: FAILED, no routed design and report in $(PNR_DIR) (make pnr SEED=$(SEED))"; exit 1; }
	mkdir -p $(CROSSINGS_DIR)
	rm -f $(CROSSINGS_DIR)/crossings.json $(CROSSINGS_DIR)/crossings.txt
	status=0; \
	env CROSSINGS_REPORT=$(PNR_DIR)/report.json CROSSINGS_OUTPUT=$(CROSSINGS_DIR)/crossings \
	  CROSSINGS_RUN="seed $(SEED) of commit $(COMMIT)" CROSSINGS_SPEED=$(SPEED) \
	  $(NEXTPNR) --json $(PNR_DIR)/routed.json $(addprefix --lpf ,$(LPF)) --run flow/crossings.py \
	  -l $(CROSSINGS_DIR)/crossings.log -q || status=1; \
	if [ -f $(CROSSINGS_DIR)/crossings.json ]; then \
	  $(PYTHON) flow/crossings.py --results $(CROSSINGS_DIR)/crossings.json --document doc/clocks_resets.rst || status=1; \
	else status=1; fi; \
	exit $$status

# Four-state run of the RTL in Icarus, about 40 minutes. Give FOURSTATE_NETLIST to check the
# watched outputs against a synthesized port list as well.
FOURSTATE_NETLIST ?=
FOURSTATE_BENCH    = tb/fourstate tb/top/tb_top.sv tb/top/host.py tb/top/synth_device.sv \
                     tb/top/adc_spi_device.sv tb/top/adc_device.sv

fourstate: build-link
	$(STAMP) --stage fourstate --list $(SOURCES) --input rtl sim flow/fourstate.py $(FOURSTATE_BENCH) \
	  $(FOURSTATE_NETLIST) --tool "iverilog -V 2>&1 | head -1" \
	  -- $(PYTHON) flow/fourstate.py --build $(BUILD)/fourstate/work $(if $(FOURSTATE_NETLIST),--netlist $(FOURSTATE_NETLIST))

release: build-link
	env NEXTPNR="$(NEXTPNR)" PLACER=$(PLACER) LPF="$(LPF)" SEEDS="$(COMMITTED_SEED) $(RELEASE_SEEDS)" \
	  COVERAGE_THRESHOLD=$(COVERAGE_THRESHOLD) TOP_DIR=$(TOP_DIR) \
	  bash flow/release.sh

mutation: build-link
	$(PYTHON) mutation/run.py --jobs $(JOBS)

model: build-link
	$(STAMP) --stage model --input $(MURPHI_DIR) --tool "rumur --version" \
	  -- bash $(MURPHI_DIR)/run.sh $(MURPHI_TIME_LIMIT)

model-nulling: build-link
	$(STAMP) --stage model-nulling --input model tests/cases --tool "$(PYTHON) --version" \
	  -- env PYTHONPATH=model $(PYTHON) -m readout nulling $(NULLING_CASE) --out $(BUILD)/model-nulling
