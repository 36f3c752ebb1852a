# Ashlar-IPT build and checks

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 4

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: ci lint model-test function model

# checks run on every landing
ci: lint model-test function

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

# sign-off function checks at both levels
function:
	signoff run signoff/ashlar_port.toml -j $(THREADS) --only lock,design,bench --out build/ci/port_function
	signoff run signoff/ashlar_ipt.toml -j $(THREADS) --only lock,design,bench --out build/ci/ipt_function

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi
