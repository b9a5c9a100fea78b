# Protocol models, checked with rumur

MODEL_SRC := model
MODEL_OUT := build/model
MODEL_TIME := 300
MODEL_THREADS := 4
MODELS := escape_ring escape_ring_rx
MODELS += escape_ring_lock
MODELS += escape_ring_places
MODELS += escape_ring_pulse
MODELS += $(addprefix seam_link_,full ours_half far_half both_half)

RUMUR_FLAGS := --deadlock-detection off --pack-state off --threads $(MODEL_THREADS)

.PHONY: model model-findings

model: $(addprefix $(MODEL_OUT)/,$(addsuffix .result,$(MODELS)))

# A verifier that finds an error, crashes or runs out of time leaves no result file.
$(MODEL_OUT)/%.result: $(MODEL_SRC)/%.m
	mkdir -p $(MODEL_OUT)
	rm -f $@
	rumur $(RUMUR_FLAGS) --output $(MODEL_OUT)/$*.c $<
	gcc -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	timeout $(MODEL_TIME) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1
	grep -q "No error found" $(MODEL_OUT)/$*.log
	grep -a "states, .* rules fired" $(MODEL_OUT)/$*.log > $@

$(MODEL_OUT)/%.result: $(MODEL_OUT)/%.m
	rm -f $@
	rumur $(RUMUR_FLAGS) --output $(MODEL_OUT)/$*.c $<
	gcc -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	timeout $(MODEL_TIME) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1
	grep -q "No error found" $(MODEL_OUT)/$*.log
	grep -a "states, .* rules fired" $(MODEL_OUT)/$*.log > $@

# The seam link, one pair of rates each and without rate switches, since the
# whole model does not finish within the time limit. With our side at half
# rate the liveness pass alone takes longer than that, so those two runs check
# only the invariants and assertions.
SEAM_RATES_full := -e 's/START_RATES: 4;/START_RATES: 0;/'
SEAM_RATES_ours_half := -e 's/START_RATES: 4;/START_RATES: 1;/' -e '/^liveness/,$$d'
SEAM_RATES_far_half := -e 's/START_RATES: 4;/START_RATES: 2;/'
SEAM_RATES_both_half := -e 's/START_RATES: 4;/START_RATES: 3;/' -e '/^liveness/,$$d'

$(MODEL_OUT)/seam_link_%.m: $(MODEL_SRC)/seam_link.m
	mkdir -p $(MODEL_OUT)
	sed -e 's/RATE_SWITCHES: true;/RATE_SWITCHES: false;/' $(SEAM_RATES_$*) $< > $@

# Variants that break a rule of the plan; each must end in a counterexample.
FINDINGS := seam_link_stretched_pulse seam_link_pulse_four
FINDINGS += escape_ring_inject_through escape_ring_continue_turn
FINDINGS += escape_ring_lock_mixed_rate escape_ring_lock_short_head
FINDINGS += escape_ring_places_rule1 escape_ring_places_rule2_late_release
FINDINGS += escape_ring_places_late_release
FINDINGS += escape_ring_pulse_seen_short escape_ring_pulse_window_short escape_ring_pulse_one_cycle

# A steady low of 3 cycles, as first planned, at full rate: a synchronizer
# that takes the pulse's fall at a coincident edge and its rise one edge late
# stretches it to 3 cycles, which the sender takes for the steady low, and a
# second head takes a fifth place.
$(MODEL_OUT)/seam_link_stretched_pulse.m: $(MODEL_SRC)/seam_link.m
	mkdir -p $(MODEL_OUT)
	sed -e 's/STEADY_LOW: 6;/STEADY_LOW: 3;/' -e 's/RATE_SWITCHES: true;/RATE_SWITCHES: false;/' \
	    -e 's/START_RATES: 4;/START_RATES: 0;/' $< > $@

# a pulse with four places counted lets in a fifth packet
$(MODEL_OUT)/seam_link_pulse_four.m: $(MODEL_SRC)/seam_link.m
	mkdir -p $(MODEL_OUT)
	sed -e 's/PULSE_LEVEL: 3;/PULSE_LEVEL: 4;/' \
	    -e 's/RATE_SWITCHES: true;/RATE_SWITCHES: false;/' -e 's/START_RATES: 4;/START_RATES: 0;/' $< > $@

$(MODEL_OUT)/escape_ring_inject_through.m: $(MODEL_SRC)/escape_ring.m
	mkdir -p $(MODEL_OUT)
	sed -e 's/INJ_CLASS: 0;/INJ_CLASS: 1;/' $< > $@

$(MODEL_OUT)/escape_ring_continue_turn.m: $(MODEL_SRC)/escape_ring.m
	mkdir -p $(MODEL_OUT)
	sed -e 's/RX_CLASS: 1;/RX_CLASS: 2;/' $< > $@

# The full ring locks with one bridge at half rate, whose stop takes longer to
# reach the far transmitter, and at full rate when the packet that takes the
# last place has one flit. A half-rate bridge's skid reaches 18 in the model.
$(MODEL_OUT)/escape_ring_lock_mixed_rate.m: $(MODEL_SRC)/escape_ring_lock.m
	mkdir -p $(MODEL_OUT)
	sed -e 's/HALF_BRIDGES: 0;/HALF_BRIDGES: 1;/' -e 's/SKID_TOP: 14;/SKID_TOP: 18;/' $< > $@

$(MODEL_OUT)/escape_ring_lock_short_head.m: $(MODEL_SRC)/escape_ring_lock.m
	mkdir -p $(MODEL_OUT)
	sed -e 's/SHORT_HEADS: false;/SHORT_HEADS: true;/' $< > $@

model-findings: $(addprefix $(MODEL_OUT)/,$(addsuffix .trace,$(FINDINGS)))

$(MODEL_OUT)/%.trace: $(MODEL_OUT)/%.m
	rm -f $@
	rumur $(RUMUR_FLAGS) --output $(MODEL_OUT)/$*.c $<
	gcc -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	timeout $(MODEL_TIME) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1; test $$? -ne 124
	grep -q "error(s) found" $(MODEL_OUT)/$*.log
	cp $(MODEL_OUT)/$*.log $@

# Stop at three counted places with two heads unaccounted, as once proposed: the
# place kept for heads in flight is never used once the wire is quiet, and the
# full ring locks with three packets in each receive path.
$(MODEL_OUT)/escape_ring_places_rule1.m: $(MODEL_SRC)/escape_ring_places.m
	mkdir -p $(MODEL_OUT)
	sed -e 's/STOP_RULE: 3;/STOP_RULE: 1;/' $< > $@

# A place returned only when the next packet starts to leave stays counted
# behind a front that waits for the stage, and the ring locks under either rule.
$(MODEL_OUT)/escape_ring_places_rule2_late_release.m: $(MODEL_SRC)/escape_ring_places.m
	mkdir -p $(MODEL_OUT)
	sed -e 's/STOP_RULE: 3;/STOP_RULE: 2;/' -e 's/RELEASE_LATE: false;/RELEASE_LATE: true;/' $< > $@

$(MODEL_OUT)/escape_ring_places_late_release.m: $(MODEL_SRC)/escape_ring_places.m
	mkdir -p $(MODEL_OUT)
	sed -e 's/RELEASE_LATE: false;/RELEASE_LATE: true;/' $< > $@

# A sender that takes a second low cycle for the steady level sends two one-flit
# heads on one pulse, and the receive path counts five places.
$(MODEL_OUT)/escape_ring_pulse_seen_short.m: $(MODEL_SRC)/escape_ring_pulse.m
	mkdir -p $(MODEL_OUT)
	sed -e 's/PULSE_SEEN: 5;/PULSE_SEEN: 1;/' $< > $@

# With one bridge at half rate a window of 10 cycles lets a third head out on
# the steady low before the stop that counts the first reaches the sender.
$(MODEL_OUT)/escape_ring_pulse_window_short.m: $(MODEL_SRC)/escape_ring_pulse.m
	mkdir -p $(MODEL_OUT)
	sed -e 's/WINDOW: 11;/WINDOW: 10;/' -e 's/HALF_BRIDGES: 0;/HALF_BRIDGES: 1;/' $< > $@

# A pulse of one cycle falls between the edges of a half-rate receiver each time
# it comes, and the ring locks. Two of the three start choices keep the run
# within the time limit.
$(MODEL_OUT)/escape_ring_pulse_one_cycle.m: $(MODEL_SRC)/escape_ring_pulse.m
	mkdir -p $(MODEL_OUT)
	sed -e 's/PULSE_CYCLES: 2;/PULSE_CYCLES: 1;/' -e 's/HALF_BRIDGES: 0;/HALF_BRIDGES: 1;/' -e 's/STARTS: 3;/STARTS: 2;/' $< > $@
