# RELEASE 1.1 FORMAL
# The exact compare of the 1.1 detector is proved for NUM_LENGTHS 1 and 3. Two wrong
# detectors, one without the tie bit and one with the product cut to 36 bits, must fail,
# which shows that the property sees the difference.
ECO_FORMAL_DIR := build/eco/formal

.PHONY: eco-formal
eco-formal: eco-src
	@rm -rf $(ECO_FORMAL_DIR)
	@mkdir -p $(ECO_FORMAL_DIR)
	python3 scripts/eco_formal_prepare.py $(ECO_SRC)/rtl/rib_detector.sv $(ECO_FORMAL_DIR)
	cp $(ECO_SRC)/tb/formal/detector_compare.sv $(ECO_SRC)/rtl/rib_power.sv $(ECO_FORMAL_DIR)/
	printf '%s\n' '[tasks]' lengths1 lengths3 no_sticky narrow '' \
	  '[options]' 'mode prove' 'depth 6' 'timeout 900' '' '[engines]' 'smtbmc yices' '' '[script]' \
	  'lengths1: read_slang --top detector_compare -G NUM_LENGTHS=1 rib_power.sv rib_detector_eco.sv detector_compare.sv' \
	  'lengths3: read_slang --top detector_compare -G NUM_LENGTHS=3 rib_power.sv rib_detector_eco.sv detector_compare.sv' \
	  'no_sticky: read_slang --top detector_compare rib_power.sv rib_detector_eco_no_sticky.sv detector_compare.sv' \
	  'narrow: read_slang --top detector_compare rib_power.sv rib_detector_eco_narrow.sv detector_compare.sv' \
	  'prep -top detector_compare' '' '[files]' rib_power.sv detector_compare.sv \
	  'lengths1: rib_detector_eco.sv' 'lengths3: rib_detector_eco.sv' \
	  'no_sticky: rib_detector_eco_no_sticky.sv' 'narrow: rib_detector_eco_narrow.sv' > $(ECO_FORMAL_DIR)/compare.sby
	@cd $(ECO_FORMAL_DIR) && status=0; \
	for task in lengths1 lengths3 no_sticky narrow; do \
	  timeout 20m sby -f compare.sby $$task > $$task.log 2>&1; \
	  result=$$(cat compare_$$task/status 2>/dev/null | cut -d' ' -f1); \
	  case $$task in lengths*) want=PASS;; *) want=FAIL;; esac; \
	  if [ "$$result" = "$$want" ]; then echo "compare $$task: $$result as required"; \
	  else echo "compare $$task: $${result:-no result}, required $$want, log $(ECO_FORMAL_DIR)/$$task.log"; status=1; fi; \
	done; \
	exit $$status
