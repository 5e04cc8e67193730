# Testbench runs with Poppy (make bench, make xcheck) and with Verilator (make bench-verilator, make bench-netlist)

SIM_DIR ?= $(BUILD)/sim
BENCH_TOP = stereo_occ_tb
BENCH_FILES = tb/stereo_occ_tb_pkg.sv tb/ahb_master.sv tb/stereo_occ_tb.sv
BENCH_RTL := $(or $(RTL_FILES),$(sort $(wildcard rtl/*.sv)))
BENCH_PERIOD_NS = 0.6734
BENCH_THREADS ?= 4
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog

# The runs of design.json, one word each with commas between the plusargs (test=gaps,seed=1)
BENCH_DESIGN ?= design.json
design_bench_runs = $(shell $(PYTHON) -c "import json; print(' '.join(','.join(word.lstrip('+') for word in run.split()) \
  for run in json.load(open('$(1)'))['bench']['plusargs']))")
BENCH_RUNS ?= $(call design_bench_runs,$(BENCH_DESIGN))

.PHONY: bench bench-verilator bench-netlist bench-models xcheck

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

# Rewritten when a listed file is newer or the list itself changes (RTL_FILES on the command line)
$(SIM_DIR)/bench.f: $(SIM_DIR)/kit/models.f $(BENCH_RTL) $(BENCH_FILES) FORCE
	@{ cat $<; printf '%s\n' $(BENCH_RTL) $(BENCH_FILES); } > $@.new
	@if cmp -s $@.new $@ && [ -z "$(filter-out FORCE,$?)" ]; then rm $@.new; else mv $@.new $@; fi

# Runs every entry of $(3) with the command in $(1), from the project's root, and
# prints each run's time. A run passes when it exits 0 and its last line, other
# than the simulator's own, is BENCH PASS.
define bench_loop
	@test -n "$(strip $(3))" || { echo "no bench runs listed"; exit 1; }
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; total_start=$$(date +%s%N); \
	for run in $(3); do \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(SIM_DIR)/logs/$(2)-$$run.log; \
	  start=$$(date +%s%N); \
	  $(1) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-28s %-5s %4d.%02d s  %s\n' $$run $$verdict $$((milliseconds / 1000)) $$((milliseconds % 1000 / 10)) \
	    "$$(grep -m1 -e 'FIGURE pairs_per_cycle' -e ' FAIL ' $$log)"; \
	done; \
	milliseconds=$$(( ($$(date +%s%N) - total_start) / 1000000 )); \
	printf 'all runs %d.%02d s, %d failed (logs in %s)\n' $$((milliseconds / 1000)) $$((milliseconds % 1000 / 10)) \
	  $$failed $(SIM_DIR)/logs; \
	[ $$failed -eq 0 ]
endef

POPPY_RUN = poppy sim -f $(SIM_DIR)/bench.f --top $(BENCH_TOP) --cache $(SIM_DIR)/poppy \
  --build-threads $(BENCH_THREADS) --threads 1

bench: $(SIM_DIR)/bench.f
	$(call bench_loop,$(POPPY_RUN),poppy,$(BENCH_RUNS))

# Four-state run from power-up. Every register of the RTL starts unknown here,
# and the bench fails on an unknown control output once both resets have acted.
XCHECK_RUNS ?= test=xcheck

xcheck: $(SIM_DIR)/bench.f
	$(call bench_loop,$(POPPY_RUN),xcheck,$(XCHECK_RUNS))

# The four-state run on ECO 1's patched copy of the sources (flow/eco1.mk)
.PHONY: eco1-xcheck
eco1-xcheck: eco1-src
	$(MAKE) --no-print-directory xcheck SIM_DIR=$(ECO1_DIR)/sim $(ECO1_BENCH_ARGS)

# Every run of ECO 1's patched design description, on its patched copy of the sources
.PHONY: eco1-bench eco1-faults
ECO1_BENCH_ARGS = RTL_FILES="$(ECO1_RTL)" BENCH_FILES="$(addprefix $(ECO1_SRC)/,$(BENCH_FILES))"
eco1-bench: eco1-src
	$(MAKE) --no-print-directory bench SIM_DIR=$(ECO1_DIR)/sim $(ECO1_BENCH_ARGS) BENCH_DESIGN=$(ECO1_DESIGN)

# Faults in an ECO's logic, one at a time on a copy of the RTL in its patched sources $(2), from
# the list in $(3) (name@file@text that stands once@its replacement). Each must make one of the
# runs in $(4) end in BENCH FAIL; a fault that every run passes survives, and one whose copy does
# not build is an error. The faults' folders go under $(5), and $(1) names the ECO in the summary.
define eco_faults
	@rm -rf $(5)
	@total=0; survived=0; errors=0; \
	while IFS='@' read -r name file before after; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  total=$$((total + 1)); dir=$(5)/$$name; mkdir -p $$dir; \
	  cp -r $(2)/rtl $$dir/; \
	  if ! $(PYTHON) scripts/apply_fault.py $$dir/$$file "$$before" "$$after"; then errors=$$((errors + 1)); continue; fi; \
	  $(MAKE) --no-print-directory bench SIM_DIR=$$dir/sim RTL_FILES="$(addprefix $$dir/,$(RTL_FILES))" \
	    BENCH_FILES="$(addprefix $(2)/,$(BENCH_FILES))" BENCH_RUNS="$(4)" > $$dir/bench.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "fault $$name: SURVIVED"; survived=$$((survived + 1)); \
	  elif grep -q 'BENCH FAIL' $$dir/sim/logs/*.log 2>/dev/null; then \
	    echo "fault $$name: caught by $$(grep -l 'BENCH FAIL' $$dir/sim/logs/*.log | sed 's|.*/poppy-||; s|\.log$$||' | tr '\n' ' ')"; \
	  else echo "fault $$name: ERROR, no run ended in BENCH FAIL (see $$dir/bench.log)"; errors=$$((errors + 1)); fi; \
	done < $(3); \
	echo "$(1) faults: $$total tried, $$survived survived, $$errors could not be judged"; \
	[ $$total -gt 0 ] && [ $$survived -eq 0 ] && [ $$errors -eq 0 ]
endef

# ECO 1's faults, from tests/cases/eco1_faults.txt
ECO1_FAULTS = tests/cases/eco1_faults.txt
ECO1_FAULT_RUNS ?= test=err_irq test=regs
ECO1_FAULT_DIR = $(ECO1_DIR)/faults
eco1-faults: eco1-src
	$(call eco_faults,eco1,$(ECO1_SRC),$(ECO1_FAULTS),$(ECO1_FAULT_RUNS),$(ECO1_FAULT_DIR))

# Every run of ECO 2's patched design description, the four-state run and the faults of
# tests/cases/eco2_faults.txt, on its patched copy of the sources (flow/eco2.mk)
.PHONY: eco2-bench eco2-xcheck eco2-faults
ECO2_BENCH_ARGS = RTL_FILES="$(ECO2_RTL)" BENCH_FILES="$(addprefix $(ECO2_SRC)/,$(BENCH_FILES))"
eco2-bench: eco2-src
	$(MAKE) --no-print-directory bench SIM_DIR=$(ECO2_DIR)/sim $(ECO2_BENCH_ARGS) BENCH_DESIGN=$(ECO2_DESIGN)

eco2-xcheck: eco2-src
	$(MAKE) --no-print-directory xcheck SIM_DIR=$(ECO2_DIR)/sim $(ECO2_BENCH_ARGS)

ECO2_FAULTS = tests/cases/eco2_faults.txt
ECO2_FAULT_RUNS ?= test=cfg_done test=regs
ECO2_FAULT_DIR = $(ECO2_DIR)/faults
eco2-faults: eco2-src
	$(call eco_faults,eco2,$(ECO2_SRC),$(ECO2_FAULTS),$(ECO2_FAULT_RUNS),$(ECO2_FAULT_DIR))

# Release 1.3's runs at the 1.65 GHz grade's clock ratio, on its patched sources. The bench keeps
# hclk at 2.5 times period_ns and stretches core_clk alone by slow_core, so 0.9 gives core_clk
# 606.1 ps beside hclk 1683.5 ps. Logs go under $(FAST_SIM_DIR), apart from release 1.3's.
.PHONY: fast-bench fast-bench-verilator fast-bench-cases
FAST_SIM_DIR = $(BUILD)/fast/sim
FAST_SLOW_CORE = 0.9
comma := ,
bench_test = $(patsubst test=%,%,$(filter test=%,$(subst $(comma), ,$(1))))

# Tests left out, because cfg_done rejects any slow_core and slow_commit's own value comes first
FAST_BENCH_REFUSED = slow_commit interrupts
FAST_REFUSAL_slow_commit = it sets slow_core=6.3 itself, and the bench reads only the first slow_core given
FAST_REFUSAL_interrupts = it ends with run cfg_done, which fails on any slow_core other than 1

FAST_DESIGN_RUNS = $(call design_bench_runs,$(ECO2_DESIGN))
FAST_LEFT_OUT = $(foreach run,$(FAST_DESIGN_RUNS),$(if $(filter $(FAST_BENCH_REFUSED),$(call bench_test,$(run))),$(run)))
FAST_BENCH_RUNS ?= $(addsuffix $(comma)slow_core=$(FAST_SLOW_CORE),$(filter-out $(FAST_LEFT_OUT),$(FAST_DESIGN_RUNS)))

# A run that drops slow_core still ends in BENCH PASS, so every log must also show both periods.
# $(1) is the log prefix of bench_loop and $(2) the runs.
define fast_periods
	@periods="core_clk period $$(awk 'BEGIN { printf "%.4f", $(BENCH_PERIOD_NS) * $(FAST_SLOW_CORE) }') ns, hclk period \
	$$(awk 'BEGIN { printf "%.4f", $(BENCH_PERIOD_NS) * 2.5 }') ns"; wrong=0; \
	for run in $(2); do \
	  grep -q "$$periods" $(FAST_SIM_DIR)/logs/$(1)-$$run.log || { echo "$$run: no run with $$periods"; wrong=$$((wrong + 1)); }; \
	done; \
	[ $$wrong -eq 0 ] && echo "every run with $$periods"
endef

fast-bench: eco2-src
	@$(foreach run,$(FAST_LEFT_OUT),echo "left out: $(run), as $(or $(FAST_REFUSAL_$(call bench_test,$(run))),no reason is given)";)
	@test -n "$(strip $(FAST_BENCH_RUNS))" || { echo "fast-bench: no runs of $(ECO2_DESIGN) left to take slow_core"; exit 1; }
	$(MAKE) --no-print-directory bench SIM_DIR=$(FAST_SIM_DIR) $(ECO2_BENCH_ARGS) BENCH_RUNS="$(FAST_BENCH_RUNS)"
	$(call fast_periods,poppy,$(FAST_BENCH_RUNS))

# The workload run alone in Verilator, which sign-off runs the bench in
FAST_VERILATOR_RUNS = test=workload$(comma)slow_core=$(FAST_SLOW_CORE)
fast-bench-verilator: eco2-src
	$(MAKE) --no-print-directory bench-verilator SIM_DIR=$(FAST_SIM_DIR) $(ECO2_BENCH_ARGS) BENCH_RUNS="$(FAST_VERILATOR_RUNS)"
	$(call fast_periods,verilator,$(FAST_VERILATOR_RUNS))

# Bad inputs of fast-bench: every test refused, a run of cfg_done, and slow_commit given 0.9 after
# its own 6.3. Their runs build the bench in a folder of their own.
fast-bench-cases: CASES_DIR = $(FAST_SIM_DIR)/cases
fast-bench-cases: eco2-src
	@mkdir -p $(CASES_DIR)
	$(call expect_failure,fast-bench-none,$(MAKE) --no-print-directory fast-bench FAST_SIM_DIR=$(CASES_DIR)/sim \
	  FAST_BENCH_REFUSED="$(sort $(foreach run,$(FAST_DESIGN_RUNS),$(call bench_test,$(run))))",no runs of .* left to take slow_core)
	$(call expect_failure,fast-bench-cfg-done,$(MAKE) --no-print-directory fast-bench FAST_SIM_DIR=$(CASES_DIR)/sim \
	  FAST_BENCH_RUNS=test=cfg_done$(comma)slow_core=$(FAST_SLOW_CORE),FAIL run cfg_done .* takes no \+slow_core)
	$(call expect_failure,fast-bench-dropped,$(MAKE) --no-print-directory fast-bench FAST_SIM_DIR=$(CASES_DIR)/sim \
	  FAST_BENCH_RUNS=test=slow_commit$(comma)slow_core=6.3$(comma)slow_core=$(FAST_SLOW_CORE),slow_commit.*: no run with core_clk period 0.6061)
	@echo "fast-bench failed on each of its bad inputs"

$(SIM_DIR)/verilator/$(BENCH_TOP): $(SIM_DIR)/bench.f
	rm -rf $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top $(BENCH_TOP) \
	  -j $(BENCH_THREADS) --Mdir $(@D) -o $(BENCH_TOP) -f $< > $(SIM_DIR)/verilator-build.log 2>&1 \
	  || { grep -m 20 '%Error' $(SIM_DIR)/verilator-build.log; exit 1; }

bench-verilator: $(SIM_DIR)/verilator/$(BENCH_TOP)
	$(call bench_loop,$<,verilator,$(BENCH_RUNS))

# The bench on a netlist, the synthesized one unless BENCH_NETLIST names another.
# Registers and memories start from random values.
BENCH_NETLIST ?= $(BUILD)/synth/d$(DISP_RANGE)/$(DESIGN_TOP).v
NETLIST_SIM_DIR = $(SIM_DIR)/netlist

# Verilator runs the kit's UDP flip-flop with a race, so that a value passes
# every stage of a shift register at one edge. The netlist therefore takes the
# kit's behavioural DFFHQN models (dff.v) in place of those in the SEQ file.
$(NETLIST_SIM_DIR)/kit/models.f: $(SIM_DIR)/kit/models.f
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $(filter-out %_SEQ_LVT_TT_220101.v,$(wildcard $(<D)/*.v)); do cp $$file $(@D); done
	awk '/^module DFFHQNx[0-9]_ASAP7_75t_L / { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' \
	  $(<D)/asap7sc7p5t_SEQ_LVT_TT_220101.v > $(@D)/asap7sc7p5t_SEQ_LVT_TT_220101.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(KIT_VERILOG)/stdcell/dff.v > $(@D)/dff.v
	grep -q 'module DFFHQNx1_ASAP7_75t_L' $(@D)/dff.v || { echo "dff.v: DFFHQNx1 not found"; exit 1; }
	ls $(@D)/*.v | sed 's/^/-v /' > $@

$(NETLIST_SIM_DIR)/bench.f: $(NETLIST_SIM_DIR)/kit/models.f $(BENCH_NETLIST) $(BENCH_FILES) FORCE
	@{ cat $<; printf '%s\n' $(BENCH_NETLIST) $(BENCH_FILES); } > $@.new
	@if cmp -s $@.new $@ && [ -z "$(filter-out FORCE,$?)" ]; then rm $@.new; else mv $@.new $@; fi

# -O1 builds the 80,000-cell netlist in about 5 minutes on 4 threads, where the default -Os took 45.
$(NETLIST_SIM_DIR)/verilator/$(BENCH_TOP): $(NETLIST_SIM_DIR)/bench.f
	rm -rf $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top $(BENCH_TOP) \
	  --x-initial unique --x-assign unique -MAKEFLAGS OPT_FAST=-O1 -j $(BENCH_THREADS) --Mdir $(@D) \
	  -o $(BENCH_TOP) -f $< > $(NETLIST_SIM_DIR)/verilator-build.log 2>&1 \
	  || { grep -m 20 '%Error' $(NETLIST_SIM_DIR)/verilator-build.log; exit 1; }

bench-netlist: $(NETLIST_SIM_DIR)/verilator/$(BENCH_TOP)
	$(call bench_loop,$< +verilator+rand+reset+2,netlist,$(BENCH_RUNS))
