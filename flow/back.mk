# BACK END STAGES
# The stage runner and the constraints variables come from the Makefile, which includes this file.
BACK_OPENROAD := timeout 4h openroad -exit -no_init -threads 8
BACK_COMMON = $(OPENROAD_COMMON) $(FUNC_SDC_$*) constraints/$*.shift.sdc

# The top's stages from the clock tree on read the routed partition's views.
BLOCK_VIEWS_rib_blanker :=
BLOCK_VIEWS_sunny_rib := build/views
BLOCK_INPUTS_rib_blanker :=
BLOCK_INPUTS_sunny_rib := build/views/rib_blanker/rib_blanker.lef build/views/rib_blanker/rib_blanker_SS.lib \
  build/views/rib_blanker/rib_blanker_TT.lib build/views/rib_blanker/rib_blanker_FF.lib build/rib_blanker/final.gds
BACK_ENV = LEVEL=$* FUNC_SDC=$(FUNC_SDC_$*) BLOCK_VIEWS=$(BLOCK_VIEWS_$*)

sunny_rib-cts: rib_blanker-views

# SCAN STITCHING
%-stitch: %-place
	$(call stage,$*,4b_stitch,$(BACK_COMMON) flow/stitch_$*.tcl build/$*/4_place.odb,build/$*/4b_stitch.odb,\
	  $(BACK_ENV) BLOCK_VIEWS= $(BACK_OPENROAD) flow/stitch_$*.tcl)

# CLOCK TREES
# Chains are reordered on the tree only at levels whose settings name them.
%-cts: %-stitch
	$(call stage,$*,5_cts,$(BACK_COMMON) flow/cts_$*.tcl flow/restitch.tcl flow/shift_hold.tcl build/$*/4b_stitch.odb $(BLOCK_INPUTS_$*),build/$*/5_cts.odb,\
	  $(BACK_ENV) $(BACK_OPENROAD) flow/cts_$*.tcl && $(BACK_ENV) $(BACK_OPENROAD) flow/restitch.tcl && $(BACK_ENV) $(BACK_OPENROAD) flow/shift_hold.tcl)

# ROUTING
%-route: %-cts
	$(call stage,$*,6_route,$(BACK_COMMON) flow/route.tcl build/$*/5_cts.odb $(BLOCK_INPUTS_$*),build/$*/6_route.odb,\
	  $(BACK_ENV) $(BACK_OPENROAD) flow/route.tcl)

# SETUP BY THRESHOLD FLAVOUR
# The last setup misses of the post-route ECO stage's database (flow/eco.mk) are mended by
# swapping cells to a faster flavour of the same layout, so nothing moves or is routed again.
# At the top a second session mends shift-mode hold by a slower flavour (flow/vt_hold.tcl)
# ahead of the shift judgement, and a third judges func mode again.
VT_HOLD_rib_blanker :=
VT_HOLD_sunny_rib := flow/vt_hold.tcl

%-vt: %-eco
	$(call stage,$*,6_vt,$(BACK_COMMON) flow/vt_swap.tcl $(VT_HOLD_$*) build/$*/6_eco.odb build/$*/6_eco.spef $(BLOCK_INPUTS_$*),build/$*/6_vt.odb,\
	  $(BACK_ENV) VT_PASS=func $(BACK_OPENROAD) flow/vt_swap.tcl && \
	  { [ -z "$(VT_HOLD_$*)" ] || $(BACK_ENV) VT_PASS=hold $(BACK_OPENROAD) $(VT_HOLD_$*); } && \
	  $(BACK_ENV) VT_PASS=shift $(BACK_OPENROAD) flow/vt_swap.tcl && \
	  { [ -z "$(VT_HOLD_$*)" ] || $(BACK_ENV) VT_PASS=check $(BACK_OPENROAD) $(VT_HOLD_$*); })

# FILL, VIEWS AND GDS
%-final: %-vt
	$(call stage,$*,final,$(BACK_COMMON) flow/finish.tcl flow/gds_dates.py build/$*/6_vt.odb $(BLOCK_INPUTS_$*),build/$*/final.gds,\
	  $(BACK_ENV) $(BACK_OPENROAD) flow/finish.tcl)

# ROUTED PARTITION VIEWS
# One session per corner, because a session with several corners loaded gives the fast
# view the slow clock-to-output and hides hold misses at the top. flow/views.tcl measures
# the view's checks and clock-to-output arcs again with the top's derates, and gives each
# input pin the kit's transition limit (flow/pin_limits.tcl).
rib_blanker-views: rib_blanker-final
	$(call stage,rib_blanker,views,flow/platform.tcl flow/settings_rib_blanker.tcl flow/load.tcl flow/timing_libs.tcl flow/pin_limits.tcl $(FUNC_SDC_rib_blanker) $(FUNC_SDC_sunny_rib) flow/views.tcl build/rib_blanker/final.odb build/rib_blanker/final.spef,build/views/rib_blanker/rib_blanker_FF.lib,\
	  for corner in SS TT FF; do LEVEL=rib_blanker CORNER=$$corner DB=build/rib_blanker/final.odb SPEF=build/rib_blanker/final.spef \
	    VIEW_DIR=build/views/rib_blanker FUNC_SDC=$(FUNC_SDC_rib_blanker) TOP_SDC=$(FUNC_SDC_sunny_rib) $(BACK_OPENROAD) flow/views.tcl || exit 1; done)
