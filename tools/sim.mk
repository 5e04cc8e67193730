# Testbench runs with Poppy (make bench) and with Verilator (make bench-verilator)

SIM_DIR ?= $(BUILD)/sim
BENCH_TOP = stereo_occ_tb
BENCH_FILES = tb/stereo_occ_tb_pkg.sv tb/ahb_master.sv tb/stereo_occ_tb.sv
BENCH_RTL := $(or $(RTL_FILES),$(sort $(wildcard rtl/*.sv)))
BENCH_RUNS ?= workload gaps@1 gaps@2 gaps@3 rows config sync core_reset fabric_reset regs
BENCH_PERIOD_NS = 0.6734
BENCH_THREADS ?= 4
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog

.PHONY: bench bench-verilator bench-models

# Kit models for simulation, never committed. The cells are renamed to the _L
# flavour that the RTL instantiates. The shipped SRAM models OR each write into
# the old word, so the copies write the word as given.
bench-models: $(SIM_DIR)/kit/models.f

$(SIM_DIR)/kit/models.f:
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $(KIT_VERILOG)/stdcell/asap7sc7p5t_*_RVT_*.v; do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(@D)/$$(basename $$file | sed 's/_RVT_/_LVT_/'); \
	done
	for name in fakeram_256x128 fakeram7_256x32; do \
	  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $(KIT_VERILOG)/$$name.v > $(@D)/$$name.v; \
	  grep -q 'mem\[addr_in\] <= wd_in;' $(@D)/$$name.v || { echo "$$name: write not replaced"; exit 1; }; \
	done
	ls $(@D)/*.v | sed 's/^/-v /' > $@

$(SIM_DIR)/bench.f: $(SIM_DIR)/kit/models.f $(BENCH_RTL) $(BENCH_FILES)
	{ cat $<; printf '%s\n' $(BENCH_RTL) $(BENCH_FILES); } > $@

# Runs every entry of BENCH_RUNS (NAME or NAME@SEED) with the command in $(1),
# from the project's root, and prints each run's time. A run passes when it
# exits 0 and its last line, other than the simulator's own, is BENCH PASS.
define bench_loop
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; total_start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	  plusargs="+test=$${run%@*}"; \
	  case $$run in *@*) plusargs="$$plusargs +seed=$${run#*@}";; esac; \
	  log=$(SIM_DIR)/logs/$(2)-$$run.log; \
	  start=$$(date +%s%N); \
	  $(1) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-16s %-5s %4d.%02d s  %s\n' $$run $$verdict $$((milliseconds / 1000)) $$((milliseconds % 1000 / 10)) \
	    "$$(grep -m1 -e 'FIGURE pairs_per_cycle' -e ' FAIL ' $$log)"; \
	done; \
	milliseconds=$$(( ($$(date +%s%N) - total_start) / 1000000 )); \
	printf 'all runs %d.%02d s, %d failed (logs in %s)\n' $$((milliseconds / 1000)) $$((milliseconds % 1000 / 10)) \
	  $$failed $(SIM_DIR)/logs; \
	[ $$failed -eq 0 ]
endef

bench: $(SIM_DIR)/bench.f
	$(call bench_loop,poppy sim -f $< --top $(BENCH_TOP) --cache $(SIM_DIR)/poppy --build-threads $(BENCH_THREADS) --threads 1,poppy)

$(SIM_DIR)/verilator/$(BENCH_TOP): $(SIM_DIR)/bench.f
	rm -rf $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top $(BENCH_TOP) \
	  -j $(BENCH_THREADS) --Mdir $(@D) -o $(BENCH_TOP) -f $< > $(SIM_DIR)/verilator-build.log 2>&1 \
	  || { grep -m 20 '%Error' $(SIM_DIR)/verilator-build.log; exit 1; }

bench-verilator: $(SIM_DIR)/verilator/$(BENCH_TOP)
	$(call bench_loop,$<,verilator)
