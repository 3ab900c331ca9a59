# OWN CHECKS
# Figures that sign-off leaves out. Each script prints FIGURE name value bound verdict and
# a RESULT line, and exits non-zero on a miss or when it cannot run. Run check-own with -k
# to see every check. Inputs are the final views and may be set on the command line.
OWN_DIR := build/own_checks
OWN_STA := timeout 30m sta -no_init -no_splash -exit
OWN_OPENROAD := timeout 30m openroad -exit -no_init -threads 4
OWN_LEVELS := rib_blanker sunny_rib

OWN_DB_rib_blanker ?= build/rib_blanker/final.odb
OWN_DB_sunny_rib ?= build/sunny_rib/final.odb
OWN_NETLIST_rib_blanker ?= build/rib_blanker/final.v
OWN_NETLIST_sunny_rib ?= build/sunny_rib/final.v
OWN_CHAINS_rib_blanker ?= build/rib_blanker/reports/stitch_chains.txt
OWN_CHAINS_sunny_rib ?= build/sunny_rib/reports/stitch_chains.txt
OWN_CLOCK_TREE ?= 1
OWN_VIEWS ?= build/views
OWN_RTL ?= build/src/rtl
# Where each level's sign-off run and flow results lie (release 1.1 points them at the ECO's)
OWN_SIGNOFF_rib_blanker ?= build/signoff/rib_blanker
OWN_SIGNOFF_sunny_rib ?= build/signoff/sunny_rib
OWN_FINAL_rib_blanker ?= build/rib_blanker
OWN_FINAL_sunny_rib ?= build/sunny_rib

# Sign-off's extraction for the corner where a run on the same database has left one, else
# the flow's own.
own_spef = $(or $(OWN_SPEF_$(1)),$$(spef=$(OWN_SIGNOFF_$(1))/parasitics/$$corner.spef; { [ -f $$spef ] && cmp -s $(OWN_SIGNOFF_$(1))/layout/final.odb $(OWN_DB_$(1)); } || spef=$(OWN_FINAL_$(1))/final.spef; echo $$spef))

FLAT_ENV = DESIGN=sunny_rib TOP_NETLIST=$(OWN_NETLIST_sunny_rib) PARTITION_NETLIST=$(OWN_NETLIST_rib_blanker) \
  TOP_SPEF=$(call own_spef,sunny_rib) PARTITION_SPEF=$(call own_spef,rib_blanker) \
  CLOCK_TREE=$(OWN_CLOCK_TREE)

.PHONY: check-own check-flat-timing check-clocks check-hold-buffers check-macro-paths check-vt check-scan-shift check-reset-x

check-own: check-flat-timing check-clocks check-hold-buffers check-macro-paths check-vt check-scan-shift check-reset-x

# FLAT TIMING
# One session for each corner and mode, because a session with several corners mixes them.
check-flat-timing:
	@mkdir -p $(OWN_DIR)/flat
	@status=0; \
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    log=$(OWN_DIR)/flat/timing_$${corner}_$$mode.log; \
	    CORNER=$$corner MODE=$$mode $(FLAT_ENV) $(OWN_STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(FIGURE|RESULT|NOTE|Error)" $$log || { echo "flat timing $$corner $$mode: no result, log $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# CLOCK TREES
check-clocks:
	@mkdir -p $(OWN_DIR)/flat
	@status=0; \
	for corner in SS FF; do \
	  log=$(OWN_DIR)/flat/clocks_$$corner.log; \
	  CORNER=$$corner MODE=func $(FLAT_ENV) $(OWN_STA) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(FIGURE|RESULT|NOTE|Error)" $$log || { echo "clocks $$corner: no result, log $$log"; status=1; }; \
	done; \
	exit $$status

# HOLD BUFFERS AND THRESHOLD FLAVOURS
# The top reads the routed partition's views.
check-hold-buffers check-vt:
	@mkdir -p $(OWN_DIR)/$@
	@script=$(if $(filter check-vt,$@),vt_share,hold_buffers); status=0; \
	for level in $(OWN_LEVELS); do \
	  log=$(OWN_DIR)/$@/$$level.log; \
	  case $$level in rib_blanker) db=$(OWN_DB_rib_blanker);; sunny_rib) db=$(OWN_DB_sunny_rib);; esac; \
	  LEVEL=$$level DB=$$db CLOCK_TREE=$(OWN_CLOCK_TREE) BLOCK_VIEWS=$(OWN_VIEWS) $(OWN_OPENROAD) scripts/$$script.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(TABLE|FIGURE|RESULT|NOTE|Error)" $$log || { echo "$$script $$level: no result, log $$log"; status=1; }; \
	done; \
	exit $$status

# MACRO OUTPUT PATHS
# Hold padding at FF beside setup at SS on every path from an SRAM output, one session a
# corner. The SS session joins the table that the FF session wrote, so that table is
# removed first and a failed FF session leaves none behind.
MACRO_PATHS_DIR := $(OWN_DIR)/check-macro-paths

check-macro-paths:
	@mkdir -p $(MACRO_PATHS_DIR)
	@status=0; \
	$(foreach level,$(OWN_LEVELS),rm -f $(MACRO_PATHS_DIR)/$(level)_FF.tsv; \
	for corner in FF SS; do \
	  log=$(MACRO_PATHS_DIR)/$(level)_$$corner.log; \
	  LEVEL=$(level) DB=$(OWN_DB_$(level)) CORNER=$$corner SPEF=$(call own_spef,$(level)) TABLE_DIR=$(MACRO_PATHS_DIR) \
	    BLOCK_VIEWS=$(OWN_VIEWS) $(OWN_OPENROAD) scripts/macro_paths.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(TABLE|FIGURE|RESULT|NOTE|Error)" $$log || { echo "macro paths $(level) $$corner: no result, log $$log"; status=1; }; \
	done; ) \
	exit $$status

# SCAN SHIFT
check-scan-shift:
	@status=0; \
	LEVEL=rib_blanker NETLIST=$(OWN_NETLIST_rib_blanker) CHAINS=$(OWN_CHAINS_rib_blanker) \
	  timeout 90m python3 scripts/scan_shift.py || status=1; \
	LEVEL=sunny_rib NETLIST=$(OWN_NETLIST_sunny_rib) CHAINS=$(OWN_CHAINS_sunny_rib) \
	  PARTITION_NETLIST=$(OWN_NETLIST_rib_blanker) PARTITION_CHAINS=$(OWN_CHAINS_rib_blanker) \
	  timeout 180m python3 scripts/scan_shift.py || status=1; \
	exit $$status

# RESET FROM UNKNOWN STATE
check-reset-x: src
	@RTL_DIR=$(OWN_RTL) timeout 60m bash scripts/reset_x.sh
