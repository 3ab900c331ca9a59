# RELEASE 1.1 SOURCES
# The released RTL, bench and cases stay as they are. The ECO's sources are a copy of them
# with every patch under eco/ applied, in the order of their paths.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(shell find eco -name '*.patch' 2>/dev/null))

.PHONY: eco-src
# The copy is built in a folder of its own and replaces build/eco/src only when its content
# differs, under a lock, so that targets started side by side never see a half-made copy.
eco-src:
	@[ -n "$(ECO_PATCHES)" ] || { echo "no patches under eco/"; exit 1; }
	@mkdir -p $(dir $(ECO_SRC))
	@flock $(ECO_SRC).lock sh -c '\
	  new=$$(mktemp -d $(ECO_SRC).new.XXXXXX) && cp -a rtl tb tests $$new/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $$new < $$patch || { echo "$$patch does not apply"; rm -rf $$new; exit 1; }; \
	  done && \
	  if [ -d $(ECO_SRC) ] && diff -r -q $$new $(ECO_SRC) > /dev/null; then rm -rf $$new; \
	  else rm -rf $(ECO_SRC) && mv $$new $(ECO_SRC); fi'
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
