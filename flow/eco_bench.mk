# RELEASE 1.1 BENCH
# Twelve runs, as in the released bench. The three new cases each follow a released case in
# one run, after a full reset of the design.
ECO_BENCH_DIR := build/eco/bench
ECO_CASE_ROOT := $(ECO_SRC)/tests/cases
ECO_RUNS := \
  "+case=workload" \
  "+case=saturation" \
  "+case=pulses" \
  "+case=floor" \
  "+case=links" \
  "+case=reset_core" \
  "+case=reset_rx" \
  "+case=reset_cfg,thresholds" \
  "+case=reset_all +verilator+rand+reset+2 +verilator+seed+7" \
  "+case=backpressure" \
  "+case=cfg,rewrites" \
  "+case=reset_marker,uplink"
ECO_NEW_CASES := uplink thresholds

.PHONY: eco-cases eco-cases-check eco-bench eco-bench-1.0

eco-cases:
	scripts/eco_cases.sh write

eco-cases-check:
	scripts/eco_cases.sh check

# One line a run, with its time, then the count. A run passes only with exit status 0,
# BENCH PASS and no BENCH FAIL.
eco-bench: eco-src
	@mkdir -p $(ECO_BENCH_DIR)
	$(VERILATOR) --binary -j 4 --timing -Wno-fatal -I$(ECO_SRC)/rtl -I$(ECO_SRC)/tb --top-module sunny_rib_tb \
	  --MAKEFLAGS OPT_FAST=-O1 --MAKEFLAGS OPT_GLOBAL=-O1 \
	  --Mdir $(ECO_BENCH_DIR)/obj $(ECO_SRC)/tb/sunny_rib_tb.sv $(ECO_SRC)/tb/sunny_rib_tb_clock.sv \
	  $(ECO_SRC)/tb/sunny_rib_tb_link.sv $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/models/*.v \
	  > $(ECO_BENCH_DIR)/build.log 2>&1 || { tail -20 $(ECO_BENCH_DIR)/build.log; exit 1; }
	@passed=0; failed=0; total_start=$$(date +%s.%N); \
	for run in $(ECO_RUNS); do \
	  name=$$(echo "$$run" | sed 's/^+case=//; s/ .*//; s/,/+/g'); \
	  start=$$(date +%s.%N); \
	  timeout 10m $(ECO_BENCH_DIR)/obj/Vsunny_rib_tb $$run +case_root=$(ECO_CASE_ROOT) +period_ns=0.941 \
	    > $(ECO_BENCH_DIR)/$$name.log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(ECO_BENCH_DIR)/$$name.log \
	     && ! grep -q "^BENCH FAIL" $(ECO_BENCH_DIR)/$$name.log; then \
	    printf '%-28s pass %6.2f s\n' "$$name" "$$seconds"; passed=$$((passed + 1)); \
	  else \
	    printf '%-28s FAIL %6.2f s\n' "$$name" "$$seconds"; tail -5 $(ECO_BENCH_DIR)/$$name.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "eco-bench: $$passed passed, $$failed failed in $$(echo "$$(date +%s.%N) - $$total_start" | bc | cut -d. -f1) s"; \
	[ $$failed -eq 0 ] && [ $$passed -eq 12 ]

# uplink and thresholds on the released RTL and bench. uplink is run with the 1.0 code 0xFF,
# the highest 1.0 threshold, written in place of each 1.1 code and with its 1.1 expected
# outputs. Each case must fail on a mismatch. A crash, a watchdog or unusable case files
# fail this target. rewrites is left out, because its codes 0x3F and 0x40 read as nearly
# the same thresholds in 1.0 and it passes there.
ECO_OLD_DIR := build/eco/bench_1_0

eco-bench-1.0: eco-src
	@mkdir -p $(ECO_OLD_DIR)
	$(VERILATOR) --binary -j 4 --timing -Wno-fatal -Irtl -Itb --top-module sunny_rib_tb \
	  --MAKEFLAGS OPT_FAST=-O1 --MAKEFLAGS OPT_GLOBAL=-O1 \
	  --Mdir $(ECO_OLD_DIR)/obj tb/sunny_rib_tb.sv $(filter-out tb/sunny_rib_tb.sv,$(wildcard tb/*.sv)) $(RTL) $(MODELS) \
	  > $(ECO_OLD_DIR)/build.log 2>&1 || { tail -20 $(ECO_OLD_DIR)/build.log; exit 1; }
	@rm -rf $(ECO_OLD_DIR)/cases
	@mkdir -p $(ECO_OLD_DIR)/cases
	@for name in $(ECO_NEW_CASES); do cp -r $(ECO_CASE_ROOT)/$$name $(ECO_OLD_DIR)/cases/ || exit 1; done
	@grep -qE '^0102[0-9a-f]{8}' $(ECO_OLD_DIR)/cases/uplink/events.hex || { echo "uplink writes no THRESH"; exit 1; }
	@sed -i -E 's/^0102[0-9a-f]{8}/010200ffffff/' $(ECO_OLD_DIR)/cases/uplink/events.hex
	@caught=0; missed=0; \
	for name in $(ECO_NEW_CASES); do \
	  timeout 10m $(ECO_OLD_DIR)/obj/Vsunny_rib_tb +case=$$name +case_root=$(ECO_OLD_DIR)/cases +period_ns=0.941 \
	    > $(ECO_OLD_DIR)/$$name.log 2>&1; \
	  if grep -q "^BENCH FAIL $$name: [0-9]* errors, first: " $(ECO_OLD_DIR)/$$name.log; then \
	    echo "$$name: fails on 1.0 as it must"; grep -m 3 "^MISMATCH" $(ECO_OLD_DIR)/$$name.log; \
	    grep "^BENCH FAIL" $(ECO_OLD_DIR)/$$name.log; caught=$$((caught + 1)); \
	  else \
	    echo "$$name: NOT failed by a mismatch on 1.0"; tail -5 $(ECO_OLD_DIR)/$$name.log; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "eco-bench-1.0: $$caught of $$((caught + missed)) new cases fail on the released RTL"; \
	[ $$missed -eq 0 ]
