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

eco-rib_blanker-patch: eco-rib_blanker-synth
	$(call stage,$(ECO_LEVEL),2_patch,$(ECO_COMMON) flow/eco_patch.py flow/eco_rib_blanker.tcl build/rib_blanker/1_synth.v $(ECO_OUT)/1_synth.v $(ECO_START),$(ECO_OUT)/2_patch.odb,\
	  python3 flow/eco_patch.py --old build/rib_blanker/1_synth.v --new $(ECO_OUT)/1_synth.v --lib $(ECO_LIBS) \
	    --macro-lef-dir $(FLOW_HOME)/platforms/asap7/lef --patch $(ECO_OUT)/eco_patch.txt --report $(ECO_OUT)/reports/eco_patch.txt && \
	  $(ECO_ENV) $(ECO_OPENROAD) flow/eco_rib_blanker.tcl)

# SHIFT HOLD AND ROUTING
eco-rib_blanker-route: eco-rib_blanker-patch
	$(call stage,$(ECO_LEVEL),3_route,$(ECO_COMMON) flow/eco_route.tcl $(ECO_OUT)/2_patch.odb $(ECO_START),$(ECO_OUT)/3_route.odb,\
	  $(ECO_ENV) $(ECO_OPENROAD) flow/eco_route.tcl)

# FILL, NETLIST, GDS AND PARASITICS
eco-rib_blanker-final: eco-rib_blanker-route
	$(call stage,$(ECO_LEVEL),final,$(ECO_COMMON) flow/eco_finish.tcl flow/eco_gds.py $(ECO_OUT)/3_route.odb $(ECO_OUT)/3_route.spef,$(ECO_OUT)/final.gds,\
	  $(ECO_ENV) $(ECO_OPENROAD) flow/eco_finish.tcl)

# PARTITION VIEWS
# views.tcl writes build/views/<design>/ below the folder it runs in, so it runs in a folder
# of its own, one session a corner as in 1.0.
ECO_VIEWS_SCRIPT ?= flow/views.tcl
ECO_VIEWS_DIR := $(ECO_OUT)/views_run

eco-rib_blanker-views: eco-rib_blanker-final
	$(call stage,$(ECO_LEVEL),views,flow/platform.tcl flow/settings_rib_blanker.tcl flow/load.tcl flow/timing_libs.tcl $(FUNC_SDC_rib_blanker) $(ECO_VIEWS_SCRIPT) $(ECO_OUT)/final.odb $(ECO_OUT)/final.spef,$(ECO_OUT)/views/rib_blanker_FF.lib,\
	  rm -rf $(ECO_VIEWS_DIR) $(ECO_OUT)/views && mkdir -p $(ECO_VIEWS_DIR) $(ECO_OUT)/views && \
	  ln -s $(CURDIR)/flow $(ECO_VIEWS_DIR)/flow && ln -s $(CURDIR)/constraints $(ECO_VIEWS_DIR)/constraints && \
	  for corner in SS TT FF; do \
	    ( cd $(ECO_VIEWS_DIR) && LEVEL=rib_blanker CORNER=$$corner BUILD_DIR=$(CURDIR)/$(ECO_OUT) FUNC_SDC=$(FUNC_SDC_rib_blanker) $(ECO_OPENROAD) $(ECO_VIEWS_SCRIPT) ) || exit 1; \
	  done && cp $(ECO_VIEWS_DIR)/build/views/rib_blanker/* $(ECO_OUT)/views/)

# FROZEN EXCEPTIONS
# The committed list of the cells that the patch removed, written from the stage's record.
.PHONY: eco-rib_blanker-frozen eco-rib_blanker-signoff
eco-rib_blanker-frozen: eco-rib_blanker-route
	python3 flow/eco_frozen.py $(ECO_OUT)/eco_cells.txt signoff/rib_blanker_eco.frozen.toml

# SIGN-OFF
eco-rib_blanker-signoff: eco-rib_blanker-views
	timeout 3h signoff run signoff/rib_blanker_eco.toml -j 4 --out $(ECO_OUT)/signoff; echo $$? > $(ECO_OUT)/signoff.status
	@cat $(ECO_OUT)/signoff.status
	@grep -qx 0 $(ECO_OUT)/signoff.status
