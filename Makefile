# ----------------------------------------------------------------------
# Makefile: build, layout and checks of the classifier
# ----------------------------------------------------------------------

THREADS ?= 4
export THREADS

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE ci tile-synth tile-place tile-eqcheck tile-early check-floorplan check-vt

BUILD := build
TILE  := $(BUILD)/tile

# ======================================================================
# Kit
# ======================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
SDC_HELPER   := /opt/signoff

# SS libraries of the two flavours in use, and the RVT buffer that the
# constraints name as port driver
vt_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz
SS_LIBS := $(call vt_libs,LVT) $(call vt_libs,SLVT) \
           $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Flops map to DFFHQN only, since DFFHQx4 has no scan twin; scan flops
# and other clock gates come in by the layout or the RTL alone.
SYNTH_DONT_USE := *_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* \
                  ICGx1_* ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*

# ======================================================================
# Content stamps
# ======================================================================

# A stamp is rewritten only when the content of its inputs or settings
# changes, so a stage runs again for a new input and not for a new date.
stamp = @mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new; \
        if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ======================================================================
# Tile
# ======================================================================

TILE_RTL := rtl/txc_pkg.sv rtl/txc_clock_gate.sv $(sort $(wildcard rtl/txc_tile_*.sv)) rtl/txc_tile.sv
TILE_SDC := constraints/txc_tile_func.sdc
TILE_SETTINGS := flow/txc_tile_settings.tcl

tile-synth: $(TILE)/synth/txc_tile.v

$(TILE)/synth/inputs.sha: FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk,$(SS_LIBS) $(SYNTH_DONT_USE))

$(TILE)/synth/txc_tile.v: $(TILE)/synth/inputs.sha
	rm -rf $(@D)/stages
	SYNTH_TOP=txc_tile SYNTH_OUT_DIR=$(@D) SYNTH_NETLIST=$@ SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SDC_HELPER_DIR=$(SDC_HELPER) \
	$(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log

# layout stages, each from the database of the one before
TILE_PLACE := $(TILE)/place
TILE_STAGES := floorplan pdn scan_swap global_place scan_stitch detail_place
tile_stage_db = $(TILE_PLACE)/$(1).odb
stage_env = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(TILE_SETTINGS) \
            DESIGN=txc_tile SDC=$(TILE_SDC) LOG_DIR=$(TILE_PLACE) \
            LIB_FILES="$(SS_LIBS)" LEF_FILES="$(KIT_LEFS)"
STAGE_SCRIPTS := flow/load.tcl $(TILE_SETTINGS) $(TILE_SDC)

$(TILE_PLACE)/floorplan.sha: $(TILE)/synth/txc_tile.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(STAGE_SCRIPTS),$(SS_LIBS) $(KIT_LEFS))

$(TILE_PLACE)/floorplan.odb: $(TILE_PLACE)/floorplan.sha
	$(stage_env) STAGE=floorplan NETLIST=$(TILE)/synth/txc_tile.v OUT_DB=$@ \
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(TILE_PLACE)/floorplan.log

define tile_stage
$(TILE_PLACE)/$(2).sha: $(TILE_PLACE)/$(1).odb FORCE
	$$(call stamp,$$< flow/$(2).tcl $$(STAGE_SCRIPTS),$$(SS_LIBS))

$(TILE_PLACE)/$(2).odb: $(TILE_PLACE)/$(2).sha
	$$(stage_env) STAGE=$(2) IN_DB=$(TILE_PLACE)/$(1).odb OUT_DB=$$@ \
	$$(LAYOUT) flow/$(2).tcl 2>&1 | tee $(TILE_PLACE)/$(2).log
endef
$(eval $(call tile_stage,floorplan,pdn))
$(eval $(call tile_stage,pdn,scan_swap))
$(eval $(call tile_stage,scan_swap,global_place))
$(eval $(call tile_stage,global_place,scan_stitch))
$(eval $(call tile_stage,scan_stitch,detail_place))

$(TILE_PLACE)/report.sha: $(TILE_PLACE)/detail_place.odb FORCE
	$(call stamp,$< flow/report_timing.tcl $(STAGE_SCRIPTS),$(SS_LIBS))

$(TILE)/report/summary.txt: $(TILE_PLACE)/report.sha
	mkdir -p $(@D)
	$(stage_env) STAGE=report IN_DB=$(TILE_PLACE)/detail_place.odb REPORT_DIR=$(@D) \
	$(LAYOUT) flow/report_timing.tcl 2>&1 | tee $(TILE_PLACE)/report.log

tile-place: $(TILE)/report/summary.txt

# equivalence of the placed netlist, with scan_en held low
$(TILE)/equivalence/inputs.sha: $(TILE_PLACE)/detail_place.odb $(TILE)/synth/txc_tile.v FORCE
	$(call stamp,$(TILE_PLACE)/detail_place.v $(TILE)/synth/txc_tile.v $(TILE_RTL) tools/equivalence.tcl,$(SS_LIBS))

$(TILE)/equivalence.pass: $(TILE)/equivalence/inputs.sha
	EQ_TOP=txc_tile EQ_RTL="$(TILE_RTL)" EQ_LIBS="$(SS_LIBS)" EQ_NETLIST=$(TILE_PLACE)/detail_place.v \
	EQ_STAGES=$(TILE)/synth/stages EQ_DIR=$(TILE)/equivalence/run EQ_CLOCK=clk EQ_SCAN_ENABLE=scan_en \
	EQ_SCAN_OUTPUTS=scan_out EQ_IGNORED=TAPCELL_ASAP7_75t_L EQ_WALL=1200 \
	$(EQUIVALENCE) 2>&1 | tee $(TILE)/equivalence.log
	touch $@

tile-eqcheck: $(TILE)/equivalence.pass

# sign-off of constraints and taps on the placed tile
TILE_SIGNOFF ?= signoff/txc_tile.toml

tile-early: $(TILE_PLACE)/detail_place.odb
	signoff run -j $(THREADS) $(TILE_SIGNOFF) --early $(TILE_PLACE)/detail_place.def --out $(BUILD)/signoff_early_tile

# ======================================================================
# Own checks
# ======================================================================

CHECK_SETTINGS ?= $(TILE_SETTINGS)

check-floorplan: $(TILE_PLACE)/detail_place.odb
	LEVEL=txc_tile SETTINGS=$(CHECK_SETTINGS) LIMITS=signoff/txc_tile.limits.toml DEF=$(TILE_PLACE)/detail_place.def \
	LEF_FILES="$(KIT_LEFS)" openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

check-vt: $(TILE)/synth/txc_tile.v $(TILE_PLACE)/detail_place.odb
	tclsh scripts/vt_share.tcl 25 $(TILE)/synth/txc_tile.v $(TILE_PLACE)/detail_place.v

# ======================================================================
# CI
# ======================================================================

ci:
	$(MAKE) tile-place
	$(MAKE) tile-eqcheck
	$(MAKE) tile-early
	$(MAKE) check-floorplan
	$(MAKE) check-vt

FORCE:
