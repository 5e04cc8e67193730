# CFG_DONE and the frame-error interrupt at the 1.65 GHz grade's clock periods, with the bench
# tests/sim/grade_irq_tb.sv: on release 1.3's patched RTL (make fast-irq-sim), on a netlist of
# the grade (make fast-irq-sim-netlist) and on its bad inputs (make fast-irq-sim-case)

IRQ_DIR = $(BUILD)/fast/sim/irq
IRQ_BENCH = tests/sim/grade_irq_tb.sv
IRQ_TOP = grade_irq_tb
IRQ_THREADS ?= 2

# The grade's periods in ps. hclk keeps its function-mode period in every release, which no make
# variable holds in ps.
IRQ_CORE_PS = $(FAST_CORE_PERIOD)
IRQ_HCLK_PS = 1683.5

# Periods that the clocks are driven at, the grade's unless a case changes them
IRQ_DRIVE_CORE_PS ?= $(IRQ_CORE_PS)
IRQ_DRIVE_HCLK_PS ?= $(IRQ_HCLK_PS)

IRQ_RTL ?= $(ECO2_RTL)
IRQ_RTL_RUN ?= $(IRQ_DIR)/rtl
IRQ_NETLIST ?= $(BUILD)/fast/release/final/$(DESIGN_TOP).v
IRQ_NETLIST_RUN ?= $(IRQ_DIR)/netlist

.PHONY: fast-irq-sim fast-irq-sim-netlist fast-irq-sim-case

irq_sim = poppy sim -f $(1)/files.f --top $(IRQ_TOP) --timescale 1ns/1ps --cache $(1)/poppy \
  --build-threads $(IRQ_THREADS) --threads 1 $(2) +core_ps=$(IRQ_DRIVE_CORE_PS) +hclk_ps=$(IRQ_DRIVE_HCLK_PS)

irq_period_text = $(shell awk 'BEGIN { printf "%.3f", $(1) }')

# Runs the bench of file list $(1)/files.f with simulator options $(2), and prints the verdict
# of target $(3). A run passes on exit 0 with GRADE IRQ PASS and both grade periods measured.
define irq_run
	@rm -rf $(1)/sim.log $(1)/poppy
	@start=$$(date +%s); \
	$(call irq_sim,$(1),$(2)) > $(1)/sim.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	log=$(1)/sim.log; problem=; \
	if [ ! -s $$log ]; then problem="no log"; \
	elif grep -q 'GRADE IRQ FAIL' $$log; then problem="$$(grep -m1 'GRADE IRQ FAIL' $$log | sed 's/.*GRADE IRQ FAIL //')"; \
	elif [ $$status -ne 0 ]; then problem="the simulator exited $$status: $$(grep -m1 -i error $$log)"; \
	elif ! grep -q '^GRADE IRQ PASS$$' $$log; then problem="no verdict in the log"; \
	elif ! grep -q '^measured core_clk period $(call irq_period_text,$(IRQ_CORE_PS)) ps' $$log; then \
	  problem="no core_clk period of $(call irq_period_text,$(IRQ_CORE_PS)) ps measured, $$(grep -m1 -o 'core_clk period [0-9.]* ps' $$log)"; \
	elif ! grep -q '^measured hclk period $(call irq_period_text,$(IRQ_HCLK_PS)) ps' $$log; then \
	  problem="no hclk period of $(call irq_period_text,$(IRQ_HCLK_PS)) ps measured, $$(grep -m1 -o 'hclk period [0-9.]* ps' $$log)"; \
	fi; \
	if [ -z "$$problem" ]; then \
	  echo "$(3): PASS in $$seconds s, $$(grep -o '[0-9]* checks, [0-9]* results' $$log), $$(grep -m1 '^clock ratio' $$log) (log $$log)"; \
	else echo "$(3): FAIL in $$seconds s, $$problem (log $$log)"; exit 1; fi
endef

# Release 1.3's patched RTL with the kit models that the release's bench takes
fast-irq-sim: eco2-src
	@mkdir -p $(IRQ_RTL_RUN)
	@$(MAKE) --no-print-directory bench-models SIM_DIR=$(IRQ_DIR) > $(IRQ_RTL_RUN)/models.log 2>&1 \
	  || { tail -5 $(IRQ_RTL_RUN)/models.log; exit 1; }
	@{ cat $(IRQ_DIR)/kit/models.f; printf '%s\n' $(IRQ_RTL) $(IRQ_BENCH); } > $(IRQ_RTL_RUN)/files.f
	$(call irq_run,$(IRQ_RTL_RUN),,fast-irq-sim)

# A final netlist of the grade, with the scan check's cell and memory models made for GRADE=fast
fast-irq-sim-netlist:
	@test -s $(IRQ_NETLIST) || { echo "fast-irq-sim-netlist: FAIL, missing $(IRQ_NETLIST)"; exit 1; }
	@mkdir -p $(IRQ_NETLIST_RUN)
	@+$(FAST_MAKE) scan-models CHECKS_DIR=$(IRQ_DIR)/netlist-models > $(IRQ_NETLIST_RUN)/models.log 2>&1 \
	  || { tail -5 $(IRQ_NETLIST_RUN)/models.log; exit 1; }
	@grep -q 'SLVT' $(IRQ_DIR)/netlist-models/kit/models.f || { echo "fast-irq-sim-netlist: FAIL, no SLVT models"; exit 1; }
	@{ cat $(IRQ_DIR)/netlist-models/kit/models.f; printf '%s\n' $(IRQ_NETLIST) $(IRQ_BENCH); } > $(IRQ_NETLIST_RUN)/files.f
	$(call irq_run,$(IRQ_NETLIST_RUN),-nospecify,fast-irq-sim-netlist)

# Bad inputs: the patched RTL with CFG_DONE set only while CFG_IRQ_EN is 1, the same with the
# error term of irq taking the present ERR_IRQ_EN, the clocks at release 1.3's bench periods, and
# the netlist with the D pin of the CFG_DONE flop tied to 0
IRQ_CASES_DIR = $(IRQ_DIR)/cases
IRQ_FAULT_CFG_DONE = s/^\(  assign cfg_done_next *= .*\) | transfer_done;$$/\1 | (transfer_done \& cfg_irq_enable);/
IRQ_FAULT_ERR_IRQ = s/& err_irq_enable_next)$$/\& err_irq_enable)/

# Copy of the patched RTL in $(1) with sed script $(2) on ahb_regs.sv, which must change one line
define irq_fault_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ECO2_SRC)/rtl $(1)/
	sed -i '$(2)' $(1)/rtl/ahb_regs.sv
	test $$(diff $(ECO2_SRC)/rtl/ahb_regs.sv $(1)/rtl/ahb_regs.sv | grep -c '^>') -eq 1 \
	  || { echo "$(1): the fault did not change exactly one line of ahb_regs.sv"; exit 1; }
endef

fast-irq-sim-case: CASES_DIR = $(IRQ_CASES_DIR)
fast-irq-sim-case: eco2-src
	@mkdir -p $(CASES_DIR)
	$(call irq_fault_copy,$(CASES_DIR)/cfg_done_enable,$(IRQ_FAULT_CFG_DONE))
	@grep -q '| (transfer_done & cfg_irq_enable);' $(CASES_DIR)/cfg_done_enable/rtl/ahb_regs.sv
	$(call expect_failure,irq-cfg-done-enable,$(MAKE) --no-print-directory fast-irq-sim \
	  IRQ_RTL="$(addprefix $(CASES_DIR)/cfg_done_enable/,$(RTL_FILES))" IRQ_RTL_RUN=$(CASES_DIR)/cfg_done_enable/sim,fast-irq-sim: FAIL .*first commit.*IRQ_STATUS reads 00000000 once CTRL.COMMIT has read 0)
	$(call irq_fault_copy,$(CASES_DIR)/err_irq_late,$(IRQ_FAULT_ERR_IRQ))
	@grep -q '& err_irq_enable)$$' $(CASES_DIR)/err_irq_late/rtl/ahb_regs.sv
	$(call expect_failure,irq-err-irq-late,$(MAKE) --no-print-directory fast-irq-sim \
	  IRQ_RTL="$(addprefix $(CASES_DIR)/err_irq_late/,$(RTL_FILES))" IRQ_RTL_RUN=$(CASES_DIR)/err_irq_late/sim,fast-irq-sim: FAIL .*ERR_IRQ_EN set with STATUS.ERROR 1: write of 00000009 to 000$(comma) irq 0 in its data phase and 0 in the next cycle)
	$(call expect_failure,irq-slow-clocks,$(MAKE) --no-print-directory fast-irq-sim IRQ_DRIVE_CORE_PS=673.4 \
	  IRQ_RTL_RUN=$(CASES_DIR)/slow_clocks,fast-irq-sim: FAIL .*no core_clk period of $(call irq_period_text,$(IRQ_CORE_PS)) ps measured$(comma) core_clk period 673.400 ps)
	@mkdir -p $(CASES_DIR)/netlist
	awk '/^ $(SCAN_FLOP) \\u_regs\.cfg_done\$$_SDFF_PP0_ / { inside = 1 } inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1\047b0)"); inside = 0 } \
	  { print }' $(IRQ_NETLIST) > $(CASES_DIR)/netlist/cfg_done_stuck.v
	test $$(diff $(IRQ_NETLIST) $(CASES_DIR)/netlist/cfg_done_stuck.v | grep -c "^> *\.D(1'b0),$$") -eq 1 \
	  || { echo "$(CASES_DIR)/netlist/cfg_done_stuck.v: the D pin of u_regs.cfg_done was not tied"; exit 1; }
	$(call expect_failure,irq-netlist-cfg-done-stuck,$(MAKE) --no-print-directory fast-irq-sim-netlist \
	  IRQ_NETLIST=$(CASES_DIR)/netlist/cfg_done_stuck.v IRQ_NETLIST_RUN=$(CASES_DIR)/netlist/sim,fast-irq-sim-netlist: FAIL .*IRQ_STATUS reads 00000000 once CTRL.COMMIT has read 0)
	@echo "fast-irq-sim failed on each of its bad inputs"
