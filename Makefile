# ============================================================================
# Makefile  Lint, synthesis, place and route, packing and pin check
# ============================================================================
# Full-design outputs go to build/full/grade$(SPEED)/, and place and route
# outputs to a seed directory below it. A stage reruns only when the content
# of its inputs changes (scripts/flow/run_stage.sh).

SPEED ?= 8
SEED  ?= $(shell grep -v '^\#' scripts/flow/pnr_seed)

ifeq ($(filter 7 8,$(SPEED)),)
$(error SPEED must be 7 or 8)
endif
ifeq ($(SEED),)
$(error SEED is empty and scripts/flow/pnr_seed gives none)
endif

FULL    := build/full/grade$(SPEED)
RUN     := $(FULL)/seed$(SEED)
LINT    := build/full/lint
RTL     := $(sort $(wildcard rtl/*.v))
HEADERS := $(sort $(wildcard rtl/*.vh))
LPF     := constraints/sc_top.lpf
STAGE   := scripts/flow/run_stage.sh

.PHONY: all lint synth synth-units pnr pack pnr-seeds holdcheck crossings utilization pincheck

all: lint pincheck pack

# ============================================================================
# Lint
# ============================================================================
# Sim models are left out. ECP5 primitives are declared from the yosys cell
# library, and their own warnings are waived in scripts/flow/lint.vlt.
GRADE7_PARAMETERS := -GLANES=36 -GVECTOR_PERIOD=76 -GCORE_CLOCK_MHZ=95
LINT_FLAGS := --lint-only -Wall -Irtl --top-module sc_top \
              scripts/flow/lint.vlt $(LINT)/ecp5_cells.v $(RTL)

lint:
	mkdir -p $(LINT)
	python3 scripts/flow/lint_cells.py $(LINT)/ecp5_cells.v $(RTL)
	verilator $(LINT_FLAGS)
	verilator $(LINT_FLAGS) -DSYNTHESIS
	verilator $(LINT_FLAGS) -DSYNTHESIS $(GRADE7_PARAMETERS)

# ============================================================================
# Synthesis
# ============================================================================
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)

synth:
	mkdir -p $(FULL)
	$(STAGE) $(FULL)/synth.stamp "$(YOSYS_VERSION)" \
	    "$(RTL) $(HEADERS) scripts/flow/synth.tcl scripts/flow/synth.sh" "$(FULL)/synth.json" -- \
	    scripts/flow/synth.sh $(SPEED) $(FULL)

synth-units:
	mkdir -p $(FULL)
	$(STAGE) $(FULL)/synth_units.stamp "$(YOSYS_VERSION)" \
	    "$(RTL) $(HEADERS) scripts/flow/synth_units.tcl" \
	    "$(FULL)/synth_units.txt $(FULL)/synth_units.json" -- \
	    env SPEED=$(SPEED) OUTPUT=$(FULL) \
	    yosys -q -l $(FULL)/synth_units.log -c scripts/flow/synth_units.tcl

# ============================================================================
# Place and route, packing
# ============================================================================
NEXTPNR_VERSION := $(shell nextpnr-ecp5 --version 2>&1)
CROSSING_RULES  := tests/cases/crossings/sc_top.rules
ECPPACK_VERSION := $(shell ecppack --version 2>/dev/null | head -n 1)

# scripts/flow/pnr_seeds.sh runs the same stage with the same stamp.
pnr: synth
	mkdir -p $(RUN)
	$(STAGE) $(RUN)/pnr.stamp "$(NEXTPNR_VERSION)" \
	    "$(FULL)/synth.json $(LPF) scripts/flow/pnr.sh" \
	    "$(RUN)/sc_top.config $(RUN)/report.json $(RUN)/routed.json $(RUN)/routed.sdf" -- \
	    scripts/flow/pnr.sh $(FULL)/synth.json $(LPF) $(SPEED) $(SEED) $(RUN)

pack: pnr
	$(STAGE) $(RUN)/pack.stamp "$(ECPPACK_VERSION)" \
	    "$(RUN)/sc_top.config" "$(RUN)/sc_top.bit" -- \
	    ecppack --compress --input $(RUN)/sc_top.config --bit $(RUN)/sc_top.bit

# ============================================================================
# Release run: seeds side by side, hold check
# ============================================================================
# Four nextpnr processes run at once, the committed seed and the three
# lowest others. The table marks a seed FAIL when nextpnr fails, a clock
# misses its constraint or holdcheck fails. The target fails unless the
# committed seed and at least one other pass. The committed seed is packed
# when its place and route passed.
OTHER_SEEDS ?= $(wordlist 1,3,$(filter-out $(SEED),1 2 3 4 5 6 7 8 9))
SEEDS       := $(SEED) $(OTHER_SEEDS)

pnr-seeds: synth
	scripts/flow/pnr_seeds.sh $(FULL)/synth.json $(LPF) $(SPEED) $(FULL) \
	    "$(NEXTPNR_VERSION)" $(SEEDS); echo $$? > $(FULL)/seeds.status
	$(STAGE) $(RUN)/pack.stamp "$(ECPPACK_VERSION)" \
	    "$(RUN)/sc_top.config" "$(RUN)/sc_top.bit" -- \
	    ecppack --compress --input $(RUN)/sc_top.config --bit $(RUN)/sc_top.bit
	@test "$$(cat $(FULL)/seeds.status)" = 0 || { echo "pnr-seeds: a seed failed"; exit 1; }

# Crossing list and unit resources of a routed run folder, the committed
# seed unless SEED is set
crossings:
	@test -f $(RUN)/routed.sdf || { echo "crossings: no $(RUN)/routed.sdf, run make pnr"; exit 1; }
	@status=0; \
	python3 scripts/crossings.py --sdf $(RUN)/routed.sdf --netlist $(RUN)/routed.json \
	    --log $(RUN)/pnr.log --rules $(CROSSING_RULES) > $(RUN)/crossings.txt 2>&1 || status=1; \
	tail -n 1 $(RUN)/crossings.txt; exit $$status

utilization: synth
	python3 scripts/flow/unit_utilization.py $(FULL)/synth.json | tee $(FULL)/utilization.md

# Hold slacks of a routed run folder, the committed seed unless SEED is set
holdcheck:
	@test -f $(RUN)/routed.sdf || { echo "holdcheck: no $(RUN)/routed.sdf, run make pnr"; exit 1; }
	@status=0; \
	python3 scripts/holdcheck.py --sdf $(RUN)/routed.sdf --netlist $(RUN)/routed.json \
	    --log $(RUN)/pnr.log > $(RUN)/hold.txt 2>&1 || status=1; \
	cat $(RUN)/hold.txt; exit $$status

# ============================================================================
# Pin check
# ============================================================================
# The LPF must pass, every case in tests/cases/pincheck must be rejected
# with the message named in its "expect:" line, missing inputs must fail,
# and doc/pinout.rst must match its generator.
PIN_CASES := $(sort $(wildcard tests/cases/pincheck/*.lpf))

pincheck:
	mkdir -p build/full
	python3 scripts/pincheck.py --lpf $(LPF) --top rtl/sc_top.v
	@test -n "$(PIN_CASES)" || { echo "pincheck: no cases found"; exit 1; }
	@for case in $(PIN_CASES); do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    test -n "$$expect" || { echo "pincheck: $$case has no expect line"; exit 1; }; \
	    if python3 scripts/pincheck.py --lpf $$case > build/full/pincheck.txt 2>&1; then \
	        echo "pincheck: $$case passed but must fail"; exit 1; fi; \
	    grep -qF -- "$$expect" build/full/pincheck.txt || { \
	        cat build/full/pincheck.txt; echo "pincheck: $$case failed without '$$expect'"; exit 1; }; \
	    echo "pincheck: $$case rejected as expected"; \
	done
	@for missing in "--lpf build/full/missing.lpf" "--top build/full/missing.v" \
	                "--iodb build/full/missing.json"; do \
	    if python3 scripts/pincheck.py $$missing > /dev/null 2>&1; then \
	        echo "pincheck: passed with $$missing"; exit 1; fi; \
	    echo "pincheck: fails as expected with $$missing"; \
	done
	python3 scripts/pinout_table.py --lpf $(LPF) --check doc/pinout.rst

# ============================================================================
# Clock constraints
# ============================================================================
# The LPF must match the specification's clock table, and a copy with one
# word clock halved must be rejected.
clockcheck:
	mkdir -p build/full
	python3 scripts/clockcheck.py --lpf $(LPF) --spec doc/specification.rst
	sed 's/"beam_word_clk" 140 MHz/"beam_word_clk" 70 MHz/' $(LPF) > build/full/clockcheck_bad.lpf
	@if python3 scripts/clockcheck.py --lpf build/full/clockcheck_bad.lpf \
	        --spec doc/specification.rst > build/full/clockcheck_bad.txt 2>&1; then \
	    echo "clockcheck: a halved word clock passed"; exit 1; fi
	grep -q "beam_word_clk: 70 MHz" build/full/clockcheck_bad.txt

# ============================================================================
# Model checks, tests and CI
# ============================================================================
.PHONY: clockcheck model test ci-build

model:
	$(MAKE) -C formal model

test:
	tests/run_all.sh

# CI synthesizes the whole design and packs it for the device, which
# applies the LPF to the package pins and the I/O cell rules. Placement,
# routing and the bitstream are left to pnr and pack.
ci-build: synth
	scripts/flow/pack_only.sh $(FULL)/synth.json $(LPF) $(SPEED) $(FULL)/ci

# ============================================================================
# Loop latency
# ============================================================================
# The loop_latency scenario runs the whole loop in Verilator at L = 2,963
# with four channels and full sets, measures the latency of every solved
# integration and checks the run with check_loop. It is kept out of CI
# because it simulates 122 ms, about 95 minutes on one core with the build.
# The run fails on a latency over LATENCY_LIMIT_US, on fewer than three
# integrations measured, and on any failure of check_dump or check_loop.
LATENCY_LIMIT_US ?= 2000

.PHONY: loop-latency

loop-latency:
	python3 tests/top/run.py --out build/loop_tb --latency-limit-us $(LATENCY_LIMIT_US) loop_latency

# Every top-level scenario but loop_latency, the manual ones included
.PHONY: top-all release

top-all:
	python3 tests/top/run.py -j 9 --all --out build/tb_all

# Line coverage of rtl/ by the CI set of top-level scenarios, 90 % or more
.PHONY: coverage netlist-smoke

coverage:
	tests/coverage/run.sh -j 4

# The smoke scenario on the synthesized netlist, about 30 minutes
netlist-smoke:
	tests/netlist/smoke.sh build/netlist

# Every full-size result of a release from the committed files: the seeds
# with hold, the crossing list and unit resources of the committed seed,
# every top-level scenario, the 10-ms loop and the Murphi models
release: pnr-seeds
	$(MAKE) crossings utilization
	$(MAKE) top-all
	$(MAKE) coverage
	$(MAKE) netlist-smoke
	$(MAKE) loop-latency
	$(MAKE) model
