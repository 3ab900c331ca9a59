# HAND-OFF
# Views of both levels for the chip team, copied or written from the final databases into
# build/handoff/<level>, then read back and checked. Nothing here runs a stage, so the
# inputs are whatever the last stage runs left, and a missing one is an error. Every part
# runs even when an earlier one fails, and the target fails if any did. The partition goes
# first, because the top's constraints are written and timed on its new views.
HANDOFF_DIR := build/handoff
HANDOFF_OPENROAD := timeout 30m openroad -exit -no_init -threads 4
HANDOFF_STA := timeout 60m sta -no_init -no_splash -threads 4 -exit
# The final databases of the flow and the sign-off runs of make signoff, by default.
HANDOFF_FINAL_rib_blanker ?= build/rib_blanker
HANDOFF_FINAL_sunny_rib ?= build/sunny_rib
HANDOFF_SIGNOFF_rib_blanker ?= build/signoff/rib_blanker
HANDOFF_SIGNOFF_sunny_rib ?= build/signoff/sunny_rib
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_CORNERS := SS TT FF
HANDOFF_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: handoff handoff-rib_blanker handoff-sunny_rib handoff-readme handoff-check

handoff:
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(HANDOFF_DIR)/status
	$(HANDOFF_MAKE) handoff-rib_blanker; echo $$? >> $(HANDOFF_DIR)/status
	$(HANDOFF_MAKE) handoff-sunny_rib; echo $$? >> $(HANDOFF_DIR)/status
	$(HANDOFF_MAKE) handoff-readme; echo $$? >> $(HANDOFF_DIR)/status
	$(HANDOFF_MAKE) handoff-check; echo $$? >> $(HANDOFF_DIR)/status
	@! grep -qv '^0$$' $(HANDOFF_DIR)/status

# The parasitics of a level at one corner, as delivered
handoff_spef = $$(spef=$(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef; [ -f $$spef ] || spef=$(HANDOFF_DIR)/$(1)/$(1).spef; echo $$spef)

# LEVEL VIEWS
# The partition's Liberty views and abstract are written here by flow/views.tcl, each
# corner in a session of its own. The top's abstract is written here too.
handoff_abstract_rib_blanker = \
  for corner in $(HANDOFF_CORNERS); do \
    LEVEL=rib_blanker CORNER=$$corner DB=$$final/final.odb SPEF=$(call handoff_spef,rib_blanker) VIEW_DIR=$$out \
      FUNC_SDC=$(HANDOFF_CONSTRAINTS)/rib_blanker.func.sdc TOP_SDC=$(HANDOFF_CONSTRAINTS)/sunny_rib.func.sdc \
      $(HANDOFF_OPENROAD) flow/views.tcl > $$logs/views_$$corner.log 2>&1 && [ -s $$out/rib_blanker_$$corner.lib ] \
      && echo "rib_blanker: rib_blanker_$$corner.lib, $$(grep '^view:' $$logs/views_$$corner.log | cut -d, -f2-)" \
      || { echo "Error: rib_blanker: no $$corner view written, log $$logs/views_$$corner.log"; failed=1; }; \
  done; \
  [ -s $$out/rib_blanker.lef ] && echo "rib_blanker: rib_blanker.lef written by write_abstract_lef" \
    || { echo "Error: rib_blanker: no abstract written"; failed=1; }

handoff_abstract_sunny_rib = \
  echo "read_db $$final/final.odb; write_abstract_lef -bloat_occupied_layers $$out/sunny_rib.lef" > $$logs/abstract.tcl; \
  $(HANDOFF_OPENROAD) $$logs/abstract.tcl > $$logs/abstract.log 2>&1 && [ -s $$out/sunny_rib.lef ] \
    && echo "sunny_rib: sunny_rib.lef written by write_abstract_lef" \
    || { echo "Error: sunny_rib: no abstract written, log $$logs/abstract.log"; failed=1; }

# Sign-off's extraction is taken only when sign-off ran on this very database. Otherwise
# the flow's own SPEF is delivered alone, since the kit's RC rules hold a single corner
# and an extraction per corner would give the same file three times.
#
# The constraints are delivered as plain SDC, one file for each mode and corner, written by
# flow/plain_sdc.tcl from a session on the final database, the top's with the partition's
# new views. Each budget's reference register is the one that the helper chose at that
# corner, and the slacks of that session are kept for the equivalence check.
handoff-rib_blanker handoff-sunny_rib: handoff-%:
	@rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	@mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	@out=$(HANDOFF_DIR)/$*; logs=$(HANDOFF_DIR)/logs/$*; final=$(HANDOFF_FINAL_$*); failed=0; \
	take() { \
	  if [ -f "$$1" ]; then cp "$$1" "$$out/$$2" && echo "$*: $$2 from $$1"; \
	  else echo "Error: $*: $$1 not found"; failed=1; fi; \
	}; \
	take $$final/final.gds $*.gds; \
	take $$final/final.v $*.v; \
	extraction=$(HANDOFF_SIGNOFF_$*)/parasitics; \
	if cmp -s $(HANDOFF_SIGNOFF_$*)/layout/final.odb $$final/final.odb && [ -f $$extraction/SS.spef ] \
	    && [ -f $$extraction/TT.spef ] && [ -f $$extraction/FF.spef ]; then \
	  for corner in $(HANDOFF_CORNERS); do take $$extraction/$$corner.spef $*_$$corner.spef; done; \
	  source="$*_SS.spef, $*_TT.spef and $*_FF.spef are sign-off's extraction of each corner"; \
	  if cmp -s $$out/$*_SS.spef $$out/$*_TT.spef && cmp -s $$out/$*_SS.spef $$out/$*_FF.spef; then \
	    source="$$source. The three files are identical, because the kit's RC rules hold one corner"; \
	  fi; \
	else \
	  take $$final/final.spef $*.spef; \
	  source="$*.spef is the flow's extraction with the kit's single-corner RC rules, for every corner"; \
	fi; \
	echo "- $$source." > $$logs/parasitics.txt; \
	$(handoff_abstract_$*); \
	mkdir -p $$logs/sdc; \
	for mode in func shift; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    LEVEL=$* MODE=$$mode CORNER=$$corner DB=$$final/final.odb SPEF=$(call handoff_spef,$*) BLOCK_VIEWS=$(HANDOFF_DIR) \
	      SDC=$(HANDOFF_CONSTRAINTS)/$*.$$mode.sdc PLAIN_SDC=$$out/$*.$$mode.$$corner.sdc SLACKS=$$logs/sdc/$*.$$mode.$$corner.project.tsv \
	      $(HANDOFF_OPENROAD) flow/plain_sdc.tcl > $$logs/sdc/$*.$$mode.$$corner.log 2>&1 && [ -s $$logs/sdc/$*.$$mode.$$corner.project.tsv ] \
	      && echo "$*: $*.$$mode.$$corner.sdc, $$(grep '^plain SDC:' $$logs/sdc/$*.$$mode.$$corner.log | cut -d, -f2-)" \
	      || { echo "Error: $*: no plain $$mode SDC at $$corner, log $$logs/sdc/$*.$$mode.$$corner.log"; failed=1; }; \
	  done; \
	done; \
	take $(HANDOFF_CONSTRAINTS)/$*.pins.csv $*.pins.csv; \
	LEVEL=$* DB=$$final/final.odb BLOCK_VIEWS=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) scripts/hold_buffers.tcl > $$logs/hold_buffers.log 2>&1; \
	if grep -q "^RESULT" $$logs/hold_buffers.log; then \
	  grep -E "^(TABLE|FIGURE|RESULT)" $$logs/hold_buffers.log | sed 's/^TABLE //' > $$out/$*_hold_buffers.txt; \
	  echo "$*: $*_hold_buffers.txt, $$(grep '^RESULT' $$logs/hold_buffers.log)"; \
	else \
	  echo "Error: $*: the hold-buffer report did not run, log $$logs/hold_buffers.log"; failed=1; \
	fi; \
	exit $$failed

# README AND LISTING
define HANDOFF_README
Sunny-RIB hand-off views
========================

Each folder holds one level: rib_blanker is the partition, placed four times in
sunny_rib as u_blanker0 to u_blanker3. The layout, abstracts, timing views, netlists,
parasitics and constraints come from the final routed databases, the pin order from
the checkout. files.txt lists every file with its SHA-256 sum.

Contents of each level
----------------------

- <level>.gds: the layout. The top's GDS already holds the partitions' layout. The
  SRAM macros have no layout in the kit and stay empty cells.
- <level>.lef: the abstract, written with write_abstract_lef from the final database.
- rib_blanker_SS.lib, rib_blanker_TT.lib, rib_blanker_FF.lib: the partition's timing
  views in func mode, each written in a session that loaded that corner alone.
- <level>.v: the netlist, without fillers and tap cells.
- SPEF, as noted below.
- <level>.<mode>.<corner>.sdc: the constraints of func and shift mode at SS, TT and
  FF, in plain SDC.
- <level>.pins.csv: the pin order.
- <level>_hold_buffers.txt: hold buffers by path class, with the RESULT line of the
  check against its area limit.

Parasitics
----------

endef
export HANDOFF_README

define HANDOFF_README_SDC
Constraints
-----------

Every file is plain SDC: commands with their objects named, no Tcl variables,
procedures or sourced helpers, in ps and fF. The port budgets count from the mean clock
arrival at a level's own registers. That mean differs by corner, and so does the
register nearest to it, so each corner has its own file, and each budget names that
register with -reference_pin. The routed clocks are propagated. Time each corner with
its own file and the netlists delivered here, whose names the files use.

- The top's files are written for timing on the partition's views: the rx link
  budgets (915/60 ps) count from each partition's rx_clk pin, which the views refer
  their rx arcs to. Timed flat, with the partition netlists, those budgets count from
  the rx flops inside, and the partition's own crossing exceptions must be added for
  each copy.
- The comments above each command are those of the source constraints, exceptions'
  reasons included.
endef
export HANDOFF_README_SDC

define HANDOFF_README_VIEWS
Timing views
------------

The views include the 5% derates, the on-chip variation and the clock insertion
inside the partition, and are tables of the slews at the pins and the loads on the
outputs.

- Each input's setup and hold arcs are referred to the clock at the partition's
  clock pin, those of the rx link to the arrival at the rx reference register, since
  the top counts its rx budgets from the partition's rx_clk pin on the views and from
  that register flat. No derate applies to them at the top.
- Each clock-to-output arc is given twice, as the values late and early of the mode
  group delay_bound. No mode is set in timing, so both stay active: the timer takes
  the late arc for setup and the early one for hold. Both are divided by the top's 5%
  cell derates, which the timer applies to them again.
- The top reads each pin as a lumped capacitance, which brings an input later and
  the wire behind an output sooner than flat timing does. The hold arcs of the inputs
  therefore include the delay that a BUFx4, the partition's budget driver, takes to
  charge the pin, and the late clock-to-output arcs 0.4 ps per fF of load.
- The reset and scan inputs are bounded from their ports, so their arcs hold the
  bounded delay without clock latency, as the top's bounds from its own ports need.
endef
export HANDOFF_README_VIEWS

define HANDOFF_README_CHECK
Checks
------

The partition's LEF and each Liberty view were read back and compared with the
partition netlist's ports, and the top was timed on the views and flat in func mode
at SS, TT and FF. check/views_against_flat.txt gives, for every partition pin group,
check and corner, the worst slack that each analysis gives through the pins and the
most by which the views read a pin better or worse than flat timing.
check/sdc_against_project.txt compares the slack of the plain SDC with that of the
project's constraints at every level, mode and corner. Those files are not part of
the views.
endef
export HANDOFF_README_CHECK

handoff-readme:
	@for sdc in $(HANDOFF_DIR)/*/*.sdc; do \
	  if grep -v '^[[:space:]]*#' $$sdc | grep -Eq '^[[:space:]]*(source|proc|set|foreach|if)[[:space:]]|at_mean_arrival|mean_clock_arrival|\$$'; then \
	    echo "Error: $$sdc is not plain SDC as README.txt says"; exit 1; \
	  fi; \
	done
	@printf '%s\n' "$$HANDOFF_README" > $(HANDOFF_DIR)/README.txt
	@cat $(HANDOFF_DIR)/logs/*/parasitics.txt >> $(HANDOFF_DIR)/README.txt
	@printf '\n%s\n' "$$HANDOFF_README_SDC" >> $(HANDOFF_DIR)/README.txt
	@printf '\n%s\n' "$$HANDOFF_README_VIEWS" >> $(HANDOFF_DIR)/README.txt
	@printf '\n%s\n' "$$HANDOFF_README_CHECK" >> $(HANDOFF_DIR)/README.txt
	@cd $(HANDOFF_DIR) && find rib_blanker sunny_rib -type f | LC_ALL=C sort | xargs sha256sum > files.txt
	@cd $(HANDOFF_DIR) && find rib_blanker sunny_rib -type f | LC_ALL=C sort | xargs ls -l
	@echo "handoff: $(HANDOFF_DIR)/README.txt and $(HANDOFF_DIR)/files.txt written"

# VIEW AND CONSTRAINT CHECKS
# The partition's LEF and Liberty views are read back at each corner and the top is timed
# on them with its plain SDC (scripts/view_check.tcl). The top is then timed per partition
# pin on the views and flat (scripts/view_flat_compare.tcl), and each plain SDC is timed
# against the slacks of the project's constraints (scripts/sdc_slacks.tcl). Each session
# runs alone, and tables of earlier runs are removed first, so that no comparison reads a
# stale one.
handoff-check:
	@mkdir -p $(HANDOFF_DIR)/check $(HANDOFF_DIR)/logs/check
	@rm -rf $(HANDOFF_DIR)/check/* $(HANDOFF_DIR)/logs/check/*
	@status=0; part=$(HANDOFF_DIR)/rib_blanker; top=$(HANDOFF_DIR)/sunny_rib; logs=$(HANDOFF_DIR)/logs/check; \
	pins=$(HANDOFF_DIR)/check/pins; slacks=$(HANDOFF_DIR)/check/slacks; mkdir -p $$pins $$slacks; \
	for corner in $(HANDOFF_CORNERS); do \
	  log=$$logs/views_$$corner.log; \
	  STEP=views CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) PARTITION_LEF=$$part/rib_blanker.lef \
	    PARTITION_LIB=$$part/rib_blanker_$$corner.lib PARTITION_NETLIST=$$part/rib_blanker.v \
	    TOP_NETLIST=$$top/sunny_rib.v TOP_SPEF=$(call handoff_spef,sunny_rib) TOP_SDC=$$top/sunny_rib.func.$$corner.sdc \
	    $(HANDOFF_OPENROAD) scripts/view_check.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(FIGURE|RESULT|NOTE|Error)" $$log || { echo "view check $$corner: no result, log $$log"; status=1; }; \
	done; \
	for corner in SS FF; do \
	  log=$$logs/flat_$$corner.log; \
	  STEP=flat CORNER=$$corner MODE=func DESIGN=sunny_rib HANDOFF_DIR=$(HANDOFF_DIR) CLOCK_TREE=1 \
	    TOP_NETLIST=$$top/sunny_rib.v PARTITION_NETLIST=$$part/rib_blanker.v \
	    TOP_SPEF=$(call handoff_spef,sunny_rib) PARTITION_SPEF=$(call handoff_spef,rib_blanker) \
	    $(HANDOFF_STA) scripts/view_check.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(FIGURE|RESULT|NOTE|Error)" $$log || { echo "flat check $$corner: no result, log $$log"; status=1; }; \
	done; \
	log=$$logs/compare.log; \
	STEP=compare HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_STA) scripts/view_check.tcl > $$log 2>&1 || status=1; \
	grep -E "^(FIGURE|RESULT|NOTE|Error)" $$log || { echo "view check: no result, log $$log"; status=1; }; \
	for corner in $(HANDOFF_CORNERS); do \
	  log=$$logs/pins_views_$$corner.log; \
	  STEP=view VIEW_LABEL=handoff CORNER=$$corner COMPARE_DIR=$$pins VIEWS_DIR=$(HANDOFF_DIR) \
	    TOP_DB=$(HANDOFF_FINAL_sunny_rib)/final.odb TOP_SPEF=$(call handoff_spef,sunny_rib) TOP_SDC=$(HANDOFF_CONSTRAINTS)/sunny_rib.func.sdc \
	    $(HANDOFF_OPENROAD) scripts/view_flat_compare.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(RESULT|Error)" $$log || { echo "pins on the views $$corner: no result, log $$log"; status=1; }; \
	  log=$$logs/pins_flat_$$corner.log; \
	  STEP=flat CORNER=$$corner MODE=func DESIGN=sunny_rib CLOCK_TREE=1 COMPARE_DIR=$$pins REFERENCES=$$pins/references_handoff_$$corner.txt \
	    TOP_NETLIST=$$top/sunny_rib.v PARTITION_NETLIST=$$part/rib_blanker.v \
	    TOP_SPEF=$(call handoff_spef,sunny_rib) PARTITION_SPEF=$(call handoff_spef,rib_blanker) \
	    $(HANDOFF_STA) scripts/view_flat_compare.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(RESULT|Error)" $$log || { echo "pins flat $$corner: no result, log $$log"; status=1; }; \
	done; \
	log=$$logs/pins_compare.log; \
	STEP=compare VIEW_LABEL=handoff CORNERS="$(HANDOFF_CORNERS)" COMPARE_DIR=$$pins $(HANDOFF_STA) scripts/view_flat_compare.tcl > $$log 2>&1 || status=1; \
	grep -E "^(TABLE|RESULT|NOTE|Error)" $$log || { echo "pin comparison: no result, log $$log"; status=1; }; \
	cp $$pins/compare_handoff.txt $(HANDOFF_DIR)/check/views_against_flat.txt 2>/dev/null || status=1; \
	cases=""; \
	for level in rib_blanker sunny_rib; do \
	  for mode in func shift; do \
	    for corner in $(HANDOFF_CORNERS); do \
	      log=$$logs/sdc_$$level.$$mode.$$corner.log; \
	      cp $(HANDOFF_DIR)/logs/$$level/sdc/$$level.$$mode.$$corner.project.tsv $$slacks/ 2>/dev/null || status=1; \
	      final=$(HANDOFF_FINAL_rib_blanker); [ $$level = sunny_rib ] && final=$(HANDOFF_FINAL_sunny_rib); \
	      STEP=plain LEVEL=$$level CORNER=$$corner DB=$$final/final.odb SPEF=$(call handoff_spef,$${level}) \
	        BLOCK_VIEWS=$(HANDOFF_DIR) PLAIN_SDC=$(HANDOFF_DIR)/$$level/$$level.$$mode.$$corner.sdc SLACKS=$$slacks/$$level.$$mode.$$corner.plain.tsv \
	        $(HANDOFF_OPENROAD) scripts/sdc_slacks.tcl > $$log 2>&1 || status=1; \
	      grep -E "^(RESULT|Error)" $$log || { echo "plain SDC $$level $$mode $$corner: no result, log $$log"; status=1; }; \
	      cases="$$cases $$level.$$mode.$$corner"; \
	    done; \
	  done; \
	done; \
	log=$$logs/sdc_compare.log; \
	STEP=compare CASES="$$cases" SLACK_DIR=$$slacks $(HANDOFF_STA) scripts/sdc_slacks.tcl > $$log 2>&1 || status=1; \
	grep -E "^(TABLE|RESULT|NOTE|Error)" $$log || { echo "SDC comparison: no result, log $$log"; status=1; }; \
	cp $$slacks/compare.txt $(HANDOFF_DIR)/check/sdc_against_project.txt 2>/dev/null || status=1; \
	exit $$status
