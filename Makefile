# ----------------------------------------------------------------------
# Makefile: build, layout and checks of the classifier
# ----------------------------------------------------------------------

THREADS ?= 4
export THREADS

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE ci count-table-reads probe-window-1.0 maintenance-sources maintenance-final signoff-1.1.1 signoff-1.2.1 signoff-1.3.1 handoff-1.1.1 handoff-1.2.1 handoff-1.3.1 r111-% r121-% r131-% probe-bumps spare-pictures release-1.3-levels signoff-1.3 handoff-1.3 spare-check eco-1.3-sources change-synth change-route change-final grade-% release-1.1-levels grade-levels signoff-1100 handoff-1100 tile-synth tile-place tile-equivalence tile-early check-floorplan check-vt \
        tile-cts tile-repair tile-spares top-spares tile-global-route tile-route tile-final \
        tile-views top-synth top-synth-early top-place top-picture top-early check-floorplan-top check-vt-top \
        top-cts top-repair top-global-route top-route top-final tile-eco top-eco signoff top-views handoff \
        eco-sources top-eco-synth top-eco-route top-eco-final signoff-1.0

BUILD := build
TILE  := $(BUILD)/tile
TOP   := $(BUILD)/top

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

# the same set at any corner, for the tile's timing views
corner_libs = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

# The memories have one typical view, used at every corner.
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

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
TILE_SHIFT_SDC := constraints/txc_tile_shift.sdc
TILE_SETTINGS := flow/txc_tile_settings.tcl
TILE_LIMITS := signoff/txc_tile.limits.toml
tile_mode_sdc = $(if $(filter func,$(1)),$(TILE_SDC),$(TILE_SHIFT_SDC))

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
tile_base = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(TILE_SETTINGS) \
            DESIGN=txc_tile LEF_FILES="$(KIT_LEFS)"
tile_env  = $(tile_base) SDC=$(TILE_SDC) LIB_FILES="$(SS_LIBS)"
stage_env = $(tile_env) LOG_DIR=$(TILE_PLACE)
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
TILE_PLACED := $(TILE_PLACE)/detail_place

$(TILE_PLACE)/report.sha: $(TILE_PLACED).odb FORCE
	$(call stamp,$< flow/report_timing.tcl $(STAGE_SCRIPTS),$(SS_LIBS))

$(TILE)/report/summary.txt: $(TILE_PLACE)/report.sha
	mkdir -p $(@D)
	$(stage_env) STAGE=report IN_DB=$(TILE_PLACED).odb REPORT_DIR=$(@D) \
	$(LAYOUT) flow/report_timing.tcl 2>&1 | tee $(TILE_PLACE)/report.log

tile-place: $(TILE)/report/summary.txt

# equivalence of the placed netlist, with scan_en held low
$(TILE)/equivalence/inputs.sha: $(TILE_PLACED).odb $(TILE)/synth/txc_tile.v FORCE
	$(call stamp,$(TILE_PLACED).v $(TILE)/synth/txc_tile.v $(TILE_RTL) tools/equivalence.tcl,$(SS_LIBS))

$(TILE)/equivalence.pass: $(TILE)/equivalence/inputs.sha
	EQ_TOP=txc_tile EQ_RTL="$(TILE_RTL)" EQ_LIBS="$(SS_LIBS)" EQ_NETLIST=$(TILE_PLACED).v \
	EQ_STAGES=$(TILE)/synth/stages EQ_DIR=$(TILE)/equivalence/run EQ_CLOCK=clk EQ_SCAN_ENABLE=scan_en \
	EQ_SCAN_OUTPUTS=scan_out EQ_IGNORED=TAPCELL_ASAP7_75t_L EQ_WALL=1200 \
	$(EQUIVALENCE) 2>&1 | tee $(TILE)/equivalence.log
	touch $@

tile-equivalence: $(TILE)/equivalence.pass

# sign-off of constraints and taps on the placed tile
TILE_SIGNOFF := signoff/txc_tile.toml

tile-early: $(TILE_PLACED).odb
	signoff run -j $(THREADS) $(TILE_SIGNOFF) --early $(TILE_PLACED).def --out $(TILE)/signoff_early

# ======================================================================
# Tile clock tree and routing
# ======================================================================

# Stages from the clock tree on repair hold at FF beside setup at SS.
# Behind the tree they read the constraints with the port budgets
# counted from the registers' mean clock arrival.
TILE_ROUTE := $(TILE)/route
TILE_FINAL := $(TILE)/final
FF_LIBS    := $(call corner_libs,FF)
cts_env   = $(tile_env) LOG_DIR=$(TILE_ROUTE) FAST_LIB_FILES="$(FF_LIBS)" FINAL_DEF=$(TILE_FINAL)/txc_tile.def
route_env = $(cts_env) CLOCK_TREE_BUILT=1
ROUTE_SCRIPTS := $(STAGE_SCRIPTS) tools/layout_hooks.tcl

# folder, stage, script, database before, report folder, inputs, environment
define route_stage
$(1)/$(2).sha: $(4) FORCE
	$$(call stamp,$$< flow/$(3).tcl $(6),$$(SS_LIBS) $$(FF_LIBS))

$(1)/$(2).odb: $(1)/$(2).sha
	mkdir -p $(5)/$(2)
	$(7) STAGE=$(2) IN_DB=$(4) OUT_DB=$$@ REPORT_DIR=$(5)/$(2) \
	$$(LAYOUT) flow/$(3).tcl 2>&1 | tee $(1)/$(2).log
endef
$(eval $(call route_stage,$(TILE_ROUTE),cts,cts,$(TILE_PLACED).odb,$(TILE)/report,$$(ROUTE_SCRIPTS),$$(cts_env)))

# With SPARES=1 a spare stage follows the tree, and repair reads its
# database (plan section 10.2).
ifeq ($(SPARES),1)
$(eval $(call route_stage,$(TILE_ROUTE),spares,spares,$(TILE_ROUTE)/cts.odb,$(TILE)/report,$$(ROUTE_SCRIPTS),$$(route_env)))
$(eval $(call route_stage,$(TILE_ROUTE),repair,repair,$(TILE_ROUTE)/spares.odb,$(TILE)/report,$$(ROUTE_SCRIPTS),$$(route_env)))
else
$(eval $(call route_stage,$(TILE_ROUTE),repair,repair,$(TILE_ROUTE)/cts.odb,$(TILE)/report,$$(ROUTE_SCRIPTS),$$(route_env)))
endif
$(eval $(call route_stage,$(TILE_ROUTE),global_route,global_route,$(TILE_ROUTE)/repair.odb,$(TILE)/report,$$(ROUTE_SCRIPTS),$$(route_env)))
$(eval $(call route_stage,$(TILE_ROUTE),detail_route,detail_route,$(TILE_ROUTE)/global_route.odb,$(TILE)/report,$$(ROUTE_SCRIPTS),$$(route_env)))
$(eval $(call route_stage,$(TILE_ROUTE),fill,fill,$(TILE_ROUTE)/detail_route.odb,$(TILE)/report,$$(ROUTE_SCRIPTS),$$(route_env)))

$(TILE_FINAL)/txc_tile.def $(TILE_FINAL)/txc_tile.v: $(TILE_ROUTE)/fill.odb ;

tile-cts:          $(TILE_ROUTE)/cts.odb
tile-repair:       $(TILE_ROUTE)/repair.odb
tile-spares:       $(TILE_ROUTE)/spares.odb
tile-global-route: $(TILE_ROUTE)/global_route.odb
tile-route:        $(TILE_ROUTE)/fill.odb

# ======================================================================
# Tile parasitics, reports and GDS
# ======================================================================

$(TILE_FINAL)/txc_tile.spef: $(TILE_ROUTE)/fill.odb flow/extract.tcl $(STAGE_SCRIPTS)
	$(route_env) STAGE=extract IN_DB=$< OUT_SPEF=$@ $(LAYOUT) flow/extract.tcl 2>&1 | tee $(TILE_ROUTE)/extract.log

# Each corner and mode is timed in a session of its own: setup at SS,
# hold at FF, and the clock-pin slew at TT.
TILE_REPORT_RUNS := SS_func SS_shift FF_func FF_shift TT_func
corner_of = $(firstword $(subst _, ,$(1)))
mode_of   = $(lastword $(subst _, ,$(1)))

$(TILE)/report/final/summary_%.txt: $(TILE_FINAL)/txc_tile.spef flow/final_report.tcl $(STAGE_SCRIPTS)
	mkdir -p $(@D)
	$(tile_base) LOG_DIR=$(@D) STAGE=report_$* CLOCK_TREE_BUILT=1 IN_DB=$(TILE_ROUTE)/fill.odb SPEF=$< \
	CORNER=$(call corner_of,$*) MODE=$(call mode_of,$*) LIB_FILES="$(call corner_libs,$(call corner_of,$*))" \
	SDC=$(call tile_mode_sdc,$(call mode_of,$*)) REPORT_DIR=$(@D) \
	$(LAYOUT) flow/final_report.tcl 2>&1 | tee $(@D)/report_$*.log

# The kit's layer map and layouts; the memories have none and stay black
# boxes.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_GDS      := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
GDS_EMPTY    := fake.*
gds_merge = klayout -zz -r flow/gds_merge.py -rd technology=$(KLAYOUT_TECH) -rd def_file=$(1) \
            -rd lef_files="$(2)" -rd gds_files="$(3)" -rd top=$(4) -rd allow_empty='$(GDS_EMPTY)' -rd out_file=$(5)

$(TILE_FINAL)/txc_tile.gds: $(TILE_FINAL)/txc_tile.def flow/gds_merge.py
	$(call gds_merge,$<,$(KIT_LEFS),$(KIT_GDS),txc_tile,$@) 2>&1 | tee $(TILE_FINAL)/gds_merge.log

# OpenROAD's viewer draws the pictures, since the layout tool draws none.
PICTURE_TOOL := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init

$(TILE)/txc_tile.png: $(TILE_FINAL)/txc_tile.def flow/picture.tcl
	LEF_FILES="$(KIT_LEFS)" DEF=$< PICTURE=$@ $(PICTURE_TOOL) flow/picture.tcl 2>&1 | tee $(TILE_FINAL)/picture.log

tile-final: $(TILE)/txc_tile.png $(foreach run,$(TILE_REPORT_RUNS),$(TILE)/report/final/summary_$(run).txt) $(TILE_FINAL)/txc_tile.gds

# ======================================================================
# Tile views for the top
# ======================================================================

# Each corner's Liberty view is written in a session with that corner
# alone, from constraints without the port driver, which would otherwise
# be counted into every arc.
TILE_VIEWS    := $(TILE)/views
TILE_VIEW_SDC := $(TILE_VIEWS)/txc_tile_views.sdc
VIEW_CORNERS  := SS TT FF

TILE_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/txc_tile_$(corner).lib) $(TILE_VIEWS)/txc_tile.lef

tile-views: $(TILE_VIEW_FILES)

# The views come from the routed tile with its extracted wires.
$(TILE_VIEWS)/inputs.sha: $(TILE_ROUTE)/fill.odb $(TILE_FINAL)/txc_tile.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/abstract.tcl $(STAGE_SCRIPTS),$(foreach corner,$(VIEW_CORNERS),$(call corner_libs,$(corner))))

$(TILE_VIEW_SDC): $(TILE_VIEWS)/inputs.sha
	sed '/^set_driving_cell/d' $(TILE_SDC) > $@

$(TILE_VIEWS)/txc_tile_%.lib: $(TILE_VIEWS)/inputs.sha $(TILE_VIEW_SDC)
	$(tile_base) SDC=$(TILE_VIEW_SDC) LOG_DIR=$(TILE_VIEWS) STAGE=view_$* CORNER=$* LIB_FILES="$(call corner_libs,$*)" \
	CLOCK_TREE_BUILT=1 IN_DB=$(TILE_ROUTE)/fill.odb SPEF=$(TILE_FINAL)/txc_tile.spef OUT_LIB=$@ \
	$(LAYOUT) flow/abstract.tcl 2>&1 | tee $(TILE_VIEWS)/view_$*.log

$(TILE_VIEWS)/txc_tile.lef: $(TILE_VIEWS)/inputs.sha $(TILE_VIEW_SDC)
	$(tile_base) SDC=$(TILE_VIEW_SDC) LOG_DIR=$(TILE_VIEWS) STAGE=view_lef LIB_FILES="$(SS_LIBS)" \
	CLOCK_TREE_BUILT=1 IN_DB=$(TILE_ROUTE)/fill.odb OUT_LEF=$@ \
	$(LAYOUT) flow/abstract.tcl 2>&1 | tee $(TILE_VIEWS)/view_lef.log

# ======================================================================
# Top
# ======================================================================

# The tiles enter synthesis and layout by their views, not their RTL.
TOP_SOURCES  := rtl/txc_pkg.sv rtl/txc_clock_gate.sv rtl/txc_row_buffer.sv rtl/txc_segment_table.sv \
                $(sort $(wildcard rtl/txc_top_*.sv)) rtl/txc_top.sv
TOP_RTL      := $(TOP_SOURCES)
TOP_SDC      := constraints/txc_top_func.sdc
TOP_SHIFT_SDC := constraints/txc_top_shift.sdc
TOP_SETTINGS := flow/txc_top_settings.tcl
TOP_LIMITS   := signoff/txc_top.limits.toml
top_mode_sdc  = $(if $(filter func,$(1)),$(TOP_SDC),$(TOP_SHIFT_SDC))
# patched sources that a top's RTL list names, made before its synthesis
TOP_SOURCE_DEPS :=
TOP_LIBS     := $(SS_LIBS) $(MACRO_LIBS) $(TILE_VIEWS)/txc_tile_SS.lib
TOP_LEFS     := $(KIT_LEFS) $(MACRO_LEFS) $(TILE_VIEWS)/txc_tile.lef

top-synth: $(TOP)/synth/txc_top.v

# nets that synthesis keeps by name, for a later change in metal
TOP_KEEP_NETS :=

$(TOP)/synth/inputs.sha: $(TILE_VIEWS)/txc_tile_SS.lib $(TOP_SOURCE_DEPS) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TILE_VIEWS)/txc_tile_SS.lib tools/synth.tcl tools/tools.mk,$(TOP_LIBS) $(SYNTH_DONT_USE) $(TOP_KEEP_NETS))

$(TOP)/synth/txc_top.v: $(TOP)/synth/inputs.sha
	rm -rf $(@D)/stages
	SYNTH_TOP=txc_top SYNTH_OUT_DIR=$(@D) SYNTH_NETLIST=$@ SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(TOP_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SDC_HELPER_DIR=$(SDC_HELPER) \
	SYNTH_KEEP_NETS="$(TOP_KEEP_NETS)" $(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log

# layout stages, each from the database of the one before
TOP_PLACE := $(TOP)/place
top_base = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(TOP_SETTINGS) \
           DESIGN=txc_top LEF_FILES="$(TOP_LEFS)"
top_env  = $(top_base) SDC=$(TOP_SDC) LIB_FILES="$(TOP_LIBS)" LOG_DIR=$(TOP_PLACE)
TOP_STAGE_SCRIPTS := flow/load.tcl $(TOP_SETTINGS) $(TOP_SDC)

$(TOP_PLACE)/floorplan.sha: $(TOP)/synth/txc_top.v $(TILE_VIEWS)/txc_tile.lef FORCE
	$(call stamp,$< flow/top_floorplan.tcl $(TOP_STAGE_SCRIPTS) $(TILE_VIEWS)/txc_tile.lef $(TILE_VIEWS)/txc_tile_SS.lib,$(TOP_LIBS) $(TOP_LEFS))

$(TOP_PLACE)/floorplan.odb: $(TOP_PLACE)/floorplan.sha
	$(top_env) STAGE=floorplan NETLIST=$(TOP)/synth/txc_top.v OUT_DB=$@ \
	$(LAYOUT) flow/top_floorplan.tcl 2>&1 | tee $(TOP_PLACE)/floorplan.log

define top_stage
$(TOP_PLACE)/$(2).sha: $(TOP_PLACE)/$(1).odb FORCE
	$$(call stamp,$$< flow/$(3).tcl $$(TOP_STAGE_SCRIPTS),$$(TOP_LIBS))

$(TOP_PLACE)/$(2).odb: $(TOP_PLACE)/$(2).sha
	$$(top_env) STAGE=$(2) IN_DB=$(TOP_PLACE)/$(1).odb OUT_DB=$$@ \
	$$(LAYOUT) flow/$(3).tcl 2>&1 | tee $(TOP_PLACE)/$(2).log
endef
$(eval $(call top_stage,floorplan,pdn,top_pdn))
$(eval $(call top_stage,pdn,scan_swap,top_scan_swap))
$(eval $(call top_stage,scan_swap,global_place,top_place))
$(eval $(call top_stage,global_place,scan_stitch,top_scan_stitch))
$(eval $(call top_stage,scan_stitch,detail_place,detail_place))
TOP_PLACED := $(TOP_PLACE)/detail_place

# Setup is reported at SS and hold at FF, each corner in a session of
# its own with the tile's view of that corner.
$(TOP_PLACE)/report.sha: $(TOP_PLACED).odb $(TILE_VIEWS)/txc_tile_FF.lib FORCE
	$(call stamp,$< $(TILE_VIEWS)/txc_tile_FF.lib flow/top_report.tcl $(TOP_STAGE_SCRIPTS),$(TOP_LIBS))

$(TOP)/report/summary_SS.txt: $(TOP_PLACE)/report.sha
	mkdir -p $(@D)
	$(top_env) STAGE=report_SS CORNER=SS IN_DB=$(TOP_PLACED).odb REPORT_DIR=$(@D) \
	$(LAYOUT) flow/top_report.tcl 2>&1 | tee $(TOP_PLACE)/report_SS.log

$(TOP)/report/summary_FF.txt: $(TOP_PLACE)/report.sha
	mkdir -p $(@D)
	$(top_env) STAGE=report_FF CORNER=FF LIB_FILES="$(call corner_libs,FF) $(MACRO_LIBS) $(TILE_VIEWS)/txc_tile_FF.lib" \
	IN_DB=$(TOP_PLACED).odb REPORT_DIR=$(@D) \
	$(LAYOUT) flow/top_report.tcl 2>&1 | tee $(TOP_PLACE)/report_FF.log

top-place: $(TOP)/report/summary_SS.txt $(TOP)/report/summary_FF.txt

$(TOP)/top_place.png: $(TOP_PLACED).odb flow/picture.tcl
	LEF_FILES="$(TOP_LEFS)" DEF=$(TOP_PLACED).def PICTURE=$@ \
	$(PICTURE_TOOL) flow/picture.tcl 2>&1 | tee $(TOP_PLACE)/picture.log

top-picture: $(TOP)/top_place.png

# ======================================================================
# Top clock tree and routing
# ======================================================================

TOP_ROUTE := $(TOP)/route
TOP_FINAL := $(TOP)/final
top_corner_libs = $(call corner_libs,$(1)) $(MACRO_LIBS) $(TILE_VIEWS)/txc_tile_$(1).lib
top_cts_env   = $(top_base) SDC=$(TOP_SDC) LIB_FILES="$(TOP_LIBS)" LOG_DIR=$(TOP_ROUTE) \
                FAST_LIB_FILES="$(call top_corner_libs,FF)" FINAL_DEF=$(TOP_FINAL)/txc_top.def
top_route_env = $(top_cts_env) CLOCK_TREE_BUILT=1
TOP_ROUTE_SCRIPTS := $(TOP_STAGE_SCRIPTS) tools/layout_hooks.tcl $(TILE_VIEWS)/txc_tile_FF.lib

$(eval $(call route_stage,$(TOP_ROUTE),cts,cts,$(TOP_PLACED).odb,$(TOP)/report,$$(TOP_ROUTE_SCRIPTS),$$(top_cts_env)))
# At the top the spare stage follows repair, which moves port repeaters
# far across the band.
$(eval $(call route_stage,$(TOP_ROUTE),repair,repair,$(TOP_ROUTE)/cts.odb,$(TOP)/report,$$(TOP_ROUTE_SCRIPTS),$$(top_route_env)))
ifeq ($(SPARES),1)
$(eval $(call route_stage,$(TOP_ROUTE),spares,spares,$(TOP_ROUTE)/repair.odb,$(TOP)/report,$$(TOP_ROUTE_SCRIPTS),$$(top_route_env)))
$(eval $(call route_stage,$(TOP_ROUTE),global_route,global_route,$(TOP_ROUTE)/spares.odb,$(TOP)/report,$$(TOP_ROUTE_SCRIPTS),$$(top_route_env)))
else
$(eval $(call route_stage,$(TOP_ROUTE),global_route,global_route,$(TOP_ROUTE)/repair.odb,$(TOP)/report,$$(TOP_ROUTE_SCRIPTS),$$(top_route_env)))
endif
$(eval $(call route_stage,$(TOP_ROUTE),detail_route,detail_route,$(TOP_ROUTE)/global_route.odb,$(TOP)/report,$$(TOP_ROUTE_SCRIPTS),$$(top_route_env)))
$(eval $(call route_stage,$(TOP_ROUTE),fill,fill,$(TOP_ROUTE)/detail_route.odb,$(TOP)/report,$$(TOP_ROUTE_SCRIPTS),$$(top_route_env)))

# The tree reads the tile's fast view beside its slow one.
$(TOP_ROUTE)/cts.sha: $(TILE_VIEW_FILES)

$(TOP_FINAL)/txc_top.def $(TOP_FINAL)/txc_top.v: $(TOP_ROUTE)/fill.odb ;

top-cts:          $(TOP_ROUTE)/cts.odb
top-repair:       $(TOP_ROUTE)/repair.odb
top-spares:       $(TOP_ROUTE)/spares.odb
top-global-route: $(TOP_ROUTE)/global_route.odb
top-route:        $(TOP_ROUTE)/fill.odb

# ======================================================================
# Top parasitics, reports and GDS
# ======================================================================

$(TOP_FINAL)/txc_top.spef: $(TOP_ROUTE)/fill.odb flow/extract.tcl $(TOP_STAGE_SCRIPTS)
	$(top_route_env) STAGE=extract IN_DB=$< OUT_SPEF=$@ $(LAYOUT) flow/extract.tcl 2>&1 | tee $(TOP_ROUTE)/extract.log

TOP_REPORT_RUNS := SS_func SS_shift FF_func FF_shift TT_func

$(TOP)/report/final/summary_%.txt: $(TOP_FINAL)/txc_top.spef flow/final_report.tcl $(TOP_STAGE_SCRIPTS) $(TILE_VIEW_FILES)
	mkdir -p $(@D)
	$(top_base) LOG_DIR=$(@D) STAGE=report_$* CLOCK_TREE_BUILT=1 IN_DB=$(TOP_ROUTE)/fill.odb SPEF=$< \
	CORNER=$(call corner_of,$*) MODE=$(call mode_of,$*) LIB_FILES="$(call top_corner_libs,$(call corner_of,$*))" \
	SDC=$(call top_mode_sdc,$(call mode_of,$*)) REPORT_DIR=$(@D) \
	$(LAYOUT) flow/final_report.tcl 2>&1 | tee $(@D)/report_$*.log

# The tiles' layout comes from the routed tile's GDS.
$(TOP_FINAL)/txc_top.gds: $(TOP_FINAL)/txc_top.def $(TILE_FINAL)/txc_tile.gds flow/gds_merge.py
	$(call gds_merge,$<,$(TOP_LEFS),$(KIT_GDS) $(TILE_FINAL)/txc_tile.gds,txc_top,$@) 2>&1 | tee $(TOP_FINAL)/gds_merge.log

$(TOP)/txc_top.png: $(TOP_FINAL)/txc_top.def flow/picture.tcl
	LEF_FILES="$(TOP_LEFS)" DEF=$< PICTURE=$@ $(PICTURE_TOOL) flow/picture.tcl 2>&1 | tee $(TOP_FINAL)/picture.log

top-final: $(TOP)/txc_top.png $(foreach run,$(TOP_REPORT_RUNS),$(TOP)/report/final/summary_$(run).txt) $(TOP_FINAL)/txc_top.gds

# ======================================================================
# Released top
# ======================================================================

# The top that the hand-off and the own checks read is release 1.1, the
# routed 1.0 top with its memory clock gates, built from the patched
# copies of the sources under build/eco. CHECK_TOP=build/top runs them on
# the 1.0 top and the sources as they stand.
CHECK_TOP       ?= $(BUILD)/top_eco
CHECK_TOP_FINAL := $(CHECK_TOP)/final
CHECK_BUILD     := $(BUILD)/checks/$(notdir $(CHECK_TOP))
ifeq ($(notdir $(CHECK_TOP)),top_eco)
CHECK_SOURCES     := $(BUILD)/eco
CHECK_SOURCE_DEPS := $(BUILD)/eco/patched
CHECK_CONFIG      := signoff/txc_top_eco.toml
IDLE_TOTAL_LIMIT  := 15
else ifeq ($(notdir $(CHECK_TOP)),top_1100)
CHECK_SOURCES     := $(BUILD)/eco
CHECK_SOURCE_DEPS := $(BUILD)/eco/patched
CHECK_CONFIG      := signoff/txc_top_1100.toml
IDLE_TOTAL_LIMIT  := 15
else ifeq ($(notdir $(CHECK_TOP)),top_1100_spares)
CHECK_SOURCES     := $(BUILD)/eco
CHECK_SOURCE_DEPS := $(BUILD)/eco/patched
CHECK_CONFIG      := signoff/txc_top_1100_spares.toml
IDLE_TOTAL_LIMIT  := 15
else ifeq ($(notdir $(CHECK_TOP)),top_1100_metal)
CHECK_SOURCES     := $(BUILD)/eco_1.3
CHECK_SOURCE_DEPS := $(BUILD)/eco_1.3/patched
CHECK_CONFIG      := signoff/txc_top_1100_metal.toml
IDLE_TOTAL_LIMIT  := 15
else ifeq ($(notdir $(CHECK_TOP)),top_111)
CHECK_SOURCES     := $(BUILD)/eco_1.1.1
CHECK_SOURCE_DEPS := $(BUILD)/eco_1.1.1/patched
CHECK_CONFIG      := signoff/txc_top_111.toml
IDLE_TOTAL_LIMIT  := 15
else ifeq ($(notdir $(CHECK_TOP)),top_121)
CHECK_SOURCES     := $(BUILD)/eco_1.2.1
CHECK_SOURCE_DEPS := $(BUILD)/eco_1.2.1/patched
CHECK_CONFIG      := signoff/txc_top_121.toml
IDLE_TOTAL_LIMIT  := 15
else ifeq ($(notdir $(CHECK_TOP)),top_131)
CHECK_SOURCES     := $(BUILD)/eco_1.3.1
CHECK_SOURCE_DEPS := $(BUILD)/eco_1.3.1/patched
CHECK_CONFIG      := signoff/txc_top_131.toml
IDLE_TOTAL_LIMIT  := 15
else
CHECK_SOURCES     := .
CHECK_SOURCE_DEPS :=
CHECK_CONFIG      := signoff/txc_top.toml
IDLE_TOTAL_LIMIT  :=
endif

# ======================================================================
# Hand-off
# ======================================================================

# The top's own views for the chip: an abstract, and a timing view for
# each corner written in a session of its own from the routed top with
# its extracted wires, from constraints without the port driver.
TOP_VIEWS     := $(CHECK_TOP)/views
TOP_VIEW_SDC  := $(TOP_VIEWS)/txc_top_views.sdc
TOP_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/txc_top_$(corner).lib) $(TOP_VIEWS)/txc_top.lef

top-views: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/inputs.sha: $(CHECK_TOP)/route/fill.odb $(CHECK_TOP_FINAL)/txc_top.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/abstract.tcl $(TOP_STAGE_SCRIPTS) $(TILE_VIEW_FILES),$(foreach corner,$(VIEW_CORNERS),$(call top_corner_libs,$(corner))))

$(TOP_VIEW_SDC): $(TOP_VIEWS)/inputs.sha
	sed '/^set_driving_cell/d' $(TOP_SDC) > $@

$(TOP_VIEWS)/txc_top_%.lib: $(TOP_VIEWS)/inputs.sha $(TOP_VIEW_SDC)
	$(top_base) SDC=$(TOP_VIEW_SDC) LOG_DIR=$(TOP_VIEWS) STAGE=view_$* CORNER=$* LIB_FILES="$(call top_corner_libs,$*)" \
	CLOCK_TREE_BUILT=1 IN_DB=$(CHECK_TOP)/route/fill.odb SPEF=$(CHECK_TOP_FINAL)/txc_top.spef OUT_LIB=$@ \
	$(LAYOUT) flow/abstract.tcl 2>&1 | tee $(TOP_VIEWS)/view_$*.log

$(TOP_VIEWS)/txc_top.lef: $(TOP_VIEWS)/inputs.sha $(TOP_VIEW_SDC)
	$(top_base) SDC=$(TOP_VIEW_SDC) LOG_DIR=$(TOP_VIEWS) STAGE=view_lef LIB_FILES="$(TOP_LIBS)" \
	CLOCK_TREE_BUILT=1 IN_DB=$(CHECK_TOP)/route/fill.odb OUT_LEF=$@ \
	$(LAYOUT) flow/abstract.tcl 2>&1 | tee $(TOP_VIEWS)/view_lef.log

# One folder with what the chip takes: GDS, abstract, timing views,
# synthesized and routed netlists, parasitics and constraints of the top,
# with the tile's own files beside them for flat analysis. The kit has
# one set of extraction rules, which the sign-off reads at SS, TT and FF,
# so each level has one SPEF.
HANDOFF := $(BUILD)/handoff
# abstracts of another release that this one must match, pin for pin
HANDOFF_REFERENCE :=

# The idle check's power reports go with them, whole and by level. Their
# macro lines are the memories' typical-only Liberty figures, which are
# estimates.
IDLE_POWER_REPORTS := $(CHECK_BUILD)/power/txc_top
HANDOFF_POWER := $(foreach run,workload idle,$(foreach part,power macros levels,$(IDLE_POWER_REPORTS)/$(run)_$(part).rpt))

# The manifest names the run, so the target stops before any build
# without it.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(RUN),)
$(error make handoff needs the run's name, as in make handoff RUN=R9)
endif
endif

handoff: $(CHECK_TOP_FINAL)/txc_top.gds $(CHECK_TOP)/synth/txc_top.v top-views check-idle-power
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/txc_top $(HANDOFF)/txc_tile $(HANDOFF)/power
	cp $(HANDOFF_POWER) $(HANDOFF)/power/
	echo "Macro power in these reports, whole and by level, rests on the memories' typical-only Liberty views: an estimate." \
	  > $(HANDOFF)/power/ESTIMATES.txt
	cp $(CHECK_TOP_FINAL)/txc_top.gds $(CHECK_TOP_FINAL)/txc_top.v $(CHECK_TOP_FINAL)/txc_top.spef $(TOP_VIEW_FILES) \
	   $(HANDOFF)/txc_top/
	cp $(TOP_SDC) $(HANDOFF)/txc_top/txc_top_func.sdc
	cp $(TOP_SHIFT_SDC) $(HANDOFF)/txc_top/txc_top_shift.sdc
	cp $(CHECK_TOP)/synth/txc_top.v $(HANDOFF)/txc_top/txc_top_synth.v
	cp $(TILE_FINAL)/txc_tile.gds $(TILE_FINAL)/txc_tile.v $(TILE_FINAL)/txc_tile.spef $(TILE_VIEW_FILES) \
	   $(HANDOFF)/txc_tile/
	cp $(TILE_SDC) $(HANDOFF)/txc_tile/txc_tile_func.sdc
	cp $(TILE_SHIFT_SDC) $(HANDOFF)/txc_tile/txc_tile_shift.sdc
	cp $(TILE)/synth/txc_tile.v $(HANDOFF)/txc_tile/txc_tile_synth.v
	$(if $(HANDOFF_REFERENCE),mkdir -p $(HANDOFF)/reference && cp $(HANDOFF_REFERENCE) $(HANDOFF)/reference/)
	tclsh scripts/check_handoff.tcl $(HANDOFF) $(if $(HANDOFF_REFERENCE),$(HANDOFF)/reference)
	scripts/handoff_manifest.sh $(RUN) $(HANDOFF)

# ======================================================================
# Change rounds on the routed databases
# ======================================================================

# A round repairs timing on the routed level, or applies the edits of the
# script named by ECO_EDITS, and only new and resized cells move.
eco_edits = $(if $(ECO_EDITS),ECO_EDITS=$(abspath $(ECO_EDITS)))

tile-eco: $(TILE_ROUTE)/fill.odb
	mkdir -p $(TILE)/eco $(TILE)/report/eco
	$(route_env) STAGE=eco IN_DB=$< OUT_DB=$(TILE)/eco/txc_tile.odb REPORT_DIR=$(TILE)/report/eco $(eco_edits) \
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(TILE)/eco/eco.log

top-eco: $(TOP_ROUTE)/fill.odb
	mkdir -p $(TOP)/eco $(TOP)/report/eco
	$(top_route_env) STAGE=eco IN_DB=$< OUT_DB=$(TOP)/eco/txc_top.odb REPORT_DIR=$(TOP)/report/eco $(eco_edits) \
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(TOP)/eco/eco.log

# ======================================================================
# Release 1.1: memory clock gates as a change on the routed 1.0 top
# ======================================================================

# rtl/ and tests/ stay as 1.0 has them. The patches in eco/ are applied
# to copies of both under build/eco, which the 1.1 synthesis, the 1.1
# sign-off configuration and its extra bench read.
ECO          := $(BUILD)/eco
ECO13        := $(BUILD)/eco_1.3
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
TOP_ECO      := $(BUILD)/top_eco
TOP_ECO_RTL  := $(patsubst rtl/%,$(ECO)/rtl/%,$(TOP_RTL))
TOP_ECO_ROUTE := $(TOP_ECO)/route
TOP_ECO_FINAL := $(TOP_ECO)/final

$(ECO)/sources.sha: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tests/*/* tb/* models/*)) $(ECO_PATCHES),)

$(ECO)/patched: $(ECO)/sources.sha
	rm -rf $(ECO)/rtl $(ECO)/tests $(ECO)/tb $(ECO)/models
	cp -r rtl tests tb models $(ECO)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO)/patched

$(TOP_ECO)/synth/inputs.sha: $(ECO)/patched $(TILE_VIEWS)/txc_tile_SS.lib FORCE
	$(call stamp,$(TOP_ECO_RTL) $(TOP_SDC) $(TILE_VIEWS)/txc_tile_SS.lib tools/synth.tcl tools/tools.mk,$(TOP_LIBS) $(SYNTH_DONT_USE))

$(TOP_ECO)/synth/txc_top.v: $(TOP_ECO)/synth/inputs.sha
	rm -rf $(@D)/stages
	SYNTH_TOP=txc_top SYNTH_OUT_DIR=$(@D) SYNTH_NETLIST=$@ SYNTH_RTL="$(TOP_ECO_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(TOP_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SDC_HELPER_DIR=$(SDC_HELPER) \
	$(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log

top-eco-synth: $(TOP_ECO)/synth/txc_top.v

# The cells that the 1.1 netlist adds to the 1.0 netlist, with the pins
# that each one takes over, as a list for the change stage.
$(TOP_ECO)/changes.tcl: $(TOP_ECO)/synth/txc_top.v $(TOP)/synth/txc_top.v flow/eco_changes.py
	python3 flow/eco_changes.py $(TOP)/synth/txc_top.v $< $(TOP_LIBS) > $@.new && mv $@.new $@

# The change stage starts from the routed 1.0 top, adds the new cells
# beside the pins they drive with every 1.0 cell locked, and routes only
# the nets that changed. A second round, on the extracted wires of the
# first, puts delay cells in front of the memory inputs whose hold the
# later memory clock leaves under the flow's margin.
$(TOP_ECO_ROUTE)/gates.sha: $(TOP_ROUTE)/fill.odb $(TOP_ECO)/changes.tcl FORCE
	$(call stamp,$(TOP_ROUTE)/fill.odb $(TOP_ECO)/changes.tcl flow/eco_gates.tcl $(TOP_ROUTE_SCRIPTS),$(TOP_LIBS) $(call top_corner_libs,FF))

$(TOP_ECO_ROUTE)/gates.odb: $(TOP_ECO_ROUTE)/gates.sha
	mkdir -p $(TOP_ECO)/report/gates
	$(top_route_env) LOG_DIR=$(TOP_ECO_ROUTE) STAGE=eco_gates IN_DB=$(TOP_ROUTE)/fill.odb ECO_CHANGES=$(TOP_ECO)/changes.tcl 	OUT_DB=$@ REPORT_DIR=$(TOP_ECO)/report/gates $(LAYOUT) flow/eco_gates.tcl 2>&1 | tee $(TOP_ECO_ROUTE)/eco_gates.log

$(TOP_ECO_ROUTE)/gates.spef: $(TOP_ECO_ROUTE)/gates.odb flow/extract.tcl $(TOP_STAGE_SCRIPTS)
	$(top_route_env) LOG_DIR=$(TOP_ECO_ROUTE) STAGE=extract_gates IN_DB=$< OUT_SPEF=$@ 	$(LAYOUT) flow/extract.tcl 2>&1 | tee $(TOP_ECO_ROUTE)/extract_gates.log

$(TOP_ECO_ROUTE)/fill.odb: $(TOP_ECO_ROUTE)/gates.spef flow/eco_hold.tcl
	mkdir -p $(TOP_ECO)/report/hold $(TOP_ECO_FINAL)
	$(top_route_env) LOG_DIR=$(TOP_ECO_ROUTE) FINAL_DEF=$(TOP_ECO_FINAL)/txc_top.def STAGE=eco_hold 	IN_DB=$(TOP_ECO_ROUTE)/gates.odb SPEF=$< OUT_DB=$@ REPORT_DIR=$(TOP_ECO)/report/hold 	$(LAYOUT) flow/eco_hold.tcl 2>&1 | tee $(TOP_ECO_ROUTE)/eco_hold.log

$(TOP_ECO_FINAL)/txc_top.def $(TOP_ECO_FINAL)/txc_top.v: $(TOP_ECO_ROUTE)/fill.odb ;

$(TOP_ECO_FINAL)/txc_top.spef: $(TOP_ECO_ROUTE)/fill.odb flow/extract.tcl $(TOP_STAGE_SCRIPTS)
	$(top_route_env) LOG_DIR=$(TOP_ECO_ROUTE) STAGE=extract IN_DB=$< OUT_SPEF=$@ $(LAYOUT) flow/extract.tcl 2>&1 | tee $(TOP_ECO_ROUTE)/extract.log

$(TOP_ECO)/report/final/summary_%.txt: $(TOP_ECO_FINAL)/txc_top.spef flow/final_report.tcl $(TOP_STAGE_SCRIPTS) $(TILE_VIEW_FILES)
	mkdir -p $(@D)
	$(top_base) LOG_DIR=$(@D) STAGE=report_$* CLOCK_TREE_BUILT=1 IN_DB=$(TOP_ECO_ROUTE)/fill.odb SPEF=$< \
	CORNER=$(call corner_of,$*) MODE=$(call mode_of,$*) LIB_FILES="$(call top_corner_libs,$(call corner_of,$*))" \
	SDC=$(call top_mode_sdc,$(call mode_of,$*)) REPORT_DIR=$(@D) \
	$(LAYOUT) flow/final_report.tcl 2>&1 | tee $(@D)/report_$*.log

$(TOP_ECO_FINAL)/txc_top.gds: $(TOP_ECO_FINAL)/txc_top.def $(TILE_FINAL)/txc_tile.gds flow/gds_merge.py
	$(call gds_merge,$<,$(TOP_LEFS),$(KIT_GDS) $(TILE_FINAL)/txc_tile.gds,txc_top,$@) 2>&1 | tee $(TOP_ECO_FINAL)/gds_merge.log

$(TOP_ECO)/txc_top.png: $(TOP_ECO_FINAL)/txc_top.def flow/picture.tcl
	LEF_FILES="$(TOP_LEFS)" DEF=$< PICTURE=$@ $(PICTURE_TOOL) flow/picture.tcl 2>&1 | tee $(TOP_ECO_FINAL)/picture.log

top-eco-route: $(TOP_ECO_ROUTE)/fill.odb

top-eco-final: $(TOP_ECO)/txc_top.png $(foreach run,$(TOP_REPORT_RUNS),$(TOP_ECO)/report/final/summary_$(run).txt) \
               $(TOP_ECO_FINAL)/txc_top.gds

# sign-off of constraints and taps, on the synthesized and the placed top
TOP_SIGNOFF := signoff/txc_top.toml

top-synth-early: $(TOP)/synth/txc_top.v $(TILE_VIEW_FILES)
	signoff run -j $(THREADS) $(TOP_SIGNOFF) --early $< --out $(TOP)/signoff_early_synth

top-early: $(TOP_PLACED).odb $(TILE_VIEW_FILES)
	signoff run -j $(THREADS) $(TOP_SIGNOFF) --early $(TOP_PLACED).def --out $(TOP)/signoff_early

# ======================================================================
# Own checks
# ======================================================================

CHECK_SETTINGS ?= $(TILE_SETTINGS)

TILE_PLACE_CHECK_DEF ?= $(TILE_PLACED).def

check-floorplan: $(TILE_PLACED).odb
	LEVEL=txc_tile SETTINGS=$(CHECK_SETTINGS) LIMITS=$(TILE_LIMITS) DEF=$(TILE_PLACE_CHECK_DEF) \
	LEF_FILES="$(KIT_LEFS)" openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

check-vt: $(TILE)/synth/txc_tile.v $(TILE_PLACED).odb
	tclsh scripts/vt_share.tcl 25 $(TILE)/synth/txc_tile.v $(TILE_PLACED).v

TOP_CHECK_SETTINGS ?= $(TOP_SETTINGS)
TOP_CHECK_DEF      ?= $(TOP_PLACED).def

check-floorplan-top: $(TOP_PLACED).odb
	LEVEL=txc_top SETTINGS=$(TOP_CHECK_SETTINGS) LIMITS=$(TOP_LIMITS) DEF=$(TOP_CHECK_DEF) \
	LEF_FILES="$(TOP_LEFS)" openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# CI holds the synthesized top alone, since it places only the tile.
TOP_VT_NETLISTS ?= $(TOP)/synth/txc_top.v $(TOP_PLACED).v

check-vt-top: $(TOP_VT_NETLISTS)
	tclsh scripts/vt_share.tcl 25 $(TOP_VT_NETLISTS)

$(TOP_PLACE)/detail_place.v: $(TOP_PLACE)/detail_place.odb

# the same floorplan and threshold-flavour checks on the routed layouts
check-floorplan-routed: $(TILE_FINAL)/txc_tile.def $(CHECK_TOP_FINAL)/txc_top.def
	$(MAKE) check-floorplan TILE_PLACE_CHECK_DEF=$(TILE_FINAL)/txc_tile.def
	$(MAKE) check-floorplan-top TOP_CHECK_DEF=$(CHECK_TOP_FINAL)/txc_top.def

check-vt-routed: $(TILE_FINAL)/txc_tile.def $(CHECK_TOP_FINAL)/txc_top.def
	tclsh scripts/vt_share.tcl 25 $(TILE_FINAL)/txc_tile.v $(CHECK_TOP_FINAL)/txc_top.v

# four-state reset, RTL and routed netlists of both levels
check-reset: $(TILE_FINAL)/txc_tile.def $(CHECK_TOP_FINAL)/txc_top.def $(CHECK_SOURCE_DEPS)
	status=0; export RESET_RTL_LIST=$(CHECK_SOURCES)/tests/reset/rtl.f; \
	for args in txc_tile txc_top "txc_tile $(TILE_FINAL)/txc_tile.v" \
	            "txc_top $(CHECK_TOP_FINAL)/txc_top.v $(TILE_FINAL)/txc_tile.v"; do \
	  BUILD=$(abspath $(CHECK_BUILD)) scripts/check_reset.sh $$args || status=1; \
	done; \
	exit $$status

# scan shift through every chain of the routed netlists
check-scan: $(TILE_FINAL)/txc_tile.def $(CHECK_TOP_FINAL)/txc_top.def
	BUILD=$(abspath $(CHECK_BUILD)) scripts/check_scan.sh txc_tile $(TILE_FINAL)/txc_tile.v
	BUILD=$(abspath $(CHECK_BUILD)) scripts/check_scan.sh txc_top $(CHECK_TOP_FINAL)/txc_top.v $(TILE_FINAL)/txc_tile.v

# setup at SS and hold at FF of the routed top with the routed tile's
# netlist and parasitics in place of its view, both modes
check-flat-timing: $(CHECK_TOP_FINAL)/txc_top.spef $(TILE_FINAL)/txc_tile.spef
	BUILD=$(abspath $(CHECK_BUILD)) FLAT_FUNC_SDC=$(TOP_SDC) scripts/check_flat_timing.sh $(CHECK_TOP_FINAL)/txc_top.v $(CHECK_TOP_FINAL)/txc_top.spef \
	  $(TILE_FINAL)/txc_tile.v $(TILE_FINAL)/txc_tile.spef

# a hold check on every scan hop of both routed levels in shift mode at
# FF, the tile by its timing view at the top
SHIFT_HOPS := $(CHECK_BUILD)/shift_hops

check-shift-hops: $(TILE_FINAL)/txc_tile.spef $(CHECK_TOP_FINAL)/txc_top.spef $(TILE_VIEWS)/txc_tile_FF.lib
	mkdir -p $(SHIFT_HOPS)
	status=0; \
	LEVEL=txc_tile NETLIST=$(TILE_FINAL)/txc_tile.v SPEF=$(TILE_FINAL)/txc_tile.spef SDC=$(TILE_SHIFT_SDC) \
	LIB_FILES="$(call corner_libs,FF)" sta -no_init -no_splash -exit scripts/check_shift_hops.tcl 2>&1 \
	  | tee $(SHIFT_HOPS)/txc_tile.log | grep '^SHIFT HOPS' || status=1; \
	LEVEL=txc_top NETLIST=$(CHECK_TOP_FINAL)/txc_top.v SPEF=$(CHECK_TOP_FINAL)/txc_top.spef SDC=$(TOP_SHIFT_SDC) \
	LIB_FILES="$(call top_corner_libs,FF)" sta -no_init -no_splash -exit scripts/check_shift_hops.tcl 2>&1 \
	  | tee $(SHIFT_HOPS)/txc_top.log | grep '^SHIFT HOPS' || status=1; \
	exit $$status

# load enables of the window path (plan section 5.3), read inside the RTL
# hierarchy, which the sign-off's flattened mutant netlist does not keep
LOAD_ENABLE_RUNS := "+test=idle" "+test=packets" "+test=reset" "+test=random +seed=1"
CLOCK_PERIOD_NS  := 1

check-load-enables: $(CHECK_SOURCE_DEPS)
	cells=$$(scripts/cell_models.sh $(CHECK_BUILD)/load_enables/cells | grep '_SEQ_.*_L\.v$$'); \
	[ -s "$$cells" ] || exit 2; \
	status=0; \
	for run in $(LOAD_ENABLE_RUNS); do \
	  log=$(CHECK_BUILD)/load_enables/$$(echo "$$run" | tr -d "+" | tr " " ",").log; \
	  SIM_TOP=txc_tb SIM_LISTS=$(CHECK_SOURCES)/tb/files.f SIM_FILES=$(CHECK_SOURCES)/tests/gating/txc_load_enable_check.sv \
	  SIM_LIBRARIES="$$cells" SIM_PLUSARGS="$$run +period_ns=$(CLOCK_PERIOD_NS)" SIM_SECONDS=600 SIM_LOG=$$log $(SIMULATE) \
	  && ! grep -q "BENCH FAIL" $$log && [ "$$(grep "^BENCH" $$log | tail -1)" = "BENCH PASS" ] \
	  || { echo "load enables: $$run failed, see $$log"; status=1; }; \
	done; \
	exit $$status

# The gate check of plan sections 5.2, 5.5 and 11.5 on the RTL in the
# simulator, with the runs of the sign-off's extra bench, so that a fault
# in a gate's enable can be shown failing it (the 1.2.1 configuration's
# faults).
GATE_CHECK_RUNS := "+test=idle" "+test=packets" "+test=reset" "+test=random +seed=1" "+test=status_gap"

check-gates: $(CHECK_SOURCE_DEPS)
	cells=$$(scripts/cell_models.sh $(CHECK_BUILD)/gates/cells | grep '_SEQ_.*_L\.v$$'); \
	[ -s "$$cells" ] || exit 2; \
	status=0; \
	for run in $(GATE_CHECK_RUNS); do \
	  log=$(CHECK_BUILD)/gates/$$(echo "$$run" | tr -d "+" | tr " " ",").log; \
	  SIM_TOP=txc_tb SIM_LISTS=$(CHECK_SOURCES)/tb/files.f SIM_FILES=$(CHECK_SOURCES)/tests/gating/txc_gate_check.sv \
	  SIM_LIBRARIES="$$cells" SIM_PLUSARGS="$$run +period_ns=$(CLOCK_PERIOD_NS)" SIM_SECONDS=600 SIM_LOG=$$log $(SIMULATE) \
	  && ! grep -q "BENCH FAIL" $$log && [ "$$(grep "^BENCH" $$log | tail -1)" = "BENCH PASS" ] \
	  || { echo "gates: $$run failed, see $$log"; grep -m 3 "BENCH FAIL" $$log; status=1; }; \
	done; \
	exit $$status

# idle against workload standard-cell power on the routed netlists
ACTIVITY   := $(CHECK_BUILD)/activity
SIMULATE   := tools/simulate.sh
MAINT_TOPS  := top_111 top_121 top_131
CHECK_BENCH = $(if $(filter top_1100_metal $(MAINT_TOPS),$(notdir $(CHECK_TOP))),$(CHECK_SOURCES)/tb/txc_model.sv $(CHECK_SOURCES)/tb/txc_tb.sv,tb/txc_model.sv tb/txc_tb.sv)
# The maintenance benches mark the workload's sustained window, which
# only a value dump can be cut to.
WORKLOAD_ACTIVITY = $(ACTIVITY)/$(if $(filter $(MAINT_TOPS),$(notdir $(CHECK_TOP))),workload.vcd,workload.saif)
bench_gate = SIM_TOP=txc_tb SIM_GATE=1 SIM_SECONDS=3600 \
             SIM_FILES="rtl/txc_pkg.sv $(CHECK_TOP_FINAL)/txc_top.v $(TILE_FINAL)/txc_tile.v $(CHECK_BENCH)" \
             SIM_LIBRARIES="$$(cat $(ACTIVITY)/cells.txt) models/fakeram_256x64.v models/fakeregfile_64x64.v"

$(ACTIVITY)/cells.txt:
	mkdir -p $(@D)
	scripts/cell_models.sh $(@D)/cells > $@

$(ACTIVITY)/workload.saif: $(CHECK_TOP_FINAL)/txc_top.def $(TILE_FINAL)/txc_tile.def $(CHECK_BENCH) $(ACTIVITY)/cells.txt $(CHECK_SOURCE_DEPS)
	$(bench_gate) SIM_LOG=$(ACTIVITY)/workload.log SIM_SAIF=$@ SIM_PLUSARGS="+test=workload +period_ns=$(CLOCK_PERIOD_NS)" $(SIMULATE)

$(ACTIVITY)/workload.vcd: $(CHECK_TOP_FINAL)/txc_top.def $(TILE_FINAL)/txc_tile.def $(CHECK_BENCH) $(ACTIVITY)/cells.txt $(CHECK_SOURCE_DEPS)
	$(bench_gate) SIM_LOG=$(ACTIVITY)/workload.log SIM_VCD=$@ SIM_PLUSARGS="+test=workload +period_ns=$(CLOCK_PERIOD_NS)" $(SIMULATE)

$(ACTIVITY)/idle.vcd: $(CHECK_TOP_FINAL)/txc_top.def $(TILE_FINAL)/txc_tile.def $(CHECK_BENCH) $(ACTIVITY)/cells.txt $(CHECK_SOURCE_DEPS)
	$(bench_gate) SIM_LOG=$(ACTIVITY)/idle.log SIM_VCD=$@ SIM_PLUSARGS="+test=idle +period_ns=$(CLOCK_PERIOD_NS)" $(SIMULATE)

check-idle-power: $(WORKLOAD_ACTIVITY) $(ACTIVITY)/idle.vcd
	BUILD=$(abspath $(CHECK_BUILD)) scripts/check_idle_power.sh $(if $(IDLE_TOTAL_LIMIT),--total-limit $(IDLE_TOTAL_LIMIT)) --period $(CLOCK_PERIOD_NS) --design txc_top --scope txc_tb/dut --sdc $(TOP_SDC) --spef $(CHECK_TOP_FINAL)/txc_top.spef \
	  $(foreach k,0 1 2 3 4 5 6 7,--spef u_tile$(k)=$(TILE_FINAL)/txc_tile.spef) \
	  --workload $< $(ACTIVITY)/workload.log --idle $(ACTIVITY)/idle.vcd $(ACTIVITY)/idle.log \
	  $(CHECK_TOP_FINAL)/txc_top.v $(TILE_FINAL)/txc_tile.v

# no memory clock edge in the idle run's 10,000-cycle window (plan
# section 5.5); the 1.0 top fails it, since its tables are clocked
check-macro-clocks: $(ACTIVITY)/idle.vcd
	scripts/check_macro_clocks.sh --period $(CLOCK_PERIOD_NS) --design txc_top --scope txc_tb/dut --idle $(ACTIVITY)/idle.vcd $(ACTIVITY)/idle.log \
	  $(CHECK_TOP_FINAL)/txc_top.v $(TILE_FINAL)/txc_tile.v

# ======================================================================
# Sign-off
# ======================================================================

# Every level is built to GDS, the 1.0 top as the start of release 1.1's
# change, then the tile and the 1.1 top are signed off one at a time,
# since a level's sign-off can take much of the machine's memory. The
# top's run reads the tile's. Every level and every own check runs even when one
# fails, and the target fails at the end if any did.
SIGNOFF_CHECKS ?= $(shell sed -n 's/^\(check-[a-z0-9-]*\):.*/\1/p' $(firstword $(MAKEFILE_LIST)))
SIGNOFF_FAILED := $(BUILD)/signoff.failed

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) tile-final tile-views
	$(MAKE) top-final
	$(MAKE) top-eco-final
	rm -f $(SIGNOFF_FAILED)
	for config in txc_tile txc_top_eco; do \
	  signoff run -j $(THREADS) signoff/$$config.toml $(SIGNOFF_FLAGS) || echo "sign-off of $$config" >> $(SIGNOFF_FAILED); \
	done
	$(MAKE) -k $(SIGNOFF_CHECKS) || echo "own checks" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi

# The 1.0 top's own sign-off, after make signoff has signed off the tile.
signoff-1.0:
	signoff run -j $(THREADS) signoff/txc_top.toml $(SIGNOFF_FLAGS)

# ======================================================================
# Release 1.2: the 1,100 MHz grade
# ======================================================================

# The grade builds the function of release 1.1 at 909 ps, from the same
# patched copies under build/eco, into folders of its own: every target
# above runs for the grade as grade-TARGET, with the grade's constraints,
# settings, limits and folders in place of the 1.0 and 1.1 ones (plan
# section 9). The tile is synthesized from rtl/, which the patches leave
# as it is; the top from the patched copies, as a whole and not as a
# change on a routed database.
GRADE_TILE := $(BUILD)/tile_1100
GRADE_TOP  := $(BUILD)/top_1100
GRADE_VARS  = TILE=$(GRADE_TILE) TILE_SDC=constraints/txc_tile_1100_func.sdc \
              TILE_SETTINGS=flow/txc_tile_1100_settings.tcl TILE_LIMITS=signoff/txc_tile_1100.limits.toml \
              TILE_SIGNOFF=signoff/txc_tile_1100.toml \
              TOP=$(GRADE_TOP) TOP_SDC=constraints/txc_top_1100_func.sdc \
              TOP_SETTINGS=flow/txc_top_1100_settings.tcl TOP_LIMITS=signoff/txc_top_1100.limits.toml \
              TOP_SIGNOFF=signoff/txc_top_1100.toml TOP_RTL="$(TOP_ECO_RTL)" TOP_SOURCE_DEPS=$(ECO)/patched \
              CHECK_TOP=$(GRADE_TOP) HANDOFF=$(BUILD)/handoff_1100 CLOCK_PERIOD_NS=0.909

grade-%: FORCE
	$(MAKE) $* $(GRADE_VARS)

# Both grade levels to GDS, with the release 1.1 levels, whose routed
# layouts are the grade's [frozen] starts, built beside them; then the
# sign-off of both grade levels, one at a time, and every own check on
# the grade. Every level and check runs even when one fails, and the
# target fails at the end if any did.
GRADE_FAILED := $(BUILD)/signoff_1100.failed

release-1.1-levels:
	$(MAKE) tile-final tile-views
	$(MAKE) top-final
	$(MAKE) top-eco-final

grade-levels:
	$(MAKE) grade-tile-final grade-tile-views
	$(MAKE) grade-top-final

signoff-1100:
	$(MAKE) -j2 release-1.1-levels grade-levels
	rm -f $(GRADE_FAILED)
	for config in txc_tile_1100 txc_top_1100; do \
	  signoff run -j $(THREADS) signoff/$$config.toml $(SIGNOFF_FLAGS) || echo "sign-off of $$config" >> $(GRADE_FAILED); \
	done
	$(MAKE) -k $(addprefix grade-,$(SIGNOFF_CHECKS)) || echo "own checks" >> $(GRADE_FAILED)
	@if [ -s $(GRADE_FAILED) ]; then echo "failed:"; cat $(GRADE_FAILED); exit 1; fi

# The grade's hand-off, whose abstracts must match release 1.1's.
handoff-1100:
	$(MAKE) tile-views top-views
	$(MAKE) grade-handoff HANDOFF_REFERENCE="$(TILE_VIEWS)/txc_tile.lef $(TOP_VIEWS)/txc_top.lef"

# ======================================================================
# Release 1.3: spare cells in the grade, and a metal-only change
# ======================================================================

# The change of release 1.3 (plan section 10) is a patch in eco/1.3,
# applied after the 1.1 patches to a copy under build/eco_1.3 that also
# holds the interface specification. rtl/, tb/, doc/ and the 1.1 copies
# stay as they are.
ECO13_PATCHES := $(sort $(wildcard eco/1.3/*.patch))
TOP_ECO13_RTL := $(patsubst rtl/%,$(ECO13)/rtl/%,$(TOP_SOURCES))

$(ECO13)/sources.sha: $(ECO)/patched FORCE
	$(call stamp,$(ECO)/sources.sha doc/interface.rst $(ECO13_PATCHES),)

$(ECO13)/patched: $(ECO13)/sources.sha
	rm -rf $(ECO13)/rtl $(ECO13)/tests $(ECO13)/tb $(ECO13)/models $(ECO13)/doc
	cp -r $(ECO)/rtl $(ECO)/tests $(ECO)/tb $(ECO)/models $(ECO13)/
	mkdir -p $(ECO13)/doc && cp doc/interface.rst $(ECO13)/doc/
	for patch in $(ECO13_PATCHES); do patch -d $(ECO13) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-1.3-sources: $(ECO13)/patched

$(ECO13)/tb/txc_model.sv $(ECO13)/tb/txc_tb.sv: $(ECO13)/patched ;

# The base of release 1.3 is the grade with spare cells at both levels,
# built into folders of its own: spares-TARGET runs any target for it.
# A spare stage after the scan stitch places them (plan section 10.2).
SPARES_TILE := $(BUILD)/tile_1100_spares
SPARES_TOP  := $(BUILD)/top_1100_spares
SPARES_VARS  = $(GRADE_VARS) TILE=$(SPARES_TILE) TILE_SETTINGS=flow/txc_tile_1100_spares_settings.tcl \
               TILE_SIGNOFF=signoff/txc_tile_1100_spares.toml \
               TOP=$(SPARES_TOP) TOP_SETTINGS=flow/txc_top_1100_spares_settings.tcl \
               TOP_SIGNOFF=signoff/txc_top_1100_spares.toml CHECK_TOP=$(SPARES_TOP) \
               HANDOFF=$(BUILD)/handoff_1.3 SPARES=1 TOP_KEEP_NETS=status_sent

spares-%: FORCE
	$(MAKE) $* $(SPARES_VARS)

# Spare cells of both levels by kind, tied and unloaded, and within the
# plan's distance of every cell (plan section 10.2). On the changed tops
# of releases 1.3 and 1.3.1, the spares that the change took are exempt
# from the tie and load rules.
SPARE_MAP_REPORT = $(METAL)/report/change/mapping.txt
SPARES_USED = $(if $(filter top_1100_metal top_131,$(notdir $(CHECK_TOP))),--used $$(awk 'FNR > 1 {print $$3}' $(SPARE_MAP_REPORT)))

spare-check: $(TILE_FINAL)/txc_tile.def $(CHECK_TOP_FINAL)/txc_top.def
	mkdir -p $(CHECK_BUILD)/spares
	python3 scripts/check_spares.py --settings $(TILE_SETTINGS) --def $(TILE_FINAL)/txc_tile.def \
	  --report $(CHECK_BUILD)/spares/txc_tile.txt
	python3 scripts/check_spares.py --settings $(TOP_SETTINGS) --def $(CHECK_TOP_FINAL)/txc_top.def $(SPARES_USED) \
	  --report $(CHECK_BUILD)/spares/txc_top.txt

# own checks and hand-off of the changed top: metal-TARGET
metal-%: FORCE
	$(MAKE) $* $(SPARES_VARS) CHECK_TOP=$(BUILD)/top_1100_metal

# The change of release 1.3 on the routed spare top, in metal alone: a
# stage maps the gates of eco/1.3 onto spare cells and routes the nets
# that it touches (plan section 10.3). Its sign-off compares the result
# with the patched RTL resynthesized, so these rules run as spares-TARGET.
METAL         := $(BUILD)/top_1100_metal
METAL_ROUTE   := $(METAL)/route
METAL_FINAL   := $(METAL)/final
METAL_MAP     := eco/1.3/status_state_map.tcl
METAL_SOURCES := $(ECO13)
METAL_RTL     := $(patsubst rtl/%,$(METAL_SOURCES)/rtl/%,$(TOP_SOURCES))

$(METAL)/synth/inputs.sha: $(METAL_SOURCES)/patched $(TILE_VIEWS)/txc_tile_SS.lib FORCE
	$(call stamp,$(METAL_RTL) $(TOP_SDC) $(TILE_VIEWS)/txc_tile_SS.lib tools/synth.tcl tools/tools.mk,$(TOP_LIBS) $(SYNTH_DONT_USE))

$(METAL)/synth/txc_top.v: $(METAL)/synth/inputs.sha
	rm -rf $(@D)/stages
	SYNTH_TOP=txc_top SYNTH_OUT_DIR=$(@D) SYNTH_NETLIST=$@ SYNTH_RTL="$(METAL_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(TOP_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SDC_HELPER_DIR=$(SDC_HELPER) \
	$(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log

$(METAL_ROUTE)/inputs.sha: $(TOP_ROUTE)/fill.odb $(TOP_FINAL)/txc_top.spef FORCE
	$(call stamp,$(TOP_ROUTE)/fill.odb $(TOP_FINAL)/txc_top.spef $(METAL_MAP) flow/metal_eco.tcl $(TOP_STAGE_SCRIPTS),$(TOP_LIBS))

$(METAL_ROUTE)/fill.odb: $(METAL_ROUTE)/inputs.sha
	mkdir -p $(METAL)/report/change $(METAL_FINAL)
	$(top_route_env) LOG_DIR=$(METAL_ROUTE) FINAL_DEF=$(METAL_FINAL)/txc_top.def STAGE=metal_eco \
	IN_DB=$(TOP_ROUTE)/fill.odb BASE_SPEF=$(TOP_FINAL)/txc_top.spef ECO_MAP=$(METAL_MAP) OUT_DB=$@ REPORT_DIR=$(METAL)/report/change \
	$(LAYOUT) flow/metal_eco.tcl 2>&1 | tee $(METAL_ROUTE)/metal_eco.log

$(METAL_FINAL)/txc_top.def $(METAL_FINAL)/txc_top.v: $(METAL_ROUTE)/fill.odb ;

$(METAL_FINAL)/txc_top.spef: $(METAL_ROUTE)/fill.odb flow/extract.tcl $(TOP_STAGE_SCRIPTS)
	$(top_route_env) LOG_DIR=$(METAL_ROUTE) STAGE=extract IN_DB=$< OUT_SPEF=$@ $(LAYOUT) flow/extract.tcl 2>&1 | tee $(METAL_ROUTE)/extract.log

$(METAL)/report/final/summary_%.txt: $(METAL_FINAL)/txc_top.spef flow/final_report.tcl $(TOP_STAGE_SCRIPTS) $(TILE_VIEW_FILES)
	mkdir -p $(@D)
	$(top_base) LOG_DIR=$(@D) STAGE=report_$* CLOCK_TREE_BUILT=1 IN_DB=$(METAL_ROUTE)/fill.odb SPEF=$< \
	CORNER=$(call corner_of,$*) MODE=$(call mode_of,$*) LIB_FILES="$(call top_corner_libs,$(call corner_of,$*))" \
	SDC=$(call top_mode_sdc,$(call mode_of,$*)) REPORT_DIR=$(@D) \
	$(LAYOUT) flow/final_report.tcl 2>&1 | tee $(@D)/report_$*.log

# slack through every pin on a net of the change, setup at SS, hold at FF
CHANGE_REPORT_RUNS := SS_func FF_func FF_shift

$(METAL)/report/final/change_%.txt: $(METAL_FINAL)/txc_top.spef flow/change_report.tcl $(TOP_STAGE_SCRIPTS) $(TILE_VIEW_FILES)
	mkdir -p $(@D)
	$(top_base) LOG_DIR=$(@D) STAGE=change_$* CLOCK_TREE_BUILT=1 IN_DB=$(METAL_ROUTE)/fill.odb SPEF=$< \
	CORNER=$(call corner_of,$*) MODE=$(call mode_of,$*) LIB_FILES="$(call top_corner_libs,$(call corner_of,$*))" \
	SDC=$(call top_mode_sdc,$(call mode_of,$*)) REPORT_DIR=$(@D) CHANGE_MAPPING=$(METAL)/report/change/mapping.txt \
	$(LAYOUT) flow/change_report.tcl 2>&1 | tee $(@D)/change_$*.log

$(METAL_FINAL)/txc_top.gds: $(METAL_FINAL)/txc_top.def $(TILE_FINAL)/txc_tile.gds flow/gds_merge.py
	$(call gds_merge,$<,$(TOP_LEFS),$(KIT_GDS) $(TILE_FINAL)/txc_tile.gds,txc_top,$@) 2>&1 | tee $(METAL_FINAL)/gds_merge.log

$(METAL)/txc_top.png: $(METAL_FINAL)/txc_top.def flow/picture.tcl
	LEF_FILES="$(TOP_LEFS)" DEF=$< PICTURE=$@ $(PICTURE_TOOL) flow/picture.tcl 2>&1 | tee $(METAL_FINAL)/picture.log

# pictures of the spare cells of both bases and of the change
$(TILE)/spares.png: $(TILE_FINAL)/txc_tile.def flow/spares_picture.tcl
	LEF_FILES="$(KIT_LEFS)" DEF=$< PICTURE=$@ $(PICTURE_TOOL) flow/spares_picture.tcl 2>&1 | tee $(TILE_FINAL)/spares_picture.log

$(TOP)/spares.png: $(TOP_FINAL)/txc_top.def flow/spares_picture.tcl
	LEF_FILES="$(TOP_LEFS)" DEF=$< PICTURE=$@ $(PICTURE_TOOL) flow/spares_picture.tcl 2>&1 | tee $(TOP_FINAL)/spares_picture.log

$(METAL)/change.png: $(METAL_FINAL)/txc_top.def flow/spares_picture.tcl
	LEF_FILES="$(TOP_LEFS)" DEF=$< CHANGE_MAPPING=$(METAL)/report/change/mapping.txt PICTURE=$@ \
	$(PICTURE_TOOL) flow/spares_picture.tcl 2>&1 | tee $(METAL_FINAL)/change_picture.log

spare-pictures: $(TILE)/spares.png $(TOP)/spares.png $(METAL)/change.png

change-synth: $(METAL)/synth/txc_top.v
change-route: $(METAL_ROUTE)/fill.odb
change-final: $(METAL)/txc_top.png $(foreach run,$(TOP_REPORT_RUNS),$(METAL)/report/final/summary_$(run).txt) \
             $(foreach run,$(CHANGE_REPORT_RUNS),$(METAL)/report/final/change_$(run).txt) \
             $(METAL_FINAL)/txc_top.gds $(METAL)/synth/txc_top.v

# The base levels to GDS, with the release 1.1 levels, whose routed
# layouts are the bases' [frozen] starts, then the change; the sign-off
# of both base levels and of the change, one at a time; every own check
# on the base levels and on the changed top. Every level and check runs
# even when one fails, and the target fails at the end if any did.
RELEASE_13_FAILED := $(BUILD)/signoff_1.3.failed
CHANGE_CHECKS     := check-floorplan-routed check-vt-routed check-reset check-scan check-flat-timing \
                     check-load-enables check-idle-power check-macro-clocks spare-check

release-1.3-levels:
	$(MAKE) spares-tile-final spares-tile-views
	$(MAKE) spares-top-final
	$(MAKE) spares-change-final

signoff-1.3:
	$(MAKE) -j2 release-1.1-levels release-1.3-levels
	rm -f $(RELEASE_13_FAILED)
	for config in txc_tile_1100_spares txc_top_1100_spares txc_top_1100_metal; do \
	  signoff run -j $(THREADS) signoff/$$config.toml $(SIGNOFF_FLAGS) || echo "sign-off of $$config" >> $(RELEASE_13_FAILED); \
	done
	$(MAKE) -k $(addprefix spares-,$(SIGNOFF_CHECKS) spare-check) || echo "own checks of the base" >> $(RELEASE_13_FAILED)
	$(MAKE) -k $(addprefix metal-,$(CHANGE_CHECKS)) || echo "own checks of the change" >> $(RELEASE_13_FAILED)
	@if [ -s $(RELEASE_13_FAILED) ]; then echo "failed:"; cat $(RELEASE_13_FAILED); exit 1; fi

# The hand-off of release 1.3 is the changed top over the spare tile,
# whose abstracts must match release 1.2's.
handoff-1.3:
	$(MAKE) grade-tile-views grade-top-views
	$(MAKE) metal-handoff \
	  HANDOFF_REFERENCE="$(GRADE_TILE)/views/txc_tile.lef $(GRADE_TOP)/views/txc_top.lef"

# ======================================================================
# Maintenance releases 1.1.1, 1.2.1 and 1.3.1
# ======================================================================

# The patches in eco/maintenance apply after the released ones, to copies
# of the 1.1 sources (release 1.1.1) and of the 1.3 sources (release
# 1.3.1). Release 1.2.1 takes a copy of the 1.1.1 sources with the power
# patches of eco/power as well. The released copies under build/eco and
# build/eco_1.3 stay as they are.
MAINT_PATCHES := $(sort $(wildcard eco/maintenance/*.patch))
POWER_PATCHES := $(sort $(wildcard eco/power/*.patch))
MAINT_11      := $(BUILD)/eco_1.1.1
MAINT_12      := $(BUILD)/eco_1.2.1
MAINT_13      := $(BUILD)/eco_1.3.1

$(MAINT_11)/sources.sha: $(ECO)/patched FORCE
	$(call stamp,$(ECO)/sources.sha $(MAINT_PATCHES),)

$(MAINT_13)/sources.sha: $(ECO13)/patched FORCE
	$(call stamp,$(ECO13)/sources.sha $(MAINT_PATCHES) $(POWER_PATCHES),)

$(MAINT_11)/patched: $(MAINT_11)/sources.sha
	rm -rf $(MAINT_11)/rtl $(MAINT_11)/tests $(MAINT_11)/tb $(MAINT_11)/models
	cp -r $(ECO)/rtl $(ECO)/tests $(ECO)/tb $(ECO)/models $(MAINT_11)/
	for patch in $(MAINT_PATCHES); do patch -d $(MAINT_11) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(MAINT_13)/patched: $(MAINT_13)/sources.sha
	rm -rf $(MAINT_13)/rtl $(MAINT_13)/tests $(MAINT_13)/tb $(MAINT_13)/models $(MAINT_13)/doc
	cp -r $(ECO13)/rtl $(ECO13)/tests $(ECO13)/tb $(ECO13)/models $(ECO13)/doc $(MAINT_13)/
	for patch in $(MAINT_PATCHES) $(POWER_PATCHES); do patch -d $(MAINT_13) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

maintenance-sources: $(MAINT_11)/patched $(MAINT_12)/patched $(MAINT_13)/patched

# The release 1.1.1 top is the routed release 1.1 top with the mend of
# eco/maintenance as new cells beside the result flops, every base cell
# in place (plan section 11.2). The rules below run under the variables
# that r111-TARGET sets, as grade-TARGET does for the grade. With spare
# cells (MAINT_CELLS=spares) they make the mend in metal alone, as run
# R20 did on release 1.3's changed top (result_fields_spares.tcl, at
# commit f278592).
MAINT_TOP     ?= $(BUILD)/top_111
MAINT_BASE    ?= $(TOP_ECO)
MAINT_MAP     ?= eco/maintenance/result_fields_cells.tcl
MAINT_CELLS   ?= new
MAINT_SOURCES ?= $(MAINT_11)
MAINT_ROUTE   := $(MAINT_TOP)/route
MAINT_FINAL   := $(MAINT_TOP)/final
MAINT_RTL      = $(patsubst rtl/%,$(MAINT_SOURCES)/rtl/%,$(TOP_SOURCES))

MAINT_111_VARS = MAINT_TOP=$(BUILD)/top_111 CHECK_TOP=$(BUILD)/top_111 HANDOFF=$(BUILD)/handoff_1.1.1

r111-%: FORCE
	$(MAKE) $* $(MAINT_111_VARS)

# the patched RTL synthesized, which the sign-off compares the change with
$(MAINT_TOP)/synth/inputs.sha: $(MAINT_SOURCES)/patched $(TILE_VIEWS)/txc_tile_SS.lib FORCE
	$(call stamp,$(MAINT_RTL) $(TOP_SDC) $(TILE_VIEWS)/txc_tile_SS.lib tools/synth.tcl tools/tools.mk,$(TOP_LIBS) $(SYNTH_DONT_USE) $(TOP_KEEP_NETS))

$(MAINT_TOP)/synth/txc_top.v: $(MAINT_TOP)/synth/inputs.sha
	rm -rf $(@D)/stages
	SYNTH_TOP=txc_top SYNTH_OUT_DIR=$(@D) SYNTH_NETLIST=$@ SYNTH_RTL="$(MAINT_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(TOP_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SDC_HELPER_DIR=$(SDC_HELPER) \
	SYNTH_KEEP_NETS="$(TOP_KEEP_NETS)" $(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log

# the change on the routed release top
$(MAINT_ROUTE)/inputs.sha: $(MAINT_BASE)/route/fill.odb FORCE
	$(call stamp,$(MAINT_BASE)/route/fill.odb $(MAINT_MAP) flow/maintenance_eco.tcl $(TOP_STAGE_SCRIPTS),$(TOP_LIBS) $(MAINT_CELLS))

$(MAINT_ROUTE)/fill.odb: $(MAINT_ROUTE)/inputs.sha
	mkdir -p $(MAINT_TOP)/report/change $(MAINT_FINAL)
	$(top_route_env) LOG_DIR=$(MAINT_ROUTE) FINAL_DEF=$(MAINT_FINAL)/txc_top.def STAGE=maintenance_eco \
	IN_DB=$(MAINT_BASE)/route/fill.odb ECO_MAP=$(MAINT_MAP) ECO_CELLS=$(MAINT_CELLS) OUT_DB=$@ \
	REPORT_DIR=$(MAINT_TOP)/report/change $(LAYOUT) flow/maintenance_eco.tcl 2>&1 | tee $(MAINT_ROUTE)/maintenance_eco.log

$(MAINT_FINAL)/txc_top.def $(MAINT_FINAL)/txc_top.v: $(MAINT_ROUTE)/fill.odb ;

$(MAINT_FINAL)/txc_top.spef: $(MAINT_ROUTE)/fill.odb flow/extract.tcl $(TOP_STAGE_SCRIPTS)
	$(top_route_env) LOG_DIR=$(MAINT_ROUTE) STAGE=extract IN_DB=$< OUT_SPEF=$@ $(LAYOUT) flow/extract.tcl 2>&1 | tee $(MAINT_ROUTE)/extract.log

$(MAINT_TOP)/report/final/summary_%.txt: $(MAINT_FINAL)/txc_top.spef flow/final_report.tcl $(TOP_STAGE_SCRIPTS) $(TILE_VIEW_FILES)
	mkdir -p $(@D)
	$(top_base) LOG_DIR=$(@D) STAGE=report_$* CLOCK_TREE_BUILT=1 IN_DB=$(MAINT_ROUTE)/fill.odb SPEF=$< \
	CORNER=$(call corner_of,$*) MODE=$(call mode_of,$*) LIB_FILES="$(call top_corner_libs,$(call corner_of,$*))" \
	SDC=$(call top_mode_sdc,$(call mode_of,$*)) REPORT_DIR=$(@D) \
	$(LAYOUT) flow/final_report.tcl 2>&1 | tee $(@D)/report_$*.log

$(MAINT_TOP)/report/final/change_%.txt: $(MAINT_FINAL)/txc_top.spef flow/change_report.tcl $(TOP_STAGE_SCRIPTS) $(TILE_VIEW_FILES)
	mkdir -p $(@D)
	$(top_base) LOG_DIR=$(@D) STAGE=change_$* CLOCK_TREE_BUILT=1 IN_DB=$(MAINT_ROUTE)/fill.odb SPEF=$< \
	CORNER=$(call corner_of,$*) MODE=$(call mode_of,$*) LIB_FILES="$(call top_corner_libs,$(call corner_of,$*))" \
	SDC=$(call top_mode_sdc,$(call mode_of,$*)) REPORT_DIR=$(@D) CHANGE_MAPPING=$(MAINT_TOP)/report/change/mapping.txt \
	$(LAYOUT) flow/change_report.tcl 2>&1 | tee $(@D)/change_$*.log

$(MAINT_FINAL)/txc_top.gds: $(MAINT_FINAL)/txc_top.def $(TILE_FINAL)/txc_tile.gds flow/gds_merge.py
	$(call gds_merge,$<,$(TOP_LEFS),$(KIT_GDS) $(TILE_FINAL)/txc_tile.gds,txc_top,$@) 2>&1 | tee $(MAINT_FINAL)/gds_merge.log

$(MAINT_TOP)/txc_top.png: $(MAINT_FINAL)/txc_top.def flow/picture.tcl
	LEF_FILES="$(TOP_LEFS)" DEF=$< PICTURE=$@ $(PICTURE_TOOL) flow/picture.tcl 2>&1 | tee $(MAINT_FINAL)/picture.log

$(MAINT_TOP)/change.png: $(MAINT_FINAL)/txc_top.def flow/spares_picture.tcl
	LEF_FILES="$(TOP_LEFS)" DEF=$< CHANGE_MAPPING=$(MAINT_TOP)/report/change/mapping.txt PICTURE=$@ \
	$(PICTURE_TOOL) flow/spares_picture.tcl 2>&1 | tee $(MAINT_FINAL)/change_picture.log

maintenance-final: $(MAINT_TOP)/txc_top.png $(foreach run,$(TOP_REPORT_RUNS),$(MAINT_TOP)/report/final/summary_$(run).txt) \
                   $(foreach run,$(CHANGE_REPORT_RUNS),$(MAINT_TOP)/report/final/change_$(run).txt) \
                   $(MAINT_FINAL)/txc_top.gds $(MAINT_TOP)/synth/txc_top.v

# Release 1.2.1 is built anew: the grade's tile and top from a copy of
# the release 1.1.1 sources to which the patches of eco/power apply, with
# the grade's constraints and settings, into folders of its own (plan
# section 11.5). The patches gate the tile's segment-file entries and
# configuration registers, leave out a table read where the table's
# output holds the window's row, and extend the gate check to both.
# r121-TARGET runs any target for it, as grade-TARGET does for the grade.
R121_TILE     := $(BUILD)/tile_121
R121_TOP      := $(BUILD)/top_121

$(MAINT_12)/sources.sha: $(MAINT_11)/patched FORCE
	$(call stamp,$(MAINT_11)/sources.sha $(POWER_PATCHES),)

$(MAINT_12)/patched: $(MAINT_12)/sources.sha
	rm -rf $(MAINT_12)/rtl $(MAINT_12)/tests $(MAINT_12)/tb $(MAINT_12)/models
	cp -r $(MAINT_11)/rtl $(MAINT_11)/tests $(MAINT_11)/tb $(MAINT_11)/models $(MAINT_12)/
	for patch in $(POWER_PATCHES); do patch -d $(MAINT_12) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

MAINT_121_VARS = $(GRADE_VARS) TILE=$(R121_TILE) TILE_RTL="$(patsubst rtl/%,$(MAINT_12)/rtl/%,$(TILE_RTL))" \
                 TILE_SIGNOFF=signoff/txc_tile_121.toml \
                 TOP=$(R121_TOP) TOP_RTL="$(patsubst rtl/%,$(MAINT_12)/rtl/%,$(TOP_SOURCES))" \
                 TOP_SOURCE_DEPS=$(MAINT_12)/patched TOP_SETTINGS=flow/txc_top_121_settings.tcl \
                 TOP_SIGNOFF=signoff/txc_top_121.toml CHECK_TOP=$(R121_TOP) HANDOFF=$(BUILD)/handoff_1.2.1

r121-%: $(MAINT_12)/patched FORCE
	$(MAKE) $* $(MAINT_121_VARS)

# Release 1.3.1 is release 1.3 built anew with the mend and the power
# change (plan section 11.5): the spare tile and the spare base top from
# the release 1.2.1 sources, with release 1.3's settings, and the status
# state field made in metal on the base's spares, as in release 1.3, into
# folders of its own. Its sign-off compares the changed top with the
# release 1.3.1 sources, which are release 1.3's with the patches of
# eco/maintenance and eco/power.
R131_TILE := $(BUILD)/tile_131
R131_BASE := $(BUILD)/top_131_base
R131_TOP  := $(BUILD)/top_131

MAINT_131_VARS = $(SPARES_VARS) TILE=$(R131_TILE) TILE_RTL="$(patsubst rtl/%,$(MAINT_13)/rtl/%,$(TILE_RTL))" \
                 TILE_SIGNOFF=signoff/txc_tile_131.toml \
                 TOP=$(R131_BASE) TOP_RTL="$(patsubst rtl/%,$(MAINT_12)/rtl/%,$(TOP_SOURCES))" \
                 TOP_SOURCE_DEPS=$(MAINT_12)/patched TOP_SETTINGS=flow/txc_top_131_settings.tcl \
                 METAL=$(R131_TOP) METAL_SOURCES=$(MAINT_13) \
                 TOP_SIGNOFF=signoff/txc_top_131.toml CHECK_TOP=$(R131_TOP) HANDOFF=$(BUILD)/handoff_1.3.1

r131-%: $(MAINT_12)/patched $(MAINT_13)/patched FORCE
	$(MAKE) $* $(MAINT_131_VARS)

# Each release target builds the release's levels and its maintenance
# top, signs off its tile and that top one at a time, and runs every own
# check on them. Every level and check runs even when one fails, and the
# target fails at the end if any did.
MAINT_FAILED = $(BUILD)/signoff_$(1).failed

signoff-1.1.1:
	$(MAKE) release-1.1-levels
	$(MAKE) r111-maintenance-final
	rm -f $(call MAINT_FAILED,1.1.1)
	for config in txc_tile txc_top_111; do \
	  signoff run -j $(THREADS) signoff/$$config.toml $(SIGNOFF_FLAGS) || echo "sign-off of $$config" >> $(call MAINT_FAILED,1.1.1); \
	done
	$(MAKE) -k $(addprefix r111-,$(SIGNOFF_CHECKS)) || echo "own checks" >> $(call MAINT_FAILED,1.1.1)
	@if [ -s $(call MAINT_FAILED,1.1.1) ]; then echo "failed:"; cat $(call MAINT_FAILED,1.1.1); exit 1; fi

signoff-1.2.1:
	$(MAKE) -j2 release-1.1-levels grade-levels
	$(MAKE) r121-tile-final r121-tile-views
	$(MAKE) r121-top-final
	rm -f $(call MAINT_FAILED,1.2.1)
	for config in txc_tile_121 txc_top_121; do \
	  signoff run -j $(THREADS) signoff/$$config.toml $(SIGNOFF_FLAGS) || echo "sign-off of $$config" >> $(call MAINT_FAILED,1.2.1); \
	done
	$(MAKE) -k $(addprefix r121-,$(SIGNOFF_CHECKS)) || echo "own checks" >> $(call MAINT_FAILED,1.2.1)
	@if [ -s $(call MAINT_FAILED,1.2.1) ]; then echo "failed:"; cat $(call MAINT_FAILED,1.2.1); exit 1; fi

signoff-1.3.1:
	$(MAKE) -j2 release-1.1-levels grade-levels
	$(MAKE) r131-tile-final r131-tile-views
	$(MAKE) r131-top-final
	$(MAKE) r131-change-final
	rm -f $(call MAINT_FAILED,1.3.1)
	for config in txc_tile_131 txc_top_131; do \
	  signoff run -j $(THREADS) signoff/$$config.toml $(SIGNOFF_FLAGS) || echo "sign-off of $$config" >> $(call MAINT_FAILED,1.3.1); \
	done
	$(MAKE) -k $(addprefix r131-,$(SIGNOFF_CHECKS) spare-check) || echo "own checks" >> $(call MAINT_FAILED,1.3.1)
	@if [ -s $(call MAINT_FAILED,1.3.1) ]; then echo "failed:"; cat $(call MAINT_FAILED,1.3.1); exit 1; fi

# Hand-offs, each with its abstracts checked against its release's.
handoff-1.1.1:
	$(MAKE) tile-views top-views
	$(MAKE) r111-handoff HANDOFF_REFERENCE="$(TILE_VIEWS)/txc_tile.lef $(TOP_VIEWS)/txc_top.lef"

handoff-1.2.1:
	$(MAKE) grade-tile-views grade-top-views
	$(MAKE) r121-handoff HANDOFF_REFERENCE="$(GRADE_TILE)/views/txc_tile.lef $(GRADE_TOP)/views/txc_top.lef"

handoff-1.3.1:
	$(MAKE) grade-tile-views grade-top-views
	$(MAKE) r131-handoff HANDOFF_REFERENCE="$(GRADE_TILE)/views/txc_tile.lef $(GRADE_TOP)/views/txc_top.lef"

# Read edges of each table in the workload's sustained window, on the
# RTL of the checked release: the count behind the power change of
# release 1.2.1 (plan section 11.5).
count-table-reads: $(CHECK_SOURCE_DEPS)
	cells=$$(scripts/cell_models.sh $(CHECK_BUILD)/table_reads/cells | grep '_SEQ_.*_L\.v$$'); \
	[ -s "$$cells" ] || exit 2; \
	log=$(CHECK_BUILD)/table_reads/workload.log; \
	SIM_TOP=txc_tb SIM_LISTS=$(CHECK_SOURCES)/tb/files.f SIM_FILES=tests/power/txc_table_read_count.sv \
	SIM_LIBRARIES="$$cells" SIM_PLUSARGS="+test=workload +period_ns=$(CLOCK_PERIOD_NS)" SIM_SECONDS=600 SIM_LOG=$$log $(SIMULATE) || exit 1; \
	[ "$$(grep "^BENCH" $$log | tail -1)" = "BENCH PASS" ] || { echo "table reads: the workload run failed, see $$log"; exit 1; }; \
	awk '/^FIGURE workload_start_ns/ { start = $$3 } /^FIGURE workload_end_ns/ { end = $$3 } \
	     /^TABLE_READ/ { name[NR] = $$2; time[NR] = $$3 } \
	     END { if (start == "" || end == "") { print "table reads: no window in the log"; exit 1 } \
	           for (i in name) { tables[name[i]] += 0; if (time[i] >= start && time[i] <= end) tables[name[i]]++ } \
	           if (length(tables) != 8) { print "table reads: " length(tables) " tables read, 8 expected"; exit 1 } \
	           for (t in tables) print "table reads in the window:", t, tables[t] }' $$log | sort

# ======================================================================
# Bump probe
# ======================================================================

# The sign-off feeds the top's drop over every M9 strap. This probe runs the
# sign-off's power and drop checks once more on a generated copy of the
# top's configuration, fed from an assumed bump grid (scripts/bump_probe.py).
# The top's power counts each tile by its own sign-off, so the tile's must
# be under build/signoff, as `make signoff` leaves it.
PROBE := $(BUILD)/probe

probe-bumps: $(CHECK_TOP_FINAL)/txc_top.def
	mkdir -p $(PROBE)
	python3 scripts/bump_probe.py $< $(CHECK_CONFIG) $(PROBE)/txc_top_bumps.toml
	signoff run -j $(THREADS) $(PROBE)/txc_top_bumps.toml --only power,ir --out $(PROBE)/out

# The release 1.0 top's power over the sustained window of the maintenance
# bench, beside release 1.1.1's (scripts/window_probe.py). Like the bump
# probe it needs the tile's own sign-off under build/signoff.
WINDOW_PROBE := $(BUILD)/probe_window

probe-window-1.0: $(TOP_FINAL)/txc_top.def $(MAINT_11)/patched
	config=$$(python3 scripts/window_probe.py signoff/txc_top.toml design.json $(MAINT_11) $(WINDOW_PROBE)) && \
	signoff run -j $(THREADS) $$config --only power --out $(WINDOW_PROBE)/out

# ======================================================================
# CI
# ======================================================================

ci:
	$(MAKE) tile-place
	$(MAKE) tile-equivalence
	$(MAKE) tile-early
	$(MAKE) check-floorplan
	$(MAKE) check-vt
	$(MAKE) top-synth
	$(MAKE) top-synth-early
	$(MAKE) check-vt-top TOP_VT_NETLISTS=$(TOP)/synth/txc_top.v

FORCE:

# ======================================================================
# Test command of CI and the README
# ======================================================================

# The bench runs before the flow, so a functional fault stops the run
# early, on the 1.0 sources, on the 1.1 copies that eco/ patches and on
# the maintenance copies, whose fault patches must fail it. The
# extra bench of the gate check runs under the coverage check, and the
# release 1.2.1 faults of the gate check need it. Mutants run on the tile in CI: at the top the sign-off's proof
# that sets aside power-only mutants needs more memory than the machine
# has (runs/r4_mutants.rst), and make signoff runs that check there.
test:
	$(MAKE) maintenance-sources
	signoff run signoff/txc_tile.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_test_txc_tile
	signoff run signoff/txc_top.toml -j $(THREADS) --only lock,design,bench,coverage --out $(BUILD)/signoff_test_txc_top
	$(MAKE) eco-sources
	signoff run signoff/txc_top_eco.toml -j $(THREADS) --only lock,design,bench,coverage --out $(BUILD)/signoff_test_txc_top_eco
	$(MAKE) check-load-enables
	$(MAKE) ci
	signoff run signoff/txc_tile_1100.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_test_txc_tile_1100
	signoff run signoff/txc_top_1100.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_test_txc_top_1100
	$(MAKE) grade-tile-place
	$(MAKE) grade-tile-early
	$(MAKE) eco-1.3-sources
	signoff run signoff/txc_top_1100_metal.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_test_txc_top_1100_metal
	signoff run signoff/txc_top_111.toml -j $(THREADS) --only lock,design,bench,faults --out $(BUILD)/signoff_test_txc_top_111
	signoff run signoff/txc_top_121.toml -j $(THREADS) --only lock,design,bench,coverage,faults --out $(BUILD)/signoff_test_txc_top_121
	signoff run signoff/txc_top_131.toml -j $(THREADS) --only lock,design,bench,coverage,faults --out $(BUILD)/signoff_test_txc_top_131
	tests/cases/check_spares_cases.sh
