SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

OPENROAD := timeout 4h openroad -exit -no_init -threads 4
YOSYS := timeout 2h yosys
VERILATOR := timeout 30m verilator
VERILATOR_JOBS ?= 4

FUNC_SDC_rib_blanker ?= constraints/rib_blanker.func.sdc
FUNC_SDC_sunny_rib ?= constraints/sunny_rib.func.sdc

# RELEASE SOURCES
# rtl/ holds the RTL of release 1.0 as locked. The current release's RTL is a copy of it in
# build/src/rtl with every patch under patches/ applied.
SRC := build/src
RTL_PATCHES := $(sort $(wildcard patches/*.patch))
RTL := $(addprefix $(SRC)/,$(sort $(wildcard rtl/*.sv)))
# Synthesis reads the modules of its own hierarchy only, so the partition's stage hashes
# those files and a change in the top's RTL leaves the partition's layout standing.
RTL_rib_blanker := $(addprefix $(SRC)/rtl/,rib_blanker.sv rib_ctl_capture.sv rib_rx_fifo.sv rib_regfile_64x64.sv \
  rib_sync2.sv rib_reset_sync.sv rib_frame_align.sv rib_detector.sv rib_power.sv rib_delay_line.sv \
  rib_ram_256x64.sv rib_mask.sv rib_output.sv rib_clock_gate.sv)
RTL_sunny_rib := $(RTL)
MODELS := $(sort $(wildcard tb/models/*.v))
FLOW_COMMON = flow/platform.tcl flow/settings_$*.tcl
OPENROAD_COMMON = $(FLOW_COMMON) flow/load.tcl flow/timing_libs.tcl

.PHONY: src lint bench bench-1.1 bench-prior bench-powerup bench-b3fbcf1 check-floorplan clean-flow

# The copy is made in a folder of its own and replaces build/src only when its content
# differs, under a lock, so that targets started side by side never see a half-made copy.
src:
	@[ -n "$(RTL_PATCHES)" ] || { echo "no patches under patches/"; exit 1; }
	@mkdir -p build
	@flock $(SRC).lock sh -c '\
	  new=$$(mktemp -d $(SRC).new.XXXXXX) && cp -a rtl $$new/ && \
	  for patch in $(RTL_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $$new < $$patch || { echo "$$patch does not apply"; rm -rf $$new; exit 1; }; \
	  done && \
	  if [ -d $(SRC) ] && diff -r -q $$new $(SRC) > /dev/null; then rm -rf $$new; \
	  else rm -rf $(SRC) && mv $$new $(SRC); fi'
	@echo "src: $(words $(RTL_PATCHES)) patches applied in $(SRC)/rtl"

# STAGE RUNNER
# A stage runs again only when the hash over the content of its inputs differs from the
# one recorded at its last good run, because the checkout's file dates are new in
# every session. Arguments: level, stage, inputs, output, command.
define stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@sum=$$(sha256sum $(3) | sha256sum | cut -c1-64) || { echo "$(1) $(2): an input is missing"; exit 1; }; \
	if [ -f $(4) ] && [ -f build/$(1)/$(2).stamp ] && [ "$$(cat build/$(1)/$(2).stamp)" = "$$sum" ]; then \
	  echo "$(1) $(2): up to date"; \
	else \
	  rm -f build/$(1)/$(2).stamp; \
	  echo "$(1) $(2): running, log in build/$(1)/logs/$(2).log"; \
	  start=$$(date +%s); \
	  ( $(5) ) > build/$(1)/logs/$(2).log 2>&1; status=$$?; \
	  echo "$(1) $(2): exit $$status after $$(( $$(date +%s) - start )) s" | tee -a build/$(1)/logs/times.txt; \
	  [ $$status -eq 0 ] || { tail -20 build/$(1)/logs/$(2).log; exit $$status; }; \
	  echo $$sum > build/$(1)/$(2).stamp; \
	fi
endef

# SYNTHESIS
# The top links against the partition's ports, taken from the partition's netlist.
sunny_rib-synth: rib_blanker-synth

%-synth: src
	$(call stage,$*,1_synth,$(FLOW_COMMON) flow/synth.tcl flow/scan.tcl $(RTL_$*) $(if $(filter sunny_rib,$*),build/rib_blanker/1_yosys.v),build/$*/1_synth.v,\
	  LEVEL=$* RTL_DIR=$(SRC)/rtl $(YOSYS) -c flow/synth.tcl && LEVEL=$* $(OPENROAD) flow/scan.tcl)

# FLOORPLAN
sunny_rib-floorplan: rib_blanker-abstract

%-floorplan: %-synth
	$(call stage,$*,2_floorplan,$(OPENROAD_COMMON) $(FUNC_SDC_$*) flow/floorplan_$*.tcl constraints/$*.pins.csv build/$*/1_synth.v $(if $(filter sunny_rib,$*),build/rib_blanker/rib_blanker.lef build/rib_blanker/rib_blanker_SS.lib),build/$*/2_floorplan.odb,\
	  LEVEL=$* FUNC_SDC=$(FUNC_SDC_$*) $(OPENROAD) flow/floorplan_$*.tcl)

# POWER GRID
%-pdn: %-floorplan
	$(call stage,$*,3_pdn,$(OPENROAD_COMMON) flow/pdn_$*.tcl build/$*/2_floorplan.odb,build/$*/3_pdn.odb,\
	  LEVEL=$* $(OPENROAD) flow/pdn_$*.tcl)

# PLACEMENT
%-place: %-pdn
	$(call stage,$*,4_place,$(OPENROAD_COMMON) $(FUNC_SDC_$*) flow/place.tcl build/$*/3_pdn.odb,build/$*/4_place.odb,\
	  LEVEL=$* FUNC_SDC=$(FUNC_SDC_$*) $(OPENROAD) flow/place.tcl)

# PARTITION VIEWS
# One session per corner, because a session with several corners loaded gives every view
# the slow clock-to-output.
rib_blanker-abstract: rib_blanker-place
	$(call stage,rib_blanker,5_abstract,flow/platform.tcl flow/settings_rib_blanker.tcl flow/load.tcl flow/timing_libs.tcl flow/pin_limits.tcl $(FUNC_SDC_rib_blanker) flow/abstract.tcl build/rib_blanker/4_place.odb,build/rib_blanker/rib_blanker_FF.lib,\
	  for corner in SS TT FF; do LEVEL=rib_blanker CORNER=$$corner FUNC_SDC=$(FUNC_SDC_rib_blanker) $(OPENROAD) flow/abstract.tcl || exit 1; done)

# CHECKS
check-floorplan: check-floorplan-rib_blanker

check-floorplan-%:
	@mkdir -p build/check
	LEVEL=$* $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee build/check/$*.log

# LAYOUT PICTURES
# The committed pictures in runs/ are made here, from the placed databases and from the
# routed ones before fill, whose fillers would hide the cells.
%-picture: %-place
	@mkdir -p build/$*/picture
	echo "read_db build/$*/4_place.odb; write_def build/$*/picture/$*.def" > build/$*/picture/def.tcl
	$(OPENROAD) build/$*/picture/def.tcl > build/$*/picture/def.log 2>&1
	python3 flow/picture.py build/$*/picture/$*.def build/$*/picture/$*_place.png $(if $(filter sunny_rib,$*),build/rib_blanker/rib_blanker.lef)

%-picture-routed: %-route
	@mkdir -p build/$*/picture
	echo "read_db build/$*/6_route.odb; write_def build/$*/picture/$*_route.def" > build/$*/picture/route_def.tcl
	$(OPENROAD) build/$*/picture/route_def.tcl > build/$*/picture/route_def.log 2>&1
	python3 flow/picture.py build/$*/picture/$*_route.def build/$*/picture/$*_route.png $(if $(filter sunny_rib,$*),build/rib_blanker/rib_blanker.lef)

lint: src
	$(VERILATOR) --lint-only -Wall -I$(SRC)/rtl --top-module sunny_rib $(RTL) $(MODELS)
	$(VERILATOR) --lint-only -Wall -I$(SRC)/rtl --top-module rib_blanker $(RTL) $(MODELS)
	$(YOSYS) -q -p "read_slang --top sunny_rib --ignore-assertions $(RTL) $(MODELS)"

# TESTBENCH
# The runs of the sign-off bench (designs/*.json). A joined case follows the one before it in
# the same run, after a full reset of the design. A run passes only with exit status 0,
# BENCH PASS and no BENCH FAIL.
BENCH_DIR := build/bench
BENCH_RUNS := \
  "+case=workload" \
  "+case=saturation,first_instants" \
  "+case=pulses,prefix_zero" \
  "+case=floor,settle_raise,lead_reset_aligned" \
  "+case=links,prefix_lag" \
  "+case=reset_core,restart_core,early_tlast" \
  "+case=reset_rx,restart_rx,lead_reset" \
  "+case=reset_cfg,thresholds,no_lead_close" \
  "+case=reset_all,restart_both +verilator+rand+reset+2 +verilator+seed+7" \
  "+case=backpressure,tag_reuse" \
  "+case=cfg,rewrites" \
  "+case=reset_marker,uplink"

# The runs of the release 1.2 cases, each of which fails on release 1.1's RTL.
bench: src
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary -j $(VERILATOR_JOBS) --timing -Wno-fatal -I$(SRC)/rtl -Itb --top-module sunny_rib_tb \
	  --MAKEFLAGS OPT_FAST=-O1 --MAKEFLAGS OPT_GLOBAL=-O1 \
	  --Mdir $(BENCH_DIR)/obj tb/sunny_rib_tb.sv $(filter-out tb/sunny_rib_tb.sv,$(wildcard tb/*.sv)) $(RTL) $(MODELS) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }
	@passed=0; failed=0; total_start=$$(date +%s); \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo "$$run" | sed 's/^+case=//; s/ .*//; s/,/+/g'); \
	  start=$$(date +%s); \
	  timeout 10m $(BENCH_DIR)/obj/Vsunny_rib_tb $$run +period_ns=0.941 > $(BENCH_DIR)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(BENCH_DIR)/$$name.log \
	     && ! grep -q "^BENCH FAIL" $(BENCH_DIR)/$$name.log; then \
	    printf '%-28s pass %4d s\n' "$$name" "$$(( $$(date +%s) - start ))"; passed=$$((passed + 1)); \
	  else \
	    printf '%-28s FAIL %4d s\n' "$$name" "$$(( $$(date +%s) - start ))"; tail -5 $(BENCH_DIR)/$$name.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed in $$(( $$(date +%s) - total_start )) s"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# RELEASE 1.1 BENCH
# The release 1.2 cases, each in a run of its own, on the current bench and cases against
# release 1.1's RTL. BENCH_RUNS joins each to a released case, because sign-off takes at
# most twelve runs. Every run must fail on 1.1, and the target prints the first failing
# check of each. A run whose case files cannot be read fails the target, since it has
# tested nothing.
BENCH_1_1_DIR := build/bench_1_1
BENCH_1_1_COMMIT := 65b9f0a
BENCH_1_2_RUNS := \
  "+case=restart_core" \
  "+case=restart_both" \
  "+case=restart_rx" \
  "+case=settle_raise" \
  "+case=tag_reuse" \
  "+case=prefix_lag"

bench-1.1:
	@rm -rf $(BENCH_1_1_DIR)/rtl
	@mkdir -p $(BENCH_1_1_DIR)
	git archive $(BENCH_1_1_COMMIT) rtl | tar -x -C $(BENCH_1_1_DIR)
	$(VERILATOR) --binary -j $(VERILATOR_JOBS) --timing -Wno-fatal -I$(BENCH_1_1_DIR)/rtl -Itb --top-module sunny_rib_tb \
	  --MAKEFLAGS OPT_FAST=-O1 --MAKEFLAGS OPT_GLOBAL=-O1 \
	  --Mdir $(BENCH_1_1_DIR)/obj tb/sunny_rib_tb.sv $(filter-out tb/sunny_rib_tb.sv,$(wildcard tb/*.sv)) $(BENCH_1_1_DIR)/rtl/*.sv $(MODELS) \
	  > $(BENCH_1_1_DIR)/build.log 2>&1 || { tail -20 $(BENCH_1_1_DIR)/build.log; exit 1; }
	@caught=0; missed=0; broken=0; \
	for run in $(BENCH_1_2_RUNS); do \
	  name=$$(echo "$$run" | sed 's/^+case=//; s/ .*//; s/,/+/g'); \
	  timeout 10m $(BENCH_1_1_DIR)/obj/Vsunny_rib_tb $$run +period_ns=0.941 > $(BENCH_1_1_DIR)/$$name.log 2>&1; status=$$?; \
	  if grep -q "case files unusable" $(BENCH_1_1_DIR)/$$name.log; then \
	    printf '%-28s NOT RUN: %s\n' "$$name" "$$(grep -m 1 '^MISMATCH' $(BENCH_1_1_DIR)/$$name.log)"; broken=$$((broken + 1)); \
	  elif [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(BENCH_1_1_DIR)/$$name.log \
	     && ! grep -q "^BENCH FAIL" $(BENCH_1_1_DIR)/$$name.log; then \
	    printf '%-28s PASSES on 1.1\n' "$$name"; missed=$$((missed + 1)); \
	  else \
	    first=$$(grep -m 1 -E "^(MISMATCH|BENCH FAIL)" $(BENCH_1_1_DIR)/$$name.log); \
	    printf '%-28s fails: %s\n' "$$name" "$${first:-exit $$status, no BENCH PASS}"; caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "bench-1.1: $$caught of $$((caught + missed + broken)) runs fail on release 1.1"; \
	[ $$missed -eq 0 ] && [ $$broken -eq 0 ] && [ $$caught -gt 0 ]

# PRIOR 1.2 BENCH
# The prefix and older-factor cases, each in a run of its own, against the release 1.2 RTL
# before their mends (rtl/ and patches/ of BENCH_PRIOR_COMMIT). Every run must fail, as in
# bench-1.1, and a run whose case files cannot be read fails the target.
BENCH_PRIOR_DIR := build/bench_prior
BENCH_PRIOR_COMMIT := 7e3acb3
BENCH_PRIOR_RUNS := \
  "+case=first_instants" \
  "+case=prefix_zero" \
  "+case=no_lead_close" \
  "+case=lead_reset" \
  "+case=early_tlast"

bench-prior:
	@rm -rf $(BENCH_PRIOR_DIR)/rtl $(BENCH_PRIOR_DIR)/patches
	@mkdir -p $(BENCH_PRIOR_DIR)
	git archive $(BENCH_PRIOR_COMMIT) rtl patches | tar -x -C $(BENCH_PRIOR_DIR)
	@for patch in $(BENCH_PRIOR_DIR)/patches/*.patch; do \
	  patch -p1 -s --no-backup-if-mismatch -d $(BENCH_PRIOR_DIR) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(VERILATOR) --binary -j $(VERILATOR_JOBS) --timing -Wno-fatal -I$(BENCH_PRIOR_DIR)/rtl -Itb --top-module sunny_rib_tb \
	  --MAKEFLAGS OPT_FAST=-O1 --MAKEFLAGS OPT_GLOBAL=-O1 \
	  --Mdir $(BENCH_PRIOR_DIR)/obj tb/sunny_rib_tb.sv $(filter-out tb/sunny_rib_tb.sv,$(wildcard tb/*.sv)) $(BENCH_PRIOR_DIR)/rtl/*.sv $(MODELS) \
	  > $(BENCH_PRIOR_DIR)/build.log 2>&1 || { tail -20 $(BENCH_PRIOR_DIR)/build.log; exit 1; }
	@caught=0; missed=0; broken=0; \
	for run in $(BENCH_PRIOR_RUNS); do \
	  name=$$(echo "$$run" | sed 's/^+case=//; s/ .*//; s/,/+/g'); \
	  timeout 10m $(BENCH_PRIOR_DIR)/obj/Vsunny_rib_tb $$run +period_ns=0.941 > $(BENCH_PRIOR_DIR)/$$name.log 2>&1; status=$$?; \
	  if grep -q "case files unusable" $(BENCH_PRIOR_DIR)/$$name.log; then \
	    printf '%-28s NOT RUN: %s\n' "$$name" "$$(grep -m 1 '^MISMATCH' $(BENCH_PRIOR_DIR)/$$name.log)"; broken=$$((broken + 1)); \
	  elif [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(BENCH_PRIOR_DIR)/$$name.log \
	     && ! grep -q "^BENCH FAIL" $(BENCH_PRIOR_DIR)/$$name.log; then \
	    printf '%-28s PASSES on $(BENCH_PRIOR_COMMIT)\n' "$$name"; missed=$$((missed + 1)); \
	  else \
	    first=$$(grep -m 1 -E "^(MISMATCH|BENCH FAIL)" $(BENCH_PRIOR_DIR)/$$name.log); \
	    printf '%-28s fails: %s\n' "$$name" "$${first:-exit $$status, no BENCH PASS}"; caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "bench-prior: $$caught of $$((caught + missed + broken)) runs fail on $(BENCH_PRIOR_COMMIT)"; \
	[ $$missed -eq 0 ] && [ $$broken -eq 0 ] && [ $$caught -gt 0 ]

# POWER-UP BENCH
# The sign-off bench inside tb/powerup/sunny_rib_tb_powerup.sv, which starts receive FIFOs
# from set states before the first reset. Sign-off's bench may not reach into the design,
# so these runs stay outside BENCH_RUNS. Every run must pass, and a run whose state did not
# hold until the first clock edges fails.
BENCH_POWERUP_DIR := build/bench_powerup
POWERUP_RUNS := \
  "+case=powerup +powerup_partition=0" \
  "+case=powerup +powerup_partition=1" \
  "+case=powerup +powerup_partition=2" \
  "+case=powerup +powerup_partition=3" \
  "+case=powerup +powerup_partition=0 +powerup_state=0"

# Core and cfg resets alone, with rx_rst_n high from time 0 and the partition's rx reset
# synchroniser at 1, so the FIFO's clear never runs.
POWERUP_CORE_RUNS := \
  "+case=powerup_core +powerup_core_alone +powerup_start=a +powerup_partition=0" \
  "+case=powerup_core +powerup_core_alone +powerup_start=a +powerup_partition=1" \
  "+case=powerup_core +powerup_core_alone +powerup_start=a +powerup_partition=2" \
  "+case=powerup_core +powerup_core_alone +powerup_start=a +powerup_partition=3" \
  "+case=powerup_core +powerup_core_alone +powerup_start=b +powerup_partition=0" \
  "+case=powerup_core +powerup_core_alone +powerup_start=b +powerup_partition=1" \
  "+case=powerup_core +powerup_core_alone +powerup_start=b +powerup_partition=2" \
  "+case=powerup_core +powerup_core_alone +powerup_start=b +powerup_partition=3"

# Random FIFO states on all four partitions, one seed a run.
POWERUP_SEEDS := 1 2 3 4 5 6 7 8
POWERUP_SEED_RUNS := $(foreach seed,$(POWERUP_SEEDS),"+case=powerup_core +powerup_core_alone +powerup_seed=$(seed)")
POWERUP_NAME := sed 's/+case=//; s/+powerup_core_alone//; s/+powerup_start=//; s/+powerup_partition=/p/; s/+powerup_state=/s/; s/+powerup_seed=/seed/; s/  */_/g'

# Arguments: top module, RTL folder, RTL files, output folder.
define bench_build
	@mkdir -p $(4)
	$(VERILATOR) --binary -j $(VERILATOR_JOBS) --timing -Wno-fatal -I$(2) -Itb --top-module $(1) \
	  --MAKEFLAGS OPT_FAST=-O1 --MAKEFLAGS OPT_GLOBAL=-O1 \
	  --Mdir $(4)/obj $(if $(filter sunny_rib_tb_powerup,$(1)),tb/powerup/sunny_rib_tb_powerup.sv) \
	  tb/sunny_rib_tb.sv $(filter-out tb/sunny_rib_tb.sv,$(wildcard tb/*.sv)) $(3) $(MODELS) \
	  > $(4)/build.log 2>&1 || { tail -20 $(4)/build.log; exit 1; }
endef

bench-powerup: src
	$(call bench_build,sunny_rib_tb_powerup,$(SRC)/rtl,$(RTL),$(BENCH_POWERUP_DIR))
	@passed=0; failed=0; total_start=$$(date +%s); \
	for run in $(POWERUP_RUNS) $(POWERUP_CORE_RUNS) $(POWERUP_SEED_RUNS); do \
	  name=$$(echo "$$run" | $(POWERUP_NAME)); \
	  start=$$(date +%s); \
	  timeout 10m $(BENCH_POWERUP_DIR)/obj/Vsunny_rib_tb_powerup $$run +period_ns=0.941 > $(BENCH_POWERUP_DIR)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(BENCH_POWERUP_DIR)/$$name.log \
	     && ! grep -q "^BENCH FAIL" $(BENCH_POWERUP_DIR)/$$name.log; then \
	    printf '%-28s pass %4d s\n' "$$name" "$$(( $$(date +%s) - start ))"; passed=$$((passed + 1)); \
	  else \
	    printf '%-28s FAIL %4d s: %s\n' "$$name" "$$(( $$(date +%s) - start ))" "$$(grep -m 1 -E '^(MISMATCH|BENCH FAIL)' $(BENCH_POWERUP_DIR)/$$name.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "bench-powerup: $$passed passed, $$failed failed in $$(( $$(date +%s) - total_start )) s"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# RELEASE 1.2 BENCH BEFORE THE LAST MENDS
# lead_reset_aligned on the sign-off bench and every power-up run, each alone, against the
# RTL of BENCH_B3_COMMIT (rtl/ and patches/), which has neither the ctl_prefix mend nor the
# receive FIFO's. Every run must fail, and the target prints the first failing check of
# each. A run whose case files cannot be read or whose power-up state did not hold has
# tested nothing and fails the target.
BENCH_B3_DIR := build/bench_b3fbcf1
BENCH_B3_COMMIT := b3fbcf1
BENCH_B3_RUNS := "+case=lead_reset_aligned"

bench-b3fbcf1:
	@rm -rf $(BENCH_B3_DIR)/rtl $(BENCH_B3_DIR)/patches
	@mkdir -p $(BENCH_B3_DIR)
	git archive $(BENCH_B3_COMMIT) rtl patches | tar -x -C $(BENCH_B3_DIR)
	@for patch in $(BENCH_B3_DIR)/patches/*.patch; do \
	  patch -p1 -s --no-backup-if-mismatch -d $(BENCH_B3_DIR) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(call bench_build,sunny_rib_tb,$(BENCH_B3_DIR)/rtl,$(BENCH_B3_DIR)/rtl/*.sv,$(BENCH_B3_DIR)/sunny_rib_tb)
	$(call bench_build,sunny_rib_tb_powerup,$(BENCH_B3_DIR)/rtl,$(BENCH_B3_DIR)/rtl/*.sv,$(BENCH_B3_DIR)/sunny_rib_tb_powerup)
	@caught=0; missed=0; broken=0; \
	for top in sunny_rib_tb sunny_rib_tb_powerup; do \
	  if [ $$top = sunny_rib_tb ]; then set -- $(BENCH_B3_RUNS); else set -- $(POWERUP_RUNS); fi; \
	  for run in "$$@"; do \
	    name=$$(echo "$$run" | sed 's/+case=//; s/+powerup_partition=/p/; s/+powerup_state=/s/; s/ /_/g'); \
	    timeout 10m $(BENCH_B3_DIR)/$$top/obj/V$$top $$run +period_ns=0.941 > $(BENCH_B3_DIR)/$$name.log 2>&1; status=$$?; \
	    if grep -q -E "case files unusable|deposit not held" $(BENCH_B3_DIR)/$$name.log; then \
	      printf '%-28s NOT RUN: %s\n' "$$name" "$$(grep -m 1 -E '^(MISMATCH|BENCH FAIL)' $(BENCH_B3_DIR)/$$name.log)"; broken=$$((broken + 1)); \
	    elif [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(BENCH_B3_DIR)/$$name.log \
	       && ! grep -q "^BENCH FAIL" $(BENCH_B3_DIR)/$$name.log; then \
	      printf '%-28s PASSES on $(BENCH_B3_COMMIT)\n' "$$name"; missed=$$((missed + 1)); \
	    else \
	      first=$$(grep -m 1 -E "^(MISMATCH|BENCH FAIL)" $(BENCH_B3_DIR)/$$name.log); \
	      printf '%-28s fails: %s\n' "$$name" "$${first:-exit $$status, no BENCH PASS}"; caught=$$((caught + 1)); \
	    fi; \
	  done; \
	done; \
	echo "bench-b3fbcf1: $$caught of $$((caught + missed + broken)) runs fail on $(BENCH_B3_COMMIT)"; \
	[ $$missed -eq 0 ] && [ $$broken -eq 0 ] && [ $$caught -gt 0 ]

# POWER-UP BENCH BEFORE THE CORE RESET MEND
# The core reset alone runs of states a and b against the RTL of BENCH_1E_COMMIT (rtl/ and
# patches/), whose receive FIFO reads from its power-up pointers after a core reset. Every
# such run must fail, and the target prints the first failing check of each. The seed runs
# are listed for information only. A run whose case files cannot be read, whose power-up
# state did not hold or which ends without a verdict has tested nothing and fails the target.
BENCH_1E_DIR := build/bench_1eec39d
BENCH_1E_COMMIT := 1eec39d

.PHONY: bench-1eec39d
bench-1eec39d:
	@rm -rf $(BENCH_1E_DIR)/rtl $(BENCH_1E_DIR)/patches
	@mkdir -p $(BENCH_1E_DIR)
	git archive $(BENCH_1E_COMMIT) rtl patches | tar -x -C $(BENCH_1E_DIR)
	@for patch in $(BENCH_1E_DIR)/patches/*.patch; do \
	  patch -p1 -s --no-backup-if-mismatch -d $(BENCH_1E_DIR) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(call bench_build,sunny_rib_tb_powerup,$(BENCH_1E_DIR)/rtl,$(BENCH_1E_DIR)/rtl/*.sv,$(BENCH_1E_DIR))
	@required_runs=0; caught=0; missed=0; broken=0; seeds_failed=0; \
	for run in $(POWERUP_CORE_RUNS) $(POWERUP_SEED_RUNS); do \
	  name=$$(echo "$$run" | $(POWERUP_NAME)); \
	  required=yes; case "$$run" in *powerup_seed=*) required=no;; esac; \
	  [ $$required = no ] || required_runs=$$((required_runs + 1)); \
	  start=$$(date +%s); \
	  timeout 10m $(BENCH_1E_DIR)/obj/Vsunny_rib_tb_powerup $$run +period_ns=0.941 > $(BENCH_1E_DIR)/$$name.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  first=$$(grep -m 1 -E "^(MISMATCH|BENCH FAIL)" $(BENCH_1E_DIR)/$$name.log); \
	  if grep -q -E "case files unusable|deposit not held" $(BENCH_1E_DIR)/$$name.log \
	     || ! grep -q -E "^BENCH (PASS|FAIL)" $(BENCH_1E_DIR)/$$name.log; then \
	    printf '%-28s NOT RUN %4d s: %s\n' "$$name" "$$seconds" "$${first:-exit $$status, no verdict}"; broken=$$((broken + 1)); \
	  elif [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(BENCH_1E_DIR)/$$name.log \
	     && ! grep -q "^BENCH FAIL" $(BENCH_1E_DIR)/$$name.log; then \
	    if [ $$required = yes ]; then \
	      printf '%-28s PASSES on $(BENCH_1E_COMMIT) %4d s\n' "$$name" "$$seconds"; missed=$$((missed + 1)); \
	    else \
	      printf '%-28s passes %4d s (information)\n' "$$name" "$$seconds"; \
	    fi; \
	  elif [ $$required = yes ]; then \
	    printf '%-28s fails %4d s: %s\n' "$$name" "$$seconds" "$$first"; caught=$$((caught + 1)); \
	  else \
	    printf '%-28s fails %4d s (information): %s\n' "$$name" "$$seconds" "$$first"; seeds_failed=$$((seeds_failed + 1)); \
	  fi; \
	done; \
	echo "bench-1eec39d: $$caught of $$required_runs required runs and $$seeds_failed of $(words $(POWERUP_SEEDS)) seed runs fail on $(BENCH_1E_COMMIT), $$broken not run"; \
	[ $$missed -eq 0 ] && [ $$broken -eq 0 ] && [ $$caught -gt 0 ]

clean-flow:
	rm -rf build/rib_blanker build/sunny_rib build/check

# STAGES AFTER PLACEMENT
include flow/back.mk
include flow/eco.mk

# OWN SIGN-OFF SCRIPTS
include scripts/checks.mk

# HAND-OFF
include flow/handoff.mk

# SIGN-OFF
# Both levels to GDS, then the sign-off command at each level and the own checks. The top's
# run reads the partition's report, so it starts once the partition's run ends, beside the
# own checks, which take the top's extraction from the flow. The hand-off follows the top's
# run, whose extraction it delivers. Every part runs even when an earlier one fails, and
# the target fails if any did. RELEASE=1 gives the release run
# (--release). RECORD=1 writes the figures to runs/signoff.csv, which sign-off's record check
# compares later runs with. Meant for make -j 3.
RELEASE ?=
RECORD ?=
# Sign-off compares a release run's figures with runs/signoff.csv, and refuses to write them
# in the same run, so a new layout is recorded first.
ifneq ($(filter 1 yes,$(RELEASE)),)
ifneq ($(filter 1 yes,$(RECORD)),)
$(error RELEASE=1 and RECORD=1 cannot be combined: record a new layout's figures in a run of its own first)
endif
endif
SIGNOFF_FLAGS := $(if $(filter 1 yes,$(RELEASE)),--release) $(if $(filter 1 yes,$(RECORD)),--record)
SIGNOFF_DIR := build/signoff

.PHONY: signoff signoff-rib_blanker signoff-sunny_rib check-own-signoff handoff-signoff
signoff-rib_blanker: rib_blanker-views
	@mkdir -p $(SIGNOFF_DIR)
	timeout 3h signoff run signoff/rib_blanker.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/rib_blanker; echo $$? > $(SIGNOFF_DIR)/status.rib_blanker

signoff-sunny_rib: sunny_rib-final signoff-rib_blanker
	@mkdir -p $(SIGNOFF_DIR)
	timeout 3h signoff run signoff/sunny_rib.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/sunny_rib; echo $$? > $(SIGNOFF_DIR)/status.sunny_rib

check-own-signoff: sunny_rib-final signoff-rib_blanker
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) -k check-own OWN_SIGNOFF_sunny_rib=build/sunny_rib/no_signoff_extraction; echo $$? > $(SIGNOFF_DIR)/status.own

handoff-signoff: signoff-sunny_rib
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) handoff; echo $$? > $(SIGNOFF_DIR)/status.handoff

signoff: signoff-rib_blanker signoff-sunny_rib check-own-signoff handoff-signoff
	@cd $(SIGNOFF_DIR) && for part in rib_blanker sunny_rib own handoff; do echo "$$part: exit $$(cat status.$$part)"; done
	@! grep -qv '^0$$' $(SIGNOFF_DIR)/status.rib_blanker $(SIGNOFF_DIR)/status.sunny_rib $(SIGNOFF_DIR)/status.own $(SIGNOFF_DIR)/status.handoff
