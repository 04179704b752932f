# ----------------------------------------------------------------------------
# Makefile
# Build, flow and check targets of bolan_rrx
# ----------------------------------------------------------------------------

NUM_CORES ?= 12

DESIGN    := bolan_rrx
FLOW_WORK := $(abspath build/flow)
RESULTS   := build/flow/results/sky130hd/$(DESIGN)/base
REPORTS   := build/flow/reports/sky130hd/$(DESIGN)/base
VIEWS     := $(FLOW_WORK)/views

SRAM      := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) \
    WORK_HOME=$(FLOW_WORK) \
    NUM_CORES=$(NUM_CORES) \
    SKIP_REPORT_METRICS=$(SKIP_REPORT_METRICS)

SKIP_REPORT_METRICS ?= 1

.PHONY: all synth floorplan place cts route finish eco handoff handoff-views handoff-readback release-views checks signoff views signoff-early check-floorplan picture cases units round-figures ci ci-bench ci-mutants ci-place clean

all: place

# ============================================================================
# Run-time SRAM views
# ============================================================================

# The LEF states no antenna gate area, so nets into the SRAM could break
# the antenna rule unseen. Each input pin gets 0.06 um2.
$(VIEWS)/$(SRAM).lef: $(SRAM_DIR)/lef/$(SRAM).lef
	mkdir -p $(@D)
	sed -e 's/^VERSION 5.4 ;/VERSION 5.7 ;/' \
	    -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# The address and mask pins carry a 0.04 ns slew limit that no cell meets.
# The SDC holds them to its own limit instead.
$(VIEWS)/$(SRAM).lib: $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

views: $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM).lib

# ============================================================================
# Flow
# ============================================================================

synth: views
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# Repair on the final database with extracted wires, as a variant of its
# own (build/flow/results/sky130hd/bolan_rrx/eco/). Its 6_final.odb and GDS
# are the block's final results: the views, the sign-off and the project's
# checks read them.
# Up to ECO_PASSES repair passes, each a session on the result of the one
# before, and a last session that only measures. The loop ends early on a
# pass that changes no cell. ECO_FROM=N resumes at pass N on the result
# of pass N-1 (6_0_eco_pass<N-1>.odb); no other file passes from one pass
# to the next, and a pass takes about an hour at twelve threads.
ECO_PASSES ?= 3
ECO_FROM   ?= 1

eco: finish
	rm -f $(ECO_RESULTS)/6_0_eco_settled
	if [ $(ECO_FROM) -eq 1 ]; then rm -f $(ECO_RESULTS)/6_0_eco_pass*; \
	else test -f $(ECO_RESULTS)/6_0_eco_pass$$(($(ECO_FROM) - 1)).odb || exit 1; fi
	for pass in $$(seq $(ECO_FROM) $$(($(ECO_PASSES) + 1))); do \
	    $(ORFS) FLOW_VARIANT=eco ECO_PASS=$$pass ECO_PASSES=$(ECO_PASSES) run \
	        RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco_$$pass || exit 1; \
	    cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_eco_pass$$pass.odb || exit 1; \
	    if [ -f $(ECO_RESULTS)/6_0_eco_settled ]; then break; fi; \
	done
	test -f $(ECO_RESULTS)/6_0_eco_settled
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# ============================================================================
# Checks
# ============================================================================

signoff-early: place
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.odb --out build/signoff/$(DESIGN).early

check-floorplan: place
	RESULTS_DIR=$(RESULTS) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

picture: place
	ODB=$(RESULTS)/3_place.odb DUMP=$(REPORTS)/layout.dump \
	    openroad -exit -no_init -no_splash scripts/layout_dump.tcl
	python3 scripts/layout_picture.py $(REPORTS)/layout.dump $(REPORTS)/layout_placed.png

# ============================================================================
# Hand-off views and sign-off
# ============================================================================

HANDOFF := build/handoff
CHECKS  := build/checks
ECO_RESULTS := build/flow/results/sky130hd/$(DESIGN)/eco
FINAL   := $(ECO_RESULTS)/6_final.odb

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
OPENROAD        := openroad -threads 4 -exit -no_init -no_splash

handoff: eco
	$(MAKE) handoff-views

# SPEF, Liberty, LEF and netlist, one corner a session; then the
# stand-alone SDC of each mode at each corner, the pin table and the GDS
handoff-views:
	for corner in $(HANDOFF_CORNERS); do \
	    ODB=$(FINAL) CORNER=$$corner SRAM_LIB=$(VIEWS)/$(SRAM).lib OUT=$(HANDOFF) \
	        $(OPENROAD) scripts/handoff.tcl || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        ODB=$(FINAL) CORNER=$$corner MODE=$$mode SRAM_LIB=$(VIEWS)/$(SRAM).lib \
	            SPEF=$(HANDOFF)/$(DESIGN).$$corner.spef OUT=$(HANDOFF) \
	            $(OPENROAD) scripts/handoff_sdc.tcl || exit 1; \
	    done; \
	done
	ODB=$(FINAL) OUT=$(HANDOFF)/$(DESIGN).pins.csv $(OPENROAD) scripts/pin_order.tcl
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/$(DESIGN).gds

# Each view read back in a fresh session: the written SDC against the
# project's at every port, then LEF and Liberty with the kit's views against
# flat timing. Every corner runs, and any disagreement fails the target.
handoff-readback:
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        ODB=$(FINAL) CORNER=$$corner MODE=$$mode STEP=constraints SRAM_LIB=$(VIEWS)/$(SRAM).lib \
	            IN=$(HANDOFF) WORK=$(HANDOFF)/readback \
	            $(OPENROAD) scripts/handoff_readback.tcl || status=1; \
	    done; \
	    for step in flat views; do \
	        ODB=$(FINAL) CORNER=$$corner STEP=$$step SRAM_LIB=$(VIEWS)/$(SRAM).lib \
	            IN=$(HANDOFF) WORK=$(HANDOFF)/readback \
	            $(OPENROAD) scripts/handoff_readback.tcl || status=1; \
	    done; \
	done; \
	exit $$status

# The release's LEF, Liberty and pin table, committed under release/; the
# sign-off holds them equal to the views just built ([[rebuilt]])
RELEASE_VIEWS := bolan_rrx.lef bolan_rrx.slow.lib bolan_rrx.typ.lib bolan_rrx.fast.lib bolan_rrx.pins.csv

release-views:
	mkdir -p release
	for view in $(RELEASE_VIEWS); do cp $(HANDOFF)/$$view release/ || exit 1; done

# The project's own checks on the final database; each runs, and any miss
# fails the target
checks:
	status=0; \
	ODB=$(FINAL) OUT=$(CHECKS)/clock_report.md scripts/clock_report.sh || status=1; \
	python3 scripts/scan_flush.py $(FINAL) --out $(CHECKS)/scan_flush || status=1; \
	python3 scripts/reset_xcheck.py $(FINAL) --out $(CHECKS)/reset_xcheck || status=1; \
	ODB=$(FINAL) MAX_UTIL=60 openroad -exit -no_init -no_splash scripts/utilization.tcl || status=1; \
	exit $$status

# The level from a clean checkout to GDS, then the sign-off command and the
# project's own checks. It takes hours and runs outside CI.
signoff:
	rm -rf $(FLOW_WORK) build/signoff/$(DESIGN) $(CHECKS) $(HANDOFF)
	$(MAKE) handoff
	status=0; \
	$(MAKE) handoff-readback || status=1; \
	signoff run signoff/$(DESIGN).toml --record || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# ============================================================================
# Model and unit benches
# ============================================================================

cases:
	python3 model/make_cases.py

units:
	tb/unit/regen/run.sh
	tb/unit/est/run.sh
	tb/unit/win/run.sh
	$(MAKE) -C tb/unit/ctl
	$(MAKE) -C tb/unit/corr

# The workload run of the testbench, held by a harness that dates each
# phase of the rounds from the sequencer (specification, section 5.3). Its
# C++ is compiled without optimization, because the default takes eight
# minutes to build. Build and run then take about a minute each.
FIGURES     := build/figures
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := tb/bolan_rrx_port_checks.sv tb/bolan_rrx_tb.sv
KIT_MODELS  := $(SRAM_DIR)/verilog/$(SRAM).v tb/unit/win/kit_cells.sv
HARNESS     := tb/figures/round_phases.sv

$(FIGURES)/obj/round_phases: $(RTL_FILES) $(BENCH_FILES) $(HARNESS)
	mkdir -p $(FIGURES)
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module round_phases --Mdir $(FIGURES)/obj -o round_phases -MAKEFLAGS OPT_FAST=-O0 \
	    $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) $(HARNESS) \
	    > $(FIGURES)/build.log 2>&1 || (tail -n 20 $(FIGURES)/build.log; exit 1)

round-figures: $(FIGURES)/obj/round_phases
	$(FIGURES)/obj/round_phases +test=workload +period_ns=12.121 2>&1 | tee $(FIGURES)/sim.log
	grep -q '^BENCH PASS' $(FIGURES)/sim.log
	grep -q '^ROUNDS PASS' $(FIGURES)/sim.log
	! grep -q -E '^(BENCH|ROUNDS) FAIL' $(FIGURES)/sim.log

# ============================================================================
# Continuous integration
# ============================================================================

# The testbench, its coverage and the mutant draw from the sources, then the flow through
# placement (its own checks stop it on an unconstrained endpoint, an illegal
# macro or an unconnected supply), the early sign-off on the placed database
# and the floorplan and scan check. The three parts run side by side, with
# threads shared out over the machine's 15 cores.
CI_PLACE_CORES ?= 10

ci:
	$(MAKE) -j 3 --output-sync=target ci-bench ci-mutants ci-place

ci-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage -j 2 --out build/signoff/ci-bench

ci-mutants:
	signoff run signoff/$(DESIGN).toml --only mutants -j 3 --out build/signoff/ci-mutants

# The flow's own makefile is not safe to run in parallel (its floorplan
# stage then misses 2_1_floorplan.sdc), so this part runs serially
ci-place:
	$(MAKE) -j1 place NUM_CORES=$(CI_PLACE_CORES)
	$(MAKE) -j1 signoff-early
	$(MAKE) -j1 check-floorplan

clean:
	rm -rf $(FLOW_WORK) build/signoff/$(DESIGN).early $(CHECKS) $(HANDOFF)
