# RELEASE 1.1 DETECTOR PROOFS
# Equality with 1.0 over the 76 codes that have a 1.0 value, one run per exponent, and the
# exact compare for every code at NUM_LENGTHS 1 and 3, with THRESH free to change on any
# cycle. eco-formal-negative runs the wrong
# versions and passes only when every one of them fails. Each set keeps three solver
# processes busy, so the two targets are meant to run one after the other.
ECO_FORMAL_DIR := build/eco/formal

.PHONY: eco-formal eco-formal-negative
eco-formal: ECO_FORMAL_SET := proofs
eco-formal-negative: ECO_FORMAL_SET := wrong

eco-formal eco-formal-negative: eco-src
	bash $(ECO_SRC)/tb/formal/detector_prove.sh rtl $(ECO_SRC)/rtl $(ECO_FORMAL_DIR)/$(ECO_FORMAL_SET) $(ECO_FORMAL_SET)
