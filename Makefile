# wrasse-srs build and test targets. Products go to build/.

BUILD    ?= build
PYTHON   ?= python3
TONES    ?= 768
CI_TONES ?= 64
# The committed seed, whose bitstream is the release image.
SEED     ?= 2
SEEDS    ?= 1 2 3 4
JOBS     ?= 4
PLANTED_JOBS ?= 5
PNR_TIMEOUT ?= 4h

RTL      := $(sort $(wildcard rtl/*.v))
PRIMS    := $(sort $(wildcard tb/prims/*.v))
LPF      := syn/wrasse.lpf
DEVICE   := --85k --package CABGA381 --speed 8

.PHONY: all ci lint model-test experiment vectors unit sim sim-full sim-x sim-more sim-netlist synth \
        pack-check pnr seeds bit ooc release signoff-test planted planted-list planted-check planted-top \
        lpf-check doc-check powerup-check clean

all: ci

# CI
# make -j starts prerequisites in this order, so the planted faults, the
# top-level cases and synthesis, the longest steps (runs/ci), go ahead of the
# unit benches.
ci: lint lpf-check doc-check powerup-check model-test planted sim synth signoff-test pack-check unit

# LINT
lint:
	verilator --lint-only -Wall -Wno-PROCASSINIT --timing -Irtl -Itb/prims \
	    --top-module wrasse_top $(RTL) $(PRIMS)

lpf-check:
	$(PYTHON) syn/pinplan.py --check

# Registers that no reset clears must not load from a register without a
# power-up value (runs/powerup). The small case after the design must fail
# with exactly its listed findings, so a check that finds nothing is caught.
powerup-check:
	$(PYTHON) tools/powerup_check.py --top wrasse_top -Irtl --out $(BUILD)/powerup/design \
	    --allow tests/cases/powerup/allowed.txt $(RTL)
	$(PYTHON) tools/powerup_check.py --top powerup_bad --out $(BUILD)/powerup/bad \
	    --report $(BUILD)/powerup/bad/open.txt tests/cases/powerup/bad.v; test $$? -eq 1
	diff tests/cases/powerup/bad_expected.txt $(BUILD)/powerup/bad/open.txt

doc-check:
	$(PYTHON) tools/doc_check.py doc/*.rst

# MODEL
model-test:
	$(PYTHON) -m pytest -q model/tests

experiment:
	$(PYTHON) model/experiment.py --out $(BUILD)/experiment

vectors:
	$(PYTHON) model/vectors.py --tones $(CI_TONES) --out $(BUILD)/vectors

# UNIT TESTBENCHES
# Every tb folder with a run.sh except the top level and the netlist, which
# have their own targets.
UNITS := $(filter-out top netlist,$(patsubst tb/%/run.sh,%,$(wildcard tb/*/run.sh)))

unit: $(addprefix unit-,$(UNITS))

unit-%:
	@mkdir -p $(BUILD)/logs
	@echo "== tb/$*"
	@BUILD=$(abspath $(BUILD)) bash tb/$*/run.sh > $(BUILD)/logs/unit-$*.log 2>&1 \
	    && echo "PASS tb/$*" || { tail -30 $(BUILD)/logs/unit-$*.log; echo "FAIL tb/$*"; exit 1; }

# TOP-LEVEL SIMULATION
sim:
	BUILD=$(abspath $(BUILD)) bash tb/top/run.sh ci

sim-full:
	BUILD=$(abspath $(BUILD)) bash tb/top/run.sh full

sim-x:
	BUILD=$(abspath $(BUILD)) bash tb/top/run.sh xcheck

sim-more:
	BUILD=$(abspath $(BUILD)) bash tb/top/run.sh more

sim-netlist:
	BUILD=$(abspath $(BUILD)) bash tb/netlist/run.sh

# SYNTHESIS AND PLACE AND ROUTE
$(BUILD)/syn/wrasse.json: $(RTL)
	mkdir -p $(BUILD)/syn
	yosys -q -l $(BUILD)/syn/yosys.log -p "read_verilog -Irtl $(RTL); \
	    chparam -set TONES $(TONES) wrasse_top; \
	    synth_ecp5 -nowidelut -top wrasse_top -json $@; tee -o $(BUILD)/syn/stat.txt stat"

synth: $(BUILD)/syn/wrasse.json

pack-check: $(BUILD)/syn/wrasse.json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only \
	    --log $(BUILD)/syn/pack.log

# Full runs use the recorded flow: synthesis of one commit, place and route
# with the timing, crossing and placement reports (runs/pnr-full).
# The reports are written for a failing run too, and the run's status is kept.
pnr:
	BUILD=$(abspath $(BUILD))/impl bash syn/flow.sh synth
	BUILD=$(abspath $(BUILD))/impl bash syn/flow.sh pnr $(SEED); status=$$?; \
	    BUILD=$(abspath $(BUILD))/impl bash syn/flow.sh check $(SEED) && exit $$status

seeds:
	BUILD=$(abspath $(BUILD))/impl bash syn/flow.sh synth
	BUILD=$(abspath $(BUILD))/impl bash syn/flow.sh seeds $(SEEDS)

bit: pnr
	ecppack --compress $(BUILD)/impl/seed-$(SEED)/wrasse.config $(BUILD)/impl/seed-$(SEED)/wrasse.bit

# OUT-OF-CONTEXT RUNS
# Every runs/*-ooc script on SEEDS at the checked-out commit, with at most
# JOBS nextpnr runs at once, and one table of Fmax against target. Two unit
# scripts write under build/ whatever BUILD says, so all of them do here and
# the table goes to build/ooc/summary.md.
ooc:
	$(PYTHON) tools/ooc.py run --jobs $(JOBS) --seeds $(SEEDS)

# RELEASE
# Everything a release needs, outside CI: synthesis, four seeds with their
# reports, the bitstream of the committed seed, the full-length and other
# top-level cases, the netlist smoke case, the four-state run and coverage.
# The summary goes to $(BUILD)/release/summary.md.
release:
	BUILD=$(abspath $(BUILD)) SEED=$(SEED) SEEDS="$(SEEDS)" PNR_TIMEOUT=$(PNR_TIMEOUT) bash tools/release.sh

signoff-test:
	BUILD=$(abspath $(BUILD)) bash tools/test_signoff.sh

# PLANTED FAULTS
# Each fault of tests/planted/table.tsv goes into its own copy of the tree.
# There tools/plant.py runs the planted-check targets that read the faulty
# file, the top-level cases only after the others have passed, and one of
# them must fail. The copy without a fault runs planted-check whole and must
# pass. BUILD is set again for the copies, because a BUILD given on this
# command line would reach them through MAKEFLAGS and every copy would write
# into the same folder.
PLANTED_CHECKS = lint lpf-check $(addprefix unit-,$(UNITS))

PLANTED_ARGS = --make "make -s -j6 BUILD=build" --stage "$(PLANTED_CHECKS)" \
    --stage planted-top --full planted-check

planted:
	$(PYTHON) tools/plant.py run --jobs $(PLANTED_JOBS) $(PLANTED_ARGS)

planted-list:
	$(PYTHON) tools/plant.py run --list $(PLANTED_ARGS)

planted-check: planted-top $(PLANTED_CHECKS)

planted-top:
	BUILD=$(abspath $(BUILD)) bash tb/top/run.sh smoke faults

clean:
	rm -rf $(BUILD)/*
