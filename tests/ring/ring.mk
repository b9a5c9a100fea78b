# Escape ring of two bridges joined on channel 0, simulated in Icarus

RING_SIM_OUT := build/s1/ring

.PHONY: ring-sim ring-sim-drift ring-sim-bad ring-sim-lock ring-loop-mesh ring-loop-switch ring-loop-extra ring-loop-fifo

# one run that must reach the case and then deliver every packet: name, plusargs
define ring_pass_run
	echo "$(1):"
	RING_SIM_OUT=$(RING_SIM_OUT)/$(1) bash tests/ring/ring_sim.sh $(2) > $(RING_SIM_OUT)/$(1).log 2>&1 || { tail -n 12 $(RING_SIM_OUT)/$(1).log; exit 1; }
	grep -h "^the case\|^packets" $(RING_SIM_OUT)/$(1).log
endef

# Nine-flit packets with both bridges at full rate, then both at half rate, each
# filled with the links gated; then the runs that lock under the old stop rule
# and one-flit packets only, with the links open from reset.
ring-sim:
	mkdir -p $(RING_SIM_OUT)
	$(call ring_pass_run,full,+hops=6)
	$(call ring_pass_run,half,+hops=6 +half=3)
	$(call ring_pass_run,mixed_rate,+hops=6 +fill=0 +open=0 +half=1 +phase=0.87)
	$(call ring_pass_run,mixed_length,+hops=6 +fill=0 +open=0 +short=50)
	$(call ring_pass_run,one_flit,+hops=6 +fill=0 +open=0 +short=100)

# Bridge 1's clock 0.2% slow, one- and nine-flit packets, links open from
# reset. Each crossing of the stop pulse can widen it by a cycle when the clocks
# differ. With a steady low of 3 cycles the far sender takes such a pulse for a
# steady low, and at seeds 3, 9, 10 and 12 a receive path then holds 5 packets
# and the ring stops (ring-sim-bad keeps seed 10).
ring-sim-drift:
	mkdir -p $(RING_SIM_OUT)
	$(call ring_pass_run,drift_3,+hops=6 +fill=0 +open=0 +short=50 +drift +seed=3)
	$(call ring_pass_run,drift_5,+hops=6 +fill=0 +open=0 +short=50 +drift +seed=5)
	$(call ring_pass_run,drift_7,+hops=6 +fill=0 +open=0 +short=50 +drift +seed=7)
	$(call ring_pass_run,drift_9,+hops=6 +fill=0 +open=0 +short=50 +drift +seed=9)
	$(call ring_pass_run,drift_10,+hops=6 +fill=0 +open=0 +short=50 +drift +seed=10)
	$(call ring_pass_run,drift_12,+hops=6 +fill=0 +open=0 +short=50 +drift +seed=12)

# one broken design that must fail: name, patch, plusargs, what the log must
# show, and optionally a second thing it must show
define ring_bad_run
	rm -rf $(RING_SIM_OUT)/bad_$(1) && mkdir -p $(RING_SIM_OUT)/bad_$(1)
	cp -r rtl $(RING_SIM_OUT)/bad_$(1)/rtl
	patch -s -d $(RING_SIM_OUT)/bad_$(1) -p1 < tests/cases/$(2)
	echo "$(1), $(2):"
	if RING_SIM_OUT=$(RING_SIM_OUT)/bad_$(1)/out RING_SIM_RTL=$(RING_SIM_OUT)/bad_$(1)/rtl bash tests/ring/ring_sim.sh $(3) > $(RING_SIM_OUT)/bad_$(1)/log 2>&1; then \
	    echo "ring simulation passed a design with $(2)"; exit 1; \
	fi
	grep -m 1 "RING SIM FAIL.*$(4)" $(RING_SIM_OUT)/bad_$(1)/log
	$(if $(5),grep -m 1 "RING SIM FAIL.*$(5)" $(RING_SIM_OUT)/bad_$(1)/log)
endef

# Each broken rule must be caught by the ring itself. A pulse at 4 places lets a
# fifth packet in and the ring stops; a pulse of one cycle is lost at the
# half-rate bridge and the ring locks; a window of 8 sends three heads in 11
# cycles on one-flit streams, although the ring drains; four more flops in the
# stop path outrun the window and lock the mixed-rate ring with 5 packets in a
# receive path; a steady low of 3 cycles takes a widened pulse for a steady low
# when the clocks drift, and a fifth packet stops the ring.
ring-sim-bad:
	mkdir -p $(RING_SIM_OUT)
	$(call ring_bad_run,pulse_at_four,ring_pulse_at_four_places.patch,+hops=6,counts 5 places,nothing moved)
	$(call ring_bad_run,pulse_one_cycle,ring_pulse_one_cycle.patch,+hops=6 +fill=0 +open=0 +half=1 +phase=0.87,nothing moved)
	$(call ring_bad_run,window_short,ring_sender_window_short.patch,+hops=6 +fill=0 +open=0 +short=100,3 heads sent within 11)
	$(call ring_bad_run,stop_path_long,ring_stop_path_long.patch,+hops=6 +fill=0 +open=0 +half=1 +phase=0.87,5 packets in the receive path,nothing moved)
	$(call ring_bad_run,steady_low_short,ring_steady_low_short.patch,+hops=6 +fill=0 +open=0 +short=50 +drift +seed=10,5 packets in the receive path,nothing moved)

# one run that must end in the stall: name, plusargs
define ring_lock_run
	echo "$(1), old stop rule:"
	if RING_SIM_OUT=$(RING_SIM_OUT)/old/$(1) RING_SIM_RTL=$(RING_SIM_OUT)/old/rtl bash tests/ring/ring_sim.sh $(2) > $(RING_SIM_OUT)/old/$(1).log 2>&1; then \
	    echo "ring run $(1) drained under the old stop rule"; exit 1; \
	fi
	grep -A3 "ring stalled" $(RING_SIM_OUT)/old/$(1).log
	grep "RING SIM FAIL.*nothing moved" $(RING_SIM_OUT)/old/$(1).log
endef

# The skid stop level with the trickle, and a sender that stops inside a packet,
# lock the ring with one bridge at half rate, and at full rate with one- and
# nine-flit packets mixed, both with the links open from reset.
ring-sim-lock:
	rm -rf $(RING_SIM_OUT)/old && mkdir -p $(RING_SIM_OUT)/old
	cp -r rtl $(RING_SIM_OUT)/old/rtl
	patch -s -d $(RING_SIM_OUT)/old -p1 < tests/cases/ring_old_stop_rule.patch
	$(call ring_lock_run,mixed_rate,+hops=6 +fill=0 +open=0 +half=1 +phase=0.87)
	$(call ring_lock_run,mixed_length,+hops=6 +fill=0 +open=0 +short=50)

# One bridge with channels 0 and 1 joined into a loop. Mesh inputs 0 and 1 enter
# packets of dx 1 to 15, and every packet leaves the bridge on mesh port 0 or 1
# after each crossing. The die's mesh takes it back in on mesh input 3 or 2
# into places of 9 flits, so the loop runs through the ejection and injection
# queues. The first run has 200 packets from each input and a mesh path of 7
# places, the second 80 from each and 23 places. Counted in flits, the queues
# lock the first run (loop_queues_count_flits.patch).
ring-loop-mesh: export RING_SIM_BENCH := loop
ring-loop-mesh:
	mkdir -p $(RING_SIM_OUT)
	$(call ring_pass_run,loop_mesh_7,+case=mesh +places=7 +nine=50 +seed=1)
	$(call ring_pass_run,loop_mesh_23,+case=mesh +places=23 +nine=20 +seed=6 +packets=80)
	$(call ring_bad_run,loop_queues_flits,loop_queues_count_flits.patch,+case=mesh +places=7 +nine=50 +seed=1,nothing moved)

# The same loop with the receive inputs turning packets straight round, channel
# 1 at half rate and channel 0 switched between the rates every 100 to 400
# cycles, with one-flit packets. A stop pulse that meets the pause of a switch
# lasts the whole pause, and a sender that counts its low cycles toward a
# steady low lets a fifth packet into the far receive path
# (loop_restart_low_counted.patch).
ring-loop-switch: export RING_SIM_BENCH := loop
ring-loop-switch:
	mkdir -p $(RING_SIM_OUT)
	$(call ring_pass_run,loop_switch_1,+case=switch +seed=1)
	$(call ring_bad_run,loop_restart,loop_restart_low_counted.patch,+case=switch +seed=3,5 packets in the receive path,nothing moved)

# More mesh path sizes, mixes and seeds, outside CI for their run time. With 0
# places the mesh ports are wired straight to the mesh inputs.
ring-loop-extra: export RING_SIM_BENCH := loop
ring-loop-extra:
	mkdir -p $(RING_SIM_OUT)
	$(call ring_pass_run,loop_mesh_7_fifth,+case=mesh +places=7 +nine=20 +seed=2)
	$(call ring_pass_run,loop_mesh_direct,+case=mesh +places=0 +nine=50 +seed=9)
	$(call ring_pass_run,loop_mesh_1,+case=mesh +places=1 +nine=50 +seed=3 +packets=80)
	$(call ring_pass_run,loop_mesh_3,+case=mesh +places=3 +nine=20 +seed=4 +packets=80)
	$(call ring_pass_run,loop_mesh_12,+case=mesh +places=12 +nine=50 +seed=5 +packets=80)
	$(call ring_pass_run,loop_switch_3,+case=switch +seed=3)
	$(call ring_pass_run,loop_switch_4,+case=switch +seed=4)

# A plain flit FIFO of 64 flits for the die's mesh, which follows no place
# rule. The outcome is only shown.
ring-loop-fifo: export RING_SIM_BENCH := loop
ring-loop-fifo:
	mkdir -p $(RING_SIM_OUT)
	RING_SIM_OUT=$(RING_SIM_OUT)/loop_fifo bash tests/ring/ring_sim.sh +case=mesh +fifo=64 +nine=50 +seed=1 > $(RING_SIM_OUT)/loop_fifo.log 2>&1 || true
	grep -h "^packets\|RING SIM PASS\|nothing moved" $(RING_SIM_OUT)/loop_fifo.log
