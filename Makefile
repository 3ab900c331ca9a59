SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

OPENROAD := timeout 4h openroad -exit -no_init -threads 4
YOSYS := timeout 2h yosys
VERILATOR := timeout 30m verilator

FUNC_SDC_rib_blanker ?= constraints/rib_blanker.func.sdc
FUNC_SDC_sunny_rib ?= constraints/sunny_rib.func.sdc

RTL := $(sort $(wildcard rtl/*.sv))
MODELS := $(sort $(wildcard tb/models/*.v))
FLOW_COMMON = flow/platform.tcl flow/settings_$*.tcl
OPENROAD_COMMON = $(FLOW_COMMON) flow/load.tcl flow/timing_libs.tcl

.PHONY: lint bench check-floorplan clean-flow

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

%-synth:
	$(call stage,$*,1_synth,$(FLOW_COMMON) flow/synth.tcl flow/scan.tcl $(RTL) $(if $(filter sunny_rib,$*),build/rib_blanker/1_yosys.v),build/$*/1_synth.v,\
	  LEVEL=$* $(YOSYS) -c flow/synth.tcl && LEVEL=$* $(OPENROAD) flow/scan.tcl)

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
	$(call stage,rib_blanker,5_abstract,flow/platform.tcl flow/settings_rib_blanker.tcl flow/load.tcl $(FUNC_SDC_rib_blanker) flow/abstract.tcl build/rib_blanker/4_place.odb,build/rib_blanker/rib_blanker_FF.lib,\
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

lint:
	$(VERILATOR) --lint-only -Wall -Irtl --top-module sunny_rib $(RTL) $(MODELS)
	$(VERILATOR) --lint-only -Wall -Irtl --top-module rib_blanker $(RTL) $(MODELS)
	$(YOSYS) -q -p "read_slang --top sunny_rib --ignore-assertions $(RTL) $(MODELS)"

# TESTBENCH
BENCH_DIR := build/bench
BENCH_CASES := $(notdir $(patsubst %/,%,$(wildcard tests/cases/*/)))

bench:
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary -j 4 --timing -Wno-fatal -Irtl -Itb --top-module sunny_rib_tb \
	  --MAKEFLAGS OPT_FAST=-O1 --MAKEFLAGS OPT_GLOBAL=-O1 \
	  --Mdir $(BENCH_DIR)/obj tb/sunny_rib_tb.sv $(filter-out tb/sunny_rib_tb.sv,$(wildcard tb/*.sv)) $(RTL) $(MODELS)
	@[ -n "$(BENCH_CASES)" ] || { echo "no cases under tests/cases"; exit 1; }
	@passed=0; failed=0; \
	for name in $(BENCH_CASES); do \
	  timeout 30m $(BENCH_DIR)/obj/Vsunny_rib_tb +case=$$name > $(BENCH_DIR)/$$name.log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q "^BENCH PASS" $(BENCH_DIR)/$$name.log; then \
	    echo "$$name: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: FAIL"; tail -5 $(BENCH_DIR)/$$name.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean-flow:
	rm -rf build/rib_blanker build/sunny_rib build/check

# STAGES AFTER PLACEMENT
include flow/back.mk
include flow/eco.mk

# RELEASE 1.1 ECO
include flow/detector_eco.mk
include flow/eco_bench.mk
include flow/eco_partition.mk
include flow/eco_top.mk
include flow/eco_formal.mk

# OWN SIGN-OFF SCRIPTS
include scripts/checks.mk
include scripts/before_after.mk

# HAND-OFF
include flow/handoff.mk

# RELEASE 1.0 SIGN-OFF
# Both levels to GDS, then the sign-off command at each level and the own checks. Every
# part runs even when an earlier one fails, and the target fails if any did. Under
# make -j 2 the partition's sign-off runs while the top is built.
.PHONY: signoff-1.0 signoff-rib_blanker signoff-sunny_rib
signoff-rib_blanker: rib_blanker-views
	@mkdir -p build/signoff
	timeout 3h signoff run signoff/rib_blanker.toml -j 4 --out build/signoff/rib_blanker; echo $$? > build/signoff/status.rib_blanker

signoff-sunny_rib: sunny_rib-final
	@mkdir -p build/signoff
	timeout 3h signoff run signoff/sunny_rib.toml -j 4 --out build/signoff/sunny_rib; echo $$? > build/signoff/status.sunny_rib

signoff-1.0: signoff-rib_blanker signoff-sunny_rib
	$(MAKE) -k check-own; echo $$? > build/signoff/status.own
	@cat build/signoff/status.rib_blanker build/signoff/status.sunny_rib build/signoff/status.own
	@! grep -qv '^0$$' build/signoff/status.rib_blanker build/signoff/status.sunny_rib build/signoff/status.own

# RELEASE 1.1 SIGN-OFF
# 1.0 to GDS at both levels, the partition's ECO while the top's 1.0 database is built, then
# the top's ECO stage. Each ECO configuration runs once: the partition's, then the top's,
# which reads the partition's report, beside the own checks on the ECO databases. Every
# sign-off part runs even when an earlier one fails, and the target fails if any did.
# RELEASE=1 gives the release run (--release). RECORD=1 writes the runs' figures to
# runs/signoff.csv, which sign-off's record check compares later runs with. Meant for make -j 3.
RELEASE ?=
RECORD ?=
SIGNOFF_FLAGS := $(if $(filter 1 yes,$(RELEASE)),--release) $(if $(filter 1 yes,$(RECORD)),--record)
ECO_SIGNOFF := build/signoff
OWN_ECO_VARS := OWN_DIR=build/own_checks_eco OWN_RTL=build/eco/src/rtl OWN_VIEWS=build/eco/views \
  OWN_DB_rib_blanker=build/eco/rib_blanker/final.odb OWN_DB_sunny_rib=build/eco/sunny_rib/final.odb \
  OWN_NETLIST_rib_blanker=build/eco/rib_blanker/final.v OWN_NETLIST_sunny_rib=build/eco/sunny_rib/final.v \
  OWN_CHAINS_rib_blanker=build/eco/rib_blanker/reports/stitch_chains.txt \
  OWN_SIGNOFF_rib_blanker=$(ECO_SIGNOFF)/rib_blanker_eco OWN_SIGNOFF_sunny_rib=build/eco/sunny_rib/no_signoff_extraction \
  OWN_FINAL_rib_blanker=build/eco/rib_blanker OWN_FINAL_sunny_rib=build/eco/sunny_rib

.PHONY: signoff signoff-eco-rib_blanker signoff-eco-sunny_rib check-own-eco
signoff-eco-rib_blanker: eco-rib_blanker-views eco-rib_blanker-frozen-check
	@mkdir -p $(ECO_SIGNOFF)
	timeout 3h signoff run signoff/rib_blanker_eco.toml -j 4 $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)/rib_blanker_eco; echo $$? > $(ECO_SIGNOFF)/status.rib_blanker_eco

# The top's sign-off needs the partition's report, and starts once the partition's run ends.
signoff-eco-sunny_rib: eco-sunny_rib-final signoff-eco-rib_blanker
	@mkdir -p $(ECO_SIGNOFF)
	timeout 3h signoff run signoff/sunny_rib_eco.toml -j 4 $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)/sunny_rib_eco; echo $$? > $(ECO_SIGNOFF)/status.sunny_rib_eco

# The partition's extraction is sign-off's; the top's is the flow's, since the top's sign-off
# runs at the same time.
check-own-eco: eco-sunny_rib-final signoff-eco-rib_blanker
	@mkdir -p $(ECO_SIGNOFF)
	$(MAKE) -k check-own $(OWN_ECO_VARS); echo $$? > $(ECO_SIGNOFF)/status.own_eco

signoff: signoff-eco-rib_blanker signoff-eco-sunny_rib check-own-eco
	@cd $(ECO_SIGNOFF) && for part in rib_blanker_eco sunny_rib_eco own_eco; do echo "$$part: exit $$(cat status.$$part)"; done
	@! grep -qv '^0$$' $(ECO_SIGNOFF)/status.rib_blanker_eco $(ECO_SIGNOFF)/status.sunny_rib_eco $(ECO_SIGNOFF)/status.own_eco
