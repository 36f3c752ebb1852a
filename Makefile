# Ashlar-IPT build and checks

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 4
MUTANT_THREADS ?= 6

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.DEFAULT_GOAL := ci

include flow/flow.mk
include flow/ashlar_ipt/ashlar_ipt.mk
include flow/finish.mk
include flow/ashlar_ipt/finish.mk
include flow/checks.mk

.PHONY: ci lint model-test sdc-insertion function function-port function-ipt mutants mutants-port mutants-ipt xcheck flow-ci port-targets port-early ipt-early-synth model

# checks run on every landing; the bench, mutants and the flow run side by side
ci: lint model-test sdc-insertion xcheck
	$(MAKE) -j 5 --output-sync=target mutants-ipt mutants-port function-port function-ipt coverage flow-ci

# lint the whole design
lint:
	@echo "lint: verilator on ashlar_ipt"
	mkdir -p build/lint
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	  --top-module ashlar_ipt $(RTL_FILES) tests/models/*.sv $(CELL_MODELS) 2> build/lint/ashlar_ipt.log || \
	  { cat build/lint/ashlar_ipt.log; exit 1; }
	@if grep -q "%Error" build/lint/ashlar_ipt.log; then cat build/lint/ashlar_ipt.log; exit 1; fi
	@echo "lint: $$(grep -c '%Warning' build/lint/ashlar_ipt.log) warnings, no errors"

# reference model self-test
model-test:
	$(PYTHON) model/ashlar_model.py --self-test

# the top's lookup of a partition view's insertion table, on a one-cell view (tests/sdc/partition_insertion.tcl)
sdc-insertion:
	mkdir -p build/ci
	sta -no_splash -exit tests/sdc/partition_insertion.tcl > build/ci/sdc_insertion.log 2>&1 || \
	  { cat build/ci/sdc_insertion.log; exit 1; }
	@grep -q "^sdc insertion: passed" build/ci/sdc_insertion.log || { cat build/ci/sdc_insertion.log; exit 1; }
	@grep "^sdc insertion" build/ci/sdc_insertion.log

# sign-off function checks at both levels
function: function-port function-ipt

function-port:
	signoff run signoff/ashlar_port.toml -j $(THREADS) --only lock,design,bench --out build/ci/port_function

function-ipt:
	signoff run signoff/ashlar_ipt.toml -j $(THREADS) --only lock,design,bench --out build/ci/ipt_function

# mutants at both levels
# The top's mutants take longest, so CI starts them first.
mutants: mutants-port mutants-ipt

mutants-port:
	signoff run signoff/ashlar_port.toml -j $(MUTANT_THREADS) --only mutants --out build/ci/port_mutants

mutants-ipt:
	signoff run signoff/ashlar_ipt.toml -j $(MUTANT_THREADS) --only mutants --out build/ci/ipt_mutants

# four-state reset check of the RTL
xcheck:
	scripts/xcheck.sh rtl

# partition through placement, its floorplan targets and early sign-off of both levels
flow-ci: port-place port-targets port-early ipt-early-synth

port-targets: $(PORT_BUILD)/place.odb
	MODE=floorplan DB=$(PORT_BUILD)/place.odb openroad -exit -no_splash -no_init scripts/targets.tcl

port-early: $(PORT_BUILD)/place.odb
	signoff run signoff/ashlar_port.toml -j $(THREADS) --early $(PORT_BUILD)/place.odb

ipt-early-synth: port-views
	$(MAKE) ipt-synth
	signoff run signoff/ashlar_ipt.toml -j $(THREADS) -D port_views=$(PORT_BUILD) --early $(TOP_BUILD)/synth.v

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi


# line and branch coverage of the bench at both levels
.PHONY: coverage
coverage:
	signoff run signoff/ashlar_port.toml -j $(THREADS) --only coverage --out build/ci/port_coverage
	signoff run signoff/ashlar_ipt.toml -j $(THREADS) --only coverage --out build/ci/ipt_coverage

# Rebuild both levels to GDS, sign them off, partition first, and run the own checks
# The partition's sign-off runs beside the top's build, and the top's sign-off beside the own
# checks. Each level's run is recorded in runs/signoff.csv.
SIGNOFF_THREADS ?= 6
.PHONY: signoff signoff-port signoff-ipt signoff-ipt-run
signoff:
	$(MAKE) port-handoff
	$(MAKE) -j 2 signoff-port ipt-handoff
	$(MAKE) -k -j 3 signoff-ipt-run xcheck checks CHECK_THREADS=3

signoff-port: port-handoff
	signoff run signoff/ashlar_port.toml -j $(SIGNOFF_THREADS) --record

signoff-ipt: signoff-port
	$(MAKE) ipt-handoff
	$(MAKE) signoff-ipt-run

signoff-ipt-run:
	signoff run signoff/ashlar_ipt.toml -j $(SIGNOFF_THREADS) --record
