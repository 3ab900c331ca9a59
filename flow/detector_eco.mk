# RELEASE 1.1 SOURCES
# The released RTL, bench and cases stay as they are. The ECO's sources are a copy of them
# with every patch under eco/ applied, in the order of their paths.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(shell find eco -name '*.patch' 2>/dev/null))

.PHONY: eco-src
eco-src:
	@[ -n "$(ECO_PATCHES)" ] || { echo "no patches under eco/"; exit 1; }
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -a rtl tb tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
