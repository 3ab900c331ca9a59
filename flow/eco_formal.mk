# RELEASE 1.1 DETECTOR PROOFS
# Equality with 1.0 over the 76 codes that have a 1.0 value at NUM_LENGTHS 1 and 3, and the
# exact compare for every code at NUM_LENGTHS 1 and 3, with THRESH free to change on any
# cycle. eco-formal-negative runs the wrong versions and passes only when every one of them
# fails. Each set keeps three solver processes busy, so the targets are meant to run one
# after the other. eco-formal-lengths3 runs the NUM_LENGTHS 3 equality alone.
ECO_FORMAL_DIR := build/eco/formal

.PHONY: eco-formal eco-formal-negative eco-formal-lengths3
eco-formal: ECO_FORMAL_SET := proofs
eco-formal-negative: ECO_FORMAL_SET := wrong
eco-formal-lengths3: ECO_FORMAL_SET := lengths3

eco-formal eco-formal-negative eco-formal-lengths3: eco-src
	bash $(ECO_SRC)/tb/formal/detector_prove.sh rtl $(ECO_SRC)/rtl $(ECO_FORMAL_DIR)/$(ECO_FORMAL_SET) $(ECO_FORMAL_SET)
