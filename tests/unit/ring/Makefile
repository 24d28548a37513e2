# Ring node, register file and SRAM access: unit testbench (Verilator)

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/ring
RTL := $(ROOT)/rtl
SEEDS ?= 1 2 3

SOURCES := $(RTL)/rupert_pkg.sv $(RTL)/ring_node.sv $(RTL)/core_regs.sv $(RTL)/mem_access.sv \
	$(RTL)/reset_sync.sv sync_bit_model.sv clock_gate_model.sv ring_tb.sv

.PHONY: all run fault clean

all: run fault

$(BUILD)/Vring_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
		--top-module ring_tb --Mdir $(BUILD)/obj -o $(BUILD)/Vring_tb $(SOURCES) > $(BUILD)/build.log 2>&1 \
		|| (tail -n 40 $(BUILD)/build.log; exit 1)

run: $(BUILD)/Vring_tb
	@for seed in $(SEEDS); do \
		$(BUILD)/Vring_tb +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed > $(BUILD)/seed$$seed.log 2>&1; \
		{ grep -q "^BENCH PASS" $(BUILD)/seed$$seed.log && ! grep -q "BENCH FAIL\|BENCH ERROR" $(BUILD)/seed$$seed.log; } || { tail -n 25 $(BUILD)/seed$$seed.log; echo "seed $$seed failed"; exit 1; }; \
		echo "seed $$seed: BENCH PASS"; \
	done

# The ring data check must fail on the bench fault that flips a bit of the
# write data into the core halfway through a request.
fault: $(BUILD)/Vring_tb
	@$(BUILD)/Vring_tb +seed=1 +fault=ring_data_mid_request +verilator+rand+reset+2 +verilator+seed+1 > $(BUILD)/fault_ring_data.log 2>&1; \
	if grep -q "^BENCH PASS" $(BUILD)/fault_ring_data.log; then \
		echo "FAIL: the ring bench passed with the ring data changed mid-request"; exit 1; \
	elif grep -q "ring data into the core changed while ring_request was high" $(BUILD)/fault_ring_data.log && \
	     grep -q "^BENCH FAIL" $(BUILD)/fault_ring_data.log; then \
		grep -m 1 "ring data into the core changed" $(BUILD)/fault_ring_data.log; \
		echo "PASS: the ring data check rejects data changed mid-request"; \
	else \
		tail -n 25 $(BUILD)/fault_ring_data.log; echo "FAIL: the ring bench failed for another reason"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)/obj $(BUILD)/Vring_tb $(BUILD)/*.log
