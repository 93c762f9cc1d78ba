# port queue against the shift queue of release 1.1, cycle for cycle at the ports
# PORT_QUEUE_RTL may name another copy of the queue, to see the proof fail on it.
PORT_QUEUE_RTL ?= rtl/ule_slice_port.sv
PORT_QUEUE_PROOF := $(BUILD)/proof/port_queue

.PHONY: port-queue-proof
port-queue-proof:
	rm -rf $(PORT_QUEUE_PROOF)
	mkdir -p $(PORT_QUEUE_PROOF)/src
	cp rtl/ule_pkg.sv proof/port_queue_miter.sv proof/port_queue.sby $(PORT_QUEUE_PROOF)/src/
	@# the formal front end takes no concurrent assertions, and the miter checks their terms
	for source in $(PORT_QUEUE_RTL) proof/ule_slice_port_shift.sv; do \
	  count=$$(grep -c '^ *assert property' $$source) || true; \
	  test "$$count" -eq 2 || { echo "port-queue-proof: $$source holds $$count concurrent assertions, 2 expected"; exit 1; }; \
	  grep -v '^ *assert property' $$source > $(PORT_QUEUE_PROOF)/src/$$(basename $$source); \
	done
	test -f $(PORT_QUEUE_PROOF)/src/ule_slice_port.sv
	cd $(PORT_QUEUE_PROOF)/src && sby -f port_queue.sby bmc prove cover
	@grep -q PASS $(PORT_QUEUE_PROOF)/src/port_queue_bmc/status
	@grep -q PASS $(PORT_QUEUE_PROOF)/src/port_queue_prove/status
	@grep -q PASS $(PORT_QUEUE_PROOF)/src/port_queue_cover/status
	@echo "port-queue-proof: pass (6 cycles from reset, and unbounded by induction; every cover reached)"
