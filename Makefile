# Blansko-ER build and checks
SHELL := /bin/bash
THREADS ?= 8
# the partition's sign-off runs beside the top's flow in 'make -j3 signoff'
CHANNEL_THREADS ?= $(THREADS)
# sign-off writes its figures to runs/signoff.csv; SIGNOFF_RECORD= leaves it
SIGNOFF_RECORD ?= --record
SIGNOFF ?= signoff
LEVELS := er_channel blansko_er

.PHONY: all ci mutant-proof signoff signoff-er_channel signoff-blansko_er release release-er_channel release-blansko_er bench bench-channel bench-top early early-channel early-top check-floorplan-ci reset-sim reset-sim-bad bench-starve-bad clean

all: finish-er_channel final-views-er_channel finish-blansko_er

include flow/flow.mk
include scripts/reports.mk
include flow/handoff.mk
include model/model.mk
include tests/ring/ring.mk
include tests/rate_switch/rate_switch.mk

# function checks on the RTL; each level writes to its own folder
bench: bench-channel bench-top

bench-top:
	$(SIGNOFF) run signoff/blansko_er.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/blansko_er.function

bench-channel:
	$(SIGNOFF) run signoff/er_channel.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/er_channel.function

# The bench must fail on a copy whose ejection outputs count a waiting through
# head of receive input 1 as local, and only at the starve test's wait bound.
# Sign-off reads its inputs from the folder it runs in, so the copy holds
# everything the bench check reads.
bench-starve-bad:
	rm -rf build/starve_bad && mkdir -p build/starve_bad
	cp -r rtl tb designs signoff model constraints build/starve_bad/
	patch -s -d build/starve_bad -p1 < tests/cases/eject_through_counted_as_local.patch
	if (cd build/starve_bad && $(SIGNOFF) run signoff/blansko_er.toml --only bench -j 4 --out out > log 2>&1); then \
	    echo "bench passed a design whose ejection outputs count through heads as local"; exit 1; \
	fi
	grep "^ *fail run/test=starve: BENCH FAIL at [0-9.]* ns: a place freed on a full ejection output reached the waiting through head's far transmitter after [0-9]* cycles, bound 24," build/starve_bad/log \
	  || { tail -n 12 build/starve_bad/log; exit 1; }
	if grep "^        " build/starve_bad/log | grep -v "^        note: \|fail run/test=starve: .* bound 24,"; then \
	    echo "bench failed on more than the starve test's wait bound"; exit 1; \
	fi

# constraints and taps before routing: the partition as CI places it, the top
# from its netlist
early: early-channel early-top

early-channel: $(FLOW_BUILD)/er_channel/3_1_global_place.odb
	$(SIGNOFF) run signoff/er_channel.toml --early build/er_channel/3_1_global_place.odb -j $(THREADS) --out build/signoff/er_channel.early

early-top: $(FLOW_BUILD)/blansko_er/synth.v
	$(SIGNOFF) run signoff/blansko_er.toml --early build/blansko_er/synth.v -D channel_views=build/er_channel/placed_views \
	  -j $(THREADS) --out build/signoff/blansko_er.early

# floorplan and scan targets on the partition as CI places it
check-floorplan-ci: $(FLOW_BUILD)/er_channel/3_1_global_place.odb
	@$(call level_env,er_channel) CHECK_ODB=$< $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# four-state reset simulation in Icarus
reset-sim:
	bash scripts/reset_sim.sh

ci: bench bench-starve-bad early ci-flow sdc-uncertainty-ci check-floorplan-ci test-check-floorplan reset-sim reset-sim-bad mutant-proof ring-sim ring-sim-drift ring-sim-lock ring-sim-bad ring-loop-mesh ring-loop-switch

# The top's surviving mutant (completing held at 0 while idle) is proved to
# change no output of its module; the same proof must fail on held at 1.
mutant-proof:
	bash tests/proofs/receive_input_mutant.sh tests/cases/receive_input_completing_stuck0.patch build/proofs/stuck0 > build/proofs_stuck0.log 2>&1 || { tail -n 5 build/proofs_stuck0.log; exit 1; }
	grep -h "PROVED EQUAL" build/proofs_stuck0.log
	if bash tests/proofs/receive_input_mutant.sh tests/cases/receive_input_completing_stuck1.patch build/proofs/stuck1 > build/proofs_stuck1.log 2>&1; then \
	    echo "the proof passed a mutant that changes an output"; exit 1; \
	fi
	grep -h "DIFFERS" build/proofs_stuck1.log

# Sign-off: both levels to GDS, the command on each, and our own checks.
# Each level's run writes to its own folder.
signoff: signoff-er_channel signoff-blansko_er rate-switch-gls rate-switch-gls-bad flat-timing clock-report layout-figures test-reports scan-sim-final scan-sim-bad reset-sim \
  sdc-uncertainty test-sdc-uncertainty \
  check-floorplan-er_channel check-floorplan-blansko_er test-check-floorplan-top

signoff-er_channel: finish-er_channel
	$(SIGNOFF) run signoff/er_channel.toml -j $(CHANNEL_THREADS) $(SIGNOFF_RECORD) --out build/signoff/er_channel

# the top's levels item reads the partition's verdict on the same GDS, so the
# partition's run has to end first
signoff-blansko_er: finish-blansko_er final-views-er_channel signoff-er_channel
	$(SIGNOFF) run signoff/blansko_er.toml -j $(THREADS) $(SIGNOFF_RECORD) --out build/signoff/blansko_er

# release bars on the signed-off layouts: an open item fails
release: release-er_channel release-blansko_er

release-er_channel: finish-er_channel
	$(SIGNOFF) run signoff/er_channel.toml --release -j $(CHANNEL_THREADS) --out build/signoff/er_channel.release

release-blansko_er: finish-blansko_er final-views-er_channel
	$(SIGNOFF) run signoff/blansko_er.toml --release -j $(THREADS) --out build/signoff/blansko_er.release

clean:
	rm -rf build/er_channel build/blansko_er build/signoff

# the reset simulation must fail on a design whose output valid loses its reset
reset-sim-bad:
	rm -rf build/reset_sim_bad && mkdir -p build/reset_sim_bad
	cp -r rtl build/reset_sim_bad/rtl
	patch -s -d build/reset_sim_bad -p1 < tests/cases/reset_sim_lost_reset.patch
	if RESET_SIM_OUT=build/reset_sim_bad/out RESET_SIM_RTL=build/reset_sim_bad/rtl bash scripts/reset_sim.sh > build/reset_sim_bad/log 2>&1; then \
	    echo "reset simulation passed a design with a lost reset"; exit 1; \
	else \
	    grep "RESET SIM FAIL" build/reset_sim_bad/log; \
	fi
