# RELEASE 1.1 PARTITION ECO
# The partition's 1.1 layout is a patch of its signed-off 1.0 database, which stays as it is.
# The stage runner comes from the Makefile and the patched sources from flow/detector_eco.mk.
ECO_LEVEL := eco/rib_blanker
ECO_OUT := build/$(ECO_LEVEL)
ECO_OPENROAD := timeout 4h openroad -exit -no_init -threads 4
ECO_ENV = LEVEL=rib_blanker BUILD_DIR=$(ECO_OUT) FUNC_SDC=$(FUNC_SDC_rib_blanker)

.PHONY: eco-rib_blanker-synth eco-rib_blanker-patch eco-rib_blanker-route eco-rib_blanker-final eco-rib_blanker-views

# SYNTHESIS
# synth.tcl and scan.tcl read rtl/ and write build/<level>/ below the folder they run in,
# so they run unchanged in a folder of their own whose rtl/ is the patched copy.
ECO_SYNTH_DIR := $(ECO_OUT)/synth

eco-rib_blanker-synth: eco-src
	$(call stage,$(ECO_LEVEL),1_synth,flow/platform.tcl flow/settings_rib_blanker.tcl flow/synth.tcl flow/scan.tcl $(ECO_SRC)/rtl/*.sv,$(ECO_OUT)/1_synth.v,\
	  rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR) && \
	  ln -s $(CURDIR)/flow $(ECO_SYNTH_DIR)/flow && ln -s $(CURDIR)/$(ECO_SRC)/rtl $(ECO_SYNTH_DIR)/rtl && \
	  ( cd $(ECO_SYNTH_DIR) && LEVEL=rib_blanker $(YOSYS) -c flow/synth.tcl && LEVEL=rib_blanker $(ECO_OPENROAD) flow/scan.tcl ) && \
	  cp $(ECO_SYNTH_DIR)/build/rib_blanker/1_yosys.v $(ECO_SYNTH_DIR)/build/rib_blanker/1_synth.v $(ECO_OUT)/ && \
	  cp $(ECO_SYNTH_DIR)/build/rib_blanker/reports/synth_* $(ECO_OUT)/reports/)

# FUNCTIONAL PATCH, PLACEMENT AND REPAIR
# The netlists are compared with the Liberty functions of the cells that synthesis maps to.
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE,$(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ECO_COMMON := flow/platform.tcl flow/settings_rib_blanker.tcl flow/load.tcl flow/timing_libs.tcl flow/eco_common.tcl \
  $(FUNC_SDC_rib_blanker) constraints/rib_blanker.shift.sdc
ECO_START := build/rib_blanker/final.odb build/rib_blanker/final.spef
# The threshold's exponent is new in 1.1 and carried from stage 4 to stage 6 beside the
# mantissa's product, so its registers start beside that product's.
ECO_BUS_NEIGHBOURS := exponent5=product_low5 exponent6=product6

eco-rib_blanker-patch: eco-rib_blanker-synth
	$(call stage,$(ECO_LEVEL),2_patch,$(ECO_COMMON) flow/eco_patch.py flow/eco_rib_blanker.tcl build/rib_blanker/1_synth.v $(ECO_OUT)/1_synth.v $(ECO_START),$(ECO_OUT)/2_patch.odb,\
	  python3 flow/eco_patch.py --old build/rib_blanker/1_synth.v --new $(ECO_OUT)/1_synth.v --lib $(ECO_LIBS) \
	    --macro-lef-dir $(FLOW_HOME)/platforms/asap7/lef --patch $(ECO_OUT)/eco_patch.txt --report $(ECO_OUT)/reports/eco_patch.txt \
	    $(foreach pair,$(ECO_BUS_NEIGHBOURS),--bus-neighbour $(pair)) && \
	  $(ECO_ENV) $(ECO_OPENROAD) flow/eco_rib_blanker.tcl)

# SHIFT HOLD AND ROUTING
eco-rib_blanker-route: eco-rib_blanker-patch
	$(call stage,$(ECO_LEVEL),3_route,$(ECO_COMMON) flow/eco_route.tcl $(ECO_OUT)/2_patch.odb $(ECO_START),$(ECO_OUT)/3_route.odb,\
	  $(ECO_ENV) $(ECO_OPENROAD) flow/eco_route.tcl)

# FILL, NETLIST, GDS AND PARASITICS
eco-rib_blanker-final: eco-rib_blanker-route
	$(call stage,$(ECO_LEVEL),final,$(ECO_COMMON) flow/eco_finish.tcl flow/eco_gds.py flow/gds_dates.py $(ECO_OUT)/3_route.odb $(ECO_OUT)/3_route.spef,$(ECO_OUT)/final.gds,\
	  $(ECO_ENV) $(ECO_OPENROAD) flow/eco_finish.tcl)

# PARTITION VIEWS
# The 1.1 views, written by flow/views_1_1.tcl as for the hand-off, one session a corner:
# with several corners loaded, the fast view gets the slow clock-to-output and hides hold
# misses at the top. The top's ECO stage and sign-off read them from build/eco/views.
ECO_VIEWS := build/eco/views

eco-rib_blanker-views: eco-rib_blanker-final
	$(call stage,$(ECO_LEVEL),views,flow/platform.tcl flow/settings_rib_blanker.tcl flow/load.tcl flow/timing_libs.tcl $(FUNC_SDC_rib_blanker) $(FUNC_SDC_sunny_rib) flow/views_1_1.tcl $(ECO_OUT)/final.odb $(ECO_OUT)/final.spef,$(ECO_VIEWS)/rib_blanker/rib_blanker_FF.lib,\
	  rm -rf $(ECO_VIEWS)/rib_blanker && mkdir -p $(ECO_VIEWS)/rib_blanker && \
	  for corner in SS TT FF; do \
	    LEVEL=rib_blanker BUILD_DIR=$(ECO_OUT) CORNER=$$corner DB=$(ECO_OUT)/final.odb SPEF=$(ECO_OUT)/final.spef VIEW_DIR=$(ECO_VIEWS)/rib_blanker \
	      FUNC_SDC=$(FUNC_SDC_rib_blanker) TOP_SDC=$(FUNC_SDC_sunny_rib) $(ECO_OPENROAD) flow/views_1_1.tcl || exit 1; \
	    [ -s $(ECO_VIEWS)/rib_blanker/rib_blanker_$$corner.lib ] || { echo "no $$corner view written"; exit 1; }; \
	  done)

# FROZEN EXCEPTIONS
# The cells that the patch removed, listed for sign-off's frozen check in
# signoff/rib_blanker_eco.frozen.toml, which flow/eco_frozen.py writes from the stage's
# record. eco-rib_blanker-frozen writes the committed list; the sign-off target first checks
# that the list written from this build equals it.
.PHONY: eco-rib_blanker-frozen eco-rib_blanker-frozen-check
ECO_FROZEN := signoff/rib_blanker_eco.frozen.toml

eco-rib_blanker-frozen: eco-rib_blanker-route
	python3 flow/eco_frozen.py $(ECO_OUT)/eco_cells.txt $(ECO_FROZEN)

eco-rib_blanker-frozen-check: eco-rib_blanker-route
	python3 flow/eco_frozen.py $(ECO_OUT)/eco_cells.txt $(ECO_OUT)/frozen.toml
	@cmp $(ECO_OUT)/frozen.toml $(ECO_FROZEN) || { echo "$(ECO_FROZEN) differs from the list of this build: run make eco-rib_blanker-frozen"; exit 1; }
