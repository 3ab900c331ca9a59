# RELEASE 1.1 TOP
# The top keeps its 1.0 layout. Its ECO stage times the 1.0 database on the 1.1 partition's
# views, one session a mode, stops on any miss, and otherwise copies the database and
# writes the GDS with the 1.1 partition merged. A miss would need a repair round on the
# routed database, which this stage does not make.
ECO_TOP_OUT := build/eco/sunny_rib
ECO_TOP_ENV = LEVEL=sunny_rib BUILD_DIR=$(ECO_TOP_OUT) FUNC_SDC=$(FUNC_SDC_sunny_rib) BLOCK_VIEWS=$(ECO_VIEWS) BLOCK_GDS_DIR=build/eco
ECO_TOP_START := build/sunny_rib/final.odb build/sunny_rib/final.spef build/sunny_rib/final.v

# The 1.0 databases that the ECO starts from. A session that has them already may set these
# empty, so that make does not look at the 1.0 stages.
ECO_BASE_rib_blanker ?= rib_blanker-final
ECO_BASE_sunny_rib ?= sunny_rib-final

eco-rib_blanker-patch: $(ECO_BASE_rib_blanker)

.PHONY: eco-sunny_rib-final
eco-sunny_rib-final: eco-rib_blanker-views $(ECO_BASE_sunny_rib)
	$(call stage,eco/sunny_rib,final,flow/platform.tcl flow/settings_sunny_rib.tcl flow/load.tcl flow/timing_libs.tcl flow/eco_sunny_rib.tcl flow/gds_dates.py $(FUNC_SDC_sunny_rib) constraints/sunny_rib.shift.sdc $(ECO_TOP_START) $(ECO_VIEWS)/rib_blanker/rib_blanker.lef $(ECO_VIEWS)/rib_blanker/rib_blanker_SS.lib $(ECO_VIEWS)/rib_blanker/rib_blanker_TT.lib $(ECO_VIEWS)/rib_blanker/rib_blanker_FF.lib $(ECO_OUT)/final.gds,$(ECO_TOP_OUT)/final.gds,\
	  for pass in func shift final; do $(ECO_TOP_ENV) ECO_PASS=$$pass $(ECO_OPENROAD) flow/eco_sunny_rib.tcl || exit 1; done)
