# BEFORE AND AFTER
# Release 1.0 against 1.1, one table a level. Every input can be pointed elsewhere on the
# command line, and BEFORE_AFTER_FROZEN=no compares two runs that froze nothing.
BEFORE_AFTER_DIR ?= build/before_after
BEFORE_AFTER_FROZEN ?= yes

SIGNOFF_1_0_rib_blanker ?= build/signoff/rib_blanker/report.json
SIGNOFF_1_0_sunny_rib ?= build/signoff/sunny_rib/report.json
SIGNOFF_1_1_rib_blanker ?= build/signoff/rib_blanker_eco/report.json
SIGNOFF_1_1_sunny_rib ?= build/signoff/sunny_rib_eco/report.json

OWN_CHECKS_1_0 ?= build/own_checks
OWN_CHECKS_1_1 ?= build/own_checks_eco

TIMES_1_0_rib_blanker ?= build/rib_blanker/logs/times.txt
TIMES_1_0_sunny_rib ?= build/sunny_rib/logs/times.txt
TIMES_1_1_rib_blanker ?= build/eco/rib_blanker/logs/times.txt
TIMES_1_1_sunny_rib ?= build/eco/sunny_rib/logs/times.txt

SYNTH_REPORTS_1_0 ?= build/rib_blanker/reports
SYNTH_REPORTS_1_1 ?= build/eco/rib_blanker/reports
SYNTH_NETLIST_1_0 ?= build/rib_blanker/1_synth.v
SYNTH_NETLIST_1_1 ?= build/eco/rib_blanker/1_synth.v

.PHONY: before-after
before-after:
	@mkdir -p $(BEFORE_AFTER_DIR)
	python3 scripts/before_after.py \
	  --signoff-before-rib_blanker $(SIGNOFF_1_0_rib_blanker) --signoff-before-sunny_rib $(SIGNOFF_1_0_sunny_rib) \
	  --signoff-after-rib_blanker $(SIGNOFF_1_1_rib_blanker) --signoff-after-sunny_rib $(SIGNOFF_1_1_sunny_rib) \
	  --own-before $(OWN_CHECKS_1_0) --own-after $(OWN_CHECKS_1_1) \
	  --times-before-rib_blanker $(TIMES_1_0_rib_blanker) --times-before-sunny_rib $(TIMES_1_0_sunny_rib) \
	  --times-after-rib_blanker $(TIMES_1_1_rib_blanker) --times-after-sunny_rib $(TIMES_1_1_sunny_rib) \
	  --synth-reports-before $(SYNTH_REPORTS_1_0) --synth-reports-after $(SYNTH_REPORTS_1_1) \
	  --synth-netlist-before $(SYNTH_NETLIST_1_0) --synth-netlist-after $(SYNTH_NETLIST_1_1) \
	  $(if $(filter no,$(BEFORE_AFTER_FROZEN)),--no-frozen) \
	  --out $(BEFORE_AFTER_DIR)/before_after.rst
